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

  localparam int SCAN_SUM_W = VALUE_W + PREFIX_LEVELS;
  localparam int SCAN_COUNT_W = PREFIX_LEVELS + 1;
  localparam int ROWS_W = $clog2(LANES + 2);

  // link register
  logic                                link_valid;
  logic [LANES-1:0][KEY_W-1:0]         link_key;
  logic [LANES-1:0][VALUE_W-1:0]       link_value;
  logic [LANES-1:0]                    link_row_valid;
  logic                                link_eos;

  // input fifo
  logic [SRAM_AW:0]                    fifo_count;
  logic                                fifo_idle;
  logic                                f_valid;
  logic [LANES-1:0][KEY_W-1:0]         f_key;
  logic [LANES-1:0][VALUE_W-1:0]       f_value;
  logic [LANES-1:0]                    f_row_valid;
  logic                                f_eos;

  // boundary
  logic                                b_valid;
  logic [LANES-1:0][KEY_W-1:0]         b_run_key;
  logic [LANES-1:0][VALUE_W-1:0]       b_value;
  logic [LANES-1:0]                    b_row_valid;
  logic [LANES-1:0]                    b_start;
  logic [LANES-1:0]                    b_close;
  logic                                b_eos;
  logic                                b_stream_empty;

  // prefix
  logic                                p_valid;
  logic [LANES-1:0]                    p_flag;
  logic [LANES-1:0][KEY_W-1:0]         p_run_key;
  logic [LANES-1:0][SCAN_SUM_W-1:0]    p_sum;
  logic [LANES-1:0][SCAN_COUNT_W-1:0]  p_count;
  logic [LANES-1:0][VALUE_W-1:0]       p_min;
  logic [LANES-1:0][VALUE_W-1:0]       p_max;
  logic [SCAN_SUM_W-1:0]               p_head_sum;
  logic [SCAN_COUNT_W-1:0]             p_head_count;
  logic [VALUE_W-1:0]                  p_head_min;
  logic [VALUE_W-1:0]                  p_head_max;
  logic [LANES-1:0]                    p_close;
  logic                                p_eos;
  logic                                p_stream_empty;
  logic [ROWS_W-1:0]                   p_rows;
  logic                                prefix_idle;

  // carry and writer
  logic [LANES:0][ROW_W-1:0]           slot_row;
  logic [LANES:0]                      slot_valid;
  logic                                hold;
  logic                                advance;
  logic                                queue_idle;
  logic                                write_valid;
  logic [ROW_W-1:0]                    write_row;
  logic                                write_last;

  // output fifo
  logic                                out_room;
  logic                                out_idle;

  logic                                idle;

  gba_link_in u_link_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_key        (in_key),
    .in_value      (in_value),
    .in_row_valid  (in_row_valid),
    .in_eos        (in_eos),
    .sleep_req     (sleep_req),
    .fifo_count    (fifo_count),
    .link_valid    (link_valid),
    .link_key      (link_key),
    .link_value    (link_value),
    .link_row_valid(link_row_valid),
    .link_eos      (link_eos)
  );

  gba_in_fifo u_in_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .link_valid    (link_valid),
    .link_key      (link_key),
    .link_value    (link_value),
    .link_row_valid(link_row_valid),
    .link_eos      (link_eos),
    .fifo_count    (fifo_count),
    .f_valid       (f_valid),
    .f_key         (f_key),
    .f_value       (f_value),
    .f_row_valid   (f_row_valid),
    .f_eos         (f_eos),
    .idle          (fifo_idle)
  );

  gba_boundary u_boundary (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .f_valid       (f_valid),
    .f_key         (f_key),
    .f_value       (f_value),
    .f_row_valid   (f_row_valid),
    .f_eos         (f_eos),
    .b_valid       (b_valid),
    .b_run_key     (b_run_key),
    .b_value       (b_value),
    .b_row_valid   (b_row_valid),
    .b_start       (b_start),
    .b_close       (b_close),
    .b_eos         (b_eos),
    .b_stream_empty(b_stream_empty),
    .ooo_count     (ooo_count)
  );

  gba_prefix u_prefix (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .b_valid       (b_valid),
    .b_run_key     (b_run_key),
    .b_value       (b_value),
    .b_row_valid   (b_row_valid),
    .b_start       (b_start),
    .b_close       (b_close),
    .b_eos         (b_eos),
    .b_stream_empty(b_stream_empty),
    .p_valid       (p_valid),
    .p_flag        (p_flag),
    .p_run_key     (p_run_key),
    .p_sum         (p_sum),
    .p_count       (p_count),
    .p_min         (p_min),
    .p_max         (p_max),
    .p_head_sum    (p_head_sum),
    .p_head_count  (p_head_count),
    .p_head_min    (p_head_min),
    .p_head_max    (p_head_max),
    .p_close       (p_close),
    .p_eos         (p_eos),
    .p_stream_empty(p_stream_empty),
    .p_rows        (p_rows),
    .idle          (prefix_idle)
  );

  gba_carry u_carry (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .p_flag        (p_flag),
    .p_run_key     (p_run_key),
    .p_sum         (p_sum),
    .p_count       (p_count),
    .p_min         (p_min),
    .p_max         (p_max),
    .p_head_sum    (p_head_sum),
    .p_head_count  (p_head_count),
    .p_head_min    (p_head_min),
    .p_head_max    (p_head_max),
    .p_close       (p_close),
    .p_eos         (p_eos),
    .p_stream_empty(p_stream_empty),
    .slot_row      (slot_row),
    .slot_valid    (slot_valid)
  );

  gba_group_writer u_group_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .p_valid       (p_valid),
    .p_rows        (p_rows),
    .slot_row      (slot_row),
    .slot_valid    (slot_valid),
    .hold          (hold),
    .advance       (advance),
    .out_room      (out_room),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_last    (write_last),
    .queue_idle    (queue_idle)
  );

  gba_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_last    (write_last),
    .room          (out_room),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .idle          (out_idle)
  );

  // status, the carry may hold an open group
  assign idle = !link_valid && fifo_idle && !b_valid && prefix_idle && queue_idle && out_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      sleep_ack <= 1'b0;
    end else begin
      empty <= idle;
      sleep_ack <= sleep_req && !in_ready && idle;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
