module gba_gate_bank
  import gba_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SLICES-1:0] wake,
  input  logic [SLICES-1:0] keep_closed,
  output logic [SLICES-1:0] slice_clk
);

  logic [SLICES-1:0] enable;

  // every gate is held open in reset, since the slices reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
    end else begin
      enable <= wake | ~keep_closed;
    end
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_gate
    gba_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable[i]),
      .test_enable(scan_en),
      .gated_clk  (slice_clk[i])
    );
  end

endmodule
