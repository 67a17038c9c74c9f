module gba_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  // in_ready comes from the tail register alone, and a full skid still sends its head every cycle
  assign in_ready = !tail_valid;
  assign push = in_valid && !tail_valid;
  assign pop = head_valid && out_ready;
  assign head_load = (tail_valid || push) && (pop || !head_valid);
  assign tail_load = push && head_valid && !pop;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || push || (head_valid && !pop);
      tail_valid <= tail_load || (tail_valid && !pop);
    end
  end

  // entries
  gba_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  gba_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
