module gba_link_in
  import gba_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [LANES-1:0][KEY_W-1:0]   in_key,
  input  logic [LANES-1:0][VALUE_W-1:0] in_value,
  input  logic [LANES-1:0]              in_row_valid,
  input  logic                          in_eos,
  input  logic                          sleep_req,
  input  logic [SRAM_AW:0]              fifo_count,

  output logic                          link_valid,
  output logic [LANES-1:0][KEY_W-1:0]   link_key,
  output logic [LANES-1:0][VALUE_W-1:0] link_value,
  output logic [LANES-1:0]              link_row_valid,
  output logic                          link_eos
);

  localparam logic [SRAM_AW+1:0] LIMIT = (SRAM_AW+2)'(SRAM_DEPTH);

  logic [SRAM_AW+1:0] reserved;
  logic               accept;
  logic               gated_clk;

  assign accept = in_valid && in_ready;

  // ready is decided a cycle ahead without in_valid, so it reserves a
  // place for the beat in the link register, one for a beat taken at this
  // edge and one for a beat taken at the next
  assign reserved = (SRAM_AW+2)'(fifo_count) + (SRAM_AW+2)'(link_valid) + (SRAM_AW+2)'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      in_ready <= !sleep_req && (reserved < LIMIT);
      link_valid <= accept;
    end
  end

  // link register
  gba_clock_gate u_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    link_key <= in_key;
    link_value <= in_value;
    link_row_valid <= in_row_valid;
    link_eos <= in_eos;
  end

endmodule
