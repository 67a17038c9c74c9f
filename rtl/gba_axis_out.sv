module gba_axis_out
  import gba_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // last hop
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [ROW_W-1:0]      in_row,
  input  logic                  in_last,
  input  logic [1:0]            in_position,

  // stream
  output logic                  tvalid,
  input  logic                  tready,
  output logic [AXIS_W-1:0]     tdata,
  output logic                  tlast,
  output logic [SLICE_ID_W-1:0] tid
);

  logic [ROW_W-1:0] row;
  logic [1:0]       position;

  // A skid rather than a single register, so that tready stops at this edge and
  // does not reach the last hop in the same cycle.
  gba_skid #(
    .WIDTH(ROW_W + 3)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_position, in_last, in_row}),
    .out_valid(tvalid),
    .out_ready(tready),
    .out_data ({position, tlast, row})
  );

  assign tdata = {{(AXIS_W - ROW_W){1'b0}}, row};
  assign tid = {1'(STREAM), position};

endmodule
