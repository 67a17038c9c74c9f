module gba_boundary
  import gba_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          hold,

  input  logic                          f_valid,
  input  logic [LANES-1:0][KEY_W-1:0]   f_key,
  input  logic [LANES-1:0][VALUE_W-1:0] f_value,
  input  logic [LANES-1:0]              f_row_valid,
  input  logic                          f_eos,

  output logic                          b_valid,
  output logic [LANES-1:0][KEY_W-1:0]   b_run_key,
  output logic [LANES-1:0][VALUE_W-1:0] b_value,
  output logic [LANES-1:0]              b_row_valid,
  output logic [LANES-1:0]              b_start,
  output logic [LANES-1:0]              b_close,
  output logic                          b_eos,
  output logic                          b_stream_empty,
  output logic [OOO_W-1:0]              ooo_count
);

  logic                          take;
  logic                          stream_first;
  logic [LANES-1:0][KEY_W-1:0]   previous_key;
  logic [LANES-1:0][KEY_W-1:0]   run_key;
  logic [LANES-1:0]              earlier_valid;
  logic [LANES-1:0]              first_row;
  logic [LANES-1:0]              key_below;
  logic [LANES-1:0]              key_differs;
  logic [LANES-1:0]              start;
  logic [LANES-1:0]              close;
  logic [LANES-1:0]              out_of_order;
  logic [OOO_W-1:0]              ooo_beat;
  logic                          stream_empty;
  logic                          data_clk;

  assign take = f_valid && !hold;

  // key of the last valid row before and up to each lane; the stage
  // register of the last lane holds the last valid key of earlier beats
  assign previous_key[0] = b_run_key[LANES-1];
  assign earlier_valid[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_previous
    assign previous_key[lane] = run_key[lane-1];
    assign earlier_valid[lane] = earlier_valid[lane-1] || f_row_valid[lane-1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_run_key
    assign run_key[lane] = f_row_valid[lane] ? f_key[lane] : previous_key[lane];
  end

  // run starts and out-of-order rows
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    assign first_row[lane] = stream_first && !earlier_valid[lane];
    assign key_below[lane] = f_key[lane] < previous_key[lane];
    assign key_differs[lane] = f_key[lane] != previous_key[lane];
    assign start[lane] = f_row_valid[lane] && (first_row[lane] || key_differs[lane]);
    assign close[lane] = start[lane] && !first_row[lane];
    assign out_of_order[lane] = f_row_valid[lane] && !first_row[lane] && key_below[lane];
  end

  always_comb begin
    ooo_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ooo_beat = ooo_beat + OOO_W'(out_of_order[lane]);
    end
  end

  assign stream_empty = f_eos && stream_first && !(|f_row_valid);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      stream_first <= 1'b1;
      ooo_count <= '0;
    end else begin
      if (!hold) begin
        b_valid <= f_valid;
      end
      if (take) begin
        stream_first <= f_eos || (stream_first && !(|f_row_valid));
      end
      ooo_count <= take ? ooo_beat : '0;
    end
  end

  // stage data
  gba_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    b_run_key <= run_key;
    b_value <= f_value;
    b_row_valid <= f_row_valid;
    b_start <= start;
    b_close <= close;
    b_eos <= f_eos;
    b_stream_empty <= stream_empty;
  end

endmodule
