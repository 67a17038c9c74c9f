module gba_reset_pipe
  import gba_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              top_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // west edge
  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  // one register at each slice tap
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{top_rst_n}};
  end

endmodule
