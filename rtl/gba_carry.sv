module gba_carry
  import gba_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic                                        advance,

  input  logic [LANES-1:0]                            p_flag,
  input  logic [LANES-1:0][KEY_W-1:0]                 p_run_key,
  input  logic [LANES-1:0][VALUE_W+PREFIX_LEVELS-1:0] p_sum,
  input  logic [LANES-1:0][PREFIX_LEVELS:0]           p_count,
  input  logic [LANES-1:0][VALUE_W-1:0]               p_min,
  input  logic [LANES-1:0][VALUE_W-1:0]               p_max,
  input  logic [VALUE_W+PREFIX_LEVELS-1:0]            p_head_sum,
  input  logic [PREFIX_LEVELS:0]                      p_head_count,
  input  logic [VALUE_W-1:0]                          p_head_min,
  input  logic [VALUE_W-1:0]                          p_head_max,
  input  logic [LANES-1:0]                            p_close,
  input  logic                                        p_eos,
  input  logic                                        p_stream_empty,

  output logic [LANES:0][ROW_W-1:0]                   slot_row,
  output logic [LANES:0]                              slot_valid
);

  logic [KEY_W-1:0]            carry_key;
  logic [SUM_W-1:0]            carry_sum;
  logic [COUNT_W-1:0]          carry_count;
  logic [VALUE_W-1:0]          carry_min;
  logic [VALUE_W-1:0]          carry_max;

  logic [SUM_W-1:0]            merge_sum;
  logic [COUNT_W-1:0]          merge_count;
  logic [VALUE_W-1:0]          merge_min;
  logic [VALUE_W-1:0]          merge_max;
  logic [ROW_W-1:0]            merge_row;

  logic [LANES-1:0][ROW_W-1:0] run_row;
  logic                        any_start;
  logic                        gated_clk;
  logic                        key_clk;

  // carry merged with the head, the only arithmetic in the loop
  assign merge_sum = carry_sum + SUM_W'($signed(p_head_sum));
  assign merge_count = carry_count + COUNT_W'(p_head_count);
  assign merge_min = ($signed(p_head_min) < $signed(carry_min)) ? p_head_min : carry_min;
  assign merge_max = ($signed(p_head_max) > $signed(carry_max)) ? p_head_max : carry_max;
  assign merge_row = {merge_max, merge_min, merge_count, merge_sum, carry_key};

  // runs that end inside the beat
  for (genvar lane = 0; lane < LANES; lane++) begin : g_run_row
    assign run_row[lane] = {p_max[lane], p_min[lane], COUNT_W'(p_count[lane]), SUM_W'($signed(p_sum[lane])), p_run_key[lane]};
  end

  assign any_start = p_flag[LANES-1];

  // carry register
  gba_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  gba_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (advance && any_start),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  // the carry has no valid bit and is not cleared at end of stream: the
  // first valid row of a stream never closes a group (boundary clears its
  // close flag), so a stale carry is never written
  always_ff @(posedge key_clk) begin
    carry_key <= p_run_key[LANES-1];
  end

  always_ff @(posedge gated_clk) begin
    if (any_start) begin
      carry_sum <= SUM_W'($signed(p_sum[LANES-1]));
      carry_count <= COUNT_W'(p_count[LANES-1]);
      carry_min <= p_min[LANES-1];
      carry_max <= p_max[LANES-1];
    end else begin
      carry_sum <= merge_sum;
      carry_count <= merge_count;
      carry_min <= merge_min;
      carry_max <= merge_max;
    end
  end

  // closed groups in stream order, then the flush
  always_comb begin
    slot_row[0] = merge_row;
    for (int lane = 1; lane < LANES; lane++) begin
      slot_row[lane] = p_flag[lane-1] ? run_row[lane-1] : merge_row;
    end
    if (p_stream_empty) begin
      slot_row[LANES] = '0;
    end else if (any_start) begin
      slot_row[LANES] = run_row[LANES-1];
    end else begin
      slot_row[LANES] = merge_row;
    end
  end

  assign slot_valid = {p_eos, p_close};

endmodule
