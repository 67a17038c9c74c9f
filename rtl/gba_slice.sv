module gba_slice
  import gba_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // link
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [LANES*KEY_W-1:0]   in_key,
  input  logic [LANES*VALUE_W-1:0] in_value,
  input  logic [LANES-1:0]         in_row_valid,
  input  logic                     in_eos,

  // group rows
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [ROW_W-1:0]         out_data,
  output logic                     out_last,

  // control
  input  logic                     sleep_req,
  output logic                     sleep_ack,
  output logic                     empty,
  output logic [OOO_W-1:0]         ooo_count,

  // scan
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

endmodule
