module gba_cluster
  import gba_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // apb
  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  input  logic [3:0]               pstrb,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // link 0
  input  logic                     link0_valid,
  output logic                     link0_ready,
  input  logic [LANES*KEY_W-1:0]   link0_key,
  input  logic [LANES*VALUE_W-1:0] link0_value,
  input  logic [LANES-1:0]         link0_row_valid,
  input  logic                     link0_eos,

  // link 1
  input  logic                     link1_valid,
  output logic                     link1_ready,
  input  logic [LANES*KEY_W-1:0]   link1_key,
  input  logic [LANES*VALUE_W-1:0] link1_value,
  input  logic [LANES-1:0]         link1_row_valid,
  input  logic                     link1_eos,

  // link 2
  input  logic                     link2_valid,
  output logic                     link2_ready,
  input  logic [LANES*KEY_W-1:0]   link2_key,
  input  logic [LANES*VALUE_W-1:0] link2_value,
  input  logic [LANES-1:0]         link2_row_valid,
  input  logic                     link2_eos,

  // link 3
  input  logic                     link3_valid,
  output logic                     link3_ready,
  input  logic [LANES*KEY_W-1:0]   link3_key,
  input  logic [LANES*VALUE_W-1:0] link3_value,
  input  logic [LANES-1:0]         link3_row_valid,
  input  logic                     link3_eos,

  // link 4
  input  logic                     link4_valid,
  output logic                     link4_ready,
  input  logic [LANES*KEY_W-1:0]   link4_key,
  input  logic [LANES*VALUE_W-1:0] link4_value,
  input  logic [LANES-1:0]         link4_row_valid,
  input  logic                     link4_eos,

  // link 5
  input  logic                     link5_valid,
  output logic                     link5_ready,
  input  logic [LANES*KEY_W-1:0]   link5_key,
  input  logic [LANES*VALUE_W-1:0] link5_value,
  input  logic [LANES-1:0]         link5_row_valid,
  input  logic                     link5_eos,

  // link 6
  input  logic                     link6_valid,
  output logic                     link6_ready,
  input  logic [LANES*KEY_W-1:0]   link6_key,
  input  logic [LANES*VALUE_W-1:0] link6_value,
  input  logic [LANES-1:0]         link6_row_valid,
  input  logic                     link6_eos,

  // link 7
  input  logic                     link7_valid,
  output logic                     link7_ready,
  input  logic [LANES*KEY_W-1:0]   link7_key,
  input  logic [LANES*VALUE_W-1:0] link7_value,
  input  logic [LANES-1:0]         link7_row_valid,
  input  logic                     link7_eos,

  // stream 0
  output logic                     m0_axis_tvalid,
  input  logic                     m0_axis_tready,
  output logic [AXIS_W-1:0]        m0_axis_tdata,
  output logic                     m0_axis_tlast,
  output logic [SLICE_ID_W-1:0]    m0_axis_tid,

  // stream 1
  output logic                     m1_axis_tvalid,
  input  logic                     m1_axis_tready,
  output logic [AXIS_W-1:0]        m1_axis_tdata,
  output logic                     m1_axis_tlast,
  output logic [SLICE_ID_W-1:0]    m1_axis_tid
);

endmodule
