module gba_prefix
  import gba_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        hold,

  input  logic                                        b_valid,
  input  logic [LANES-1:0][KEY_W-1:0]                 b_run_key,
  input  logic [LANES-1:0][VALUE_W-1:0]               b_value,
  input  logic [LANES-1:0]                            b_row_valid,
  input  logic [LANES-1:0]                            b_start,
  input  logic [LANES-1:0]                            b_close,
  input  logic                                        b_eos,
  input  logic                                        b_stream_empty,

  output logic                                        p_valid,
  output logic [LANES-1:0]                            p_flag,
  output logic [LANES-1:0][KEY_W-1:0]                 p_run_key,
  output logic [LANES-1:0][VALUE_W+PREFIX_LEVELS-1:0] p_sum,
  output logic [LANES-1:0][PREFIX_LEVELS:0]           p_count,
  output logic [LANES-1:0][VALUE_W-1:0]               p_min,
  output logic [LANES-1:0][VALUE_W-1:0]               p_max,
  output logic [VALUE_W+PREFIX_LEVELS-1:0]            p_head_sum,
  output logic [PREFIX_LEVELS:0]                      p_head_count,
  output logic [VALUE_W-1:0]                          p_head_min,
  output logic [VALUE_W-1:0]                          p_head_max,
  output logic [LANES-1:0]                            p_close,
  output logic                                        p_eos,
  output logic                                        p_stream_empty,
  output logic [$clog2(LANES+2)-1:0]                  p_rows,
  output logic                                        idle
);

  localparam int SCAN_SUM_W = VALUE_W + PREFIX_LEVELS;
  localparam int SCAN_COUNT_W = PREFIX_LEVELS + 1;
  localparam int ROWS_W = $clog2(LANES + 2);
  localparam logic [VALUE_W-1:0] VALUE_MAX = {1'b0, {(VALUE_W-1){1'b1}}};
  localparam logic [VALUE_W-1:0] VALUE_MIN = {1'b1, {(VALUE_W-1){1'b0}}};

  // level l reads stage l and writes stage l + 1, widened to the final size
  logic [PREFIX_LEVELS:0]                               stage_valid;
  logic [PREFIX_LEVELS:0][LANES-1:0]                    stage_flag;
  logic [PREFIX_LEVELS:0][LANES-1:0][SCAN_SUM_W-1:0]    stage_sum;
  logic [PREFIX_LEVELS:0][LANES-1:0][SCAN_COUNT_W-1:0]  stage_count;
  logic [PREFIX_LEVELS:0][LANES-1:0][VALUE_W-1:0]       stage_min;
  logic [PREFIX_LEVELS:0][LANES-1:0][VALUE_W-1:0]       stage_max;
  logic [PREFIX_LEVELS:0][LANES-1:0][KEY_W-1:0]         stage_run_key;
  logic [PREFIX_LEVELS-1:0][LANES-1:0]                  stage_head_select;
  logic [PREFIX_LEVELS:0][LANES-1:0]                    stage_close;
  logic [PREFIX_LEVELS:0]                               stage_eos;
  logic [PREFIX_LEVELS:0]                               stage_empty;
  logic [PREFIX_LEVELS:0][ROWS_W-1:0]                   stage_rows;

  logic [LANES-1:0]                                     started;

  // lane elements, an invalid row is the merge identity
  always_comb begin
    stage_valid[0] = b_valid;
    stage_flag[0] = b_start;
    stage_run_key[0] = b_run_key;
    stage_close[0] = b_close;
    stage_eos[0] = b_eos;
    stage_empty[0] = b_stream_empty;
    stage_rows[0] = ROWS_W'(b_eos);
    for (int lane = 0; lane < LANES; lane++) begin
      stage_sum[0][lane] = b_row_valid[lane] ? SCAN_SUM_W'($signed(b_value[lane])) : '0;
      stage_count[0][lane] = SCAN_COUNT_W'(b_row_valid[lane]);
      stage_min[0][lane] = b_row_valid[lane] ? b_value[lane] : VALUE_MAX;
      stage_max[0][lane] = b_row_valid[lane] ? b_value[lane] : VALUE_MIN;
      stage_rows[0] = stage_rows[0] + ROWS_W'(b_close[lane]);
    end
  end

  // the head is the part of the beat ahead of its first run start, which
  // merges into the carry; one lane selects it, or none when lane 0 starts
  assign started[0] = b_start[0];

  for (genvar lane = 1; lane < LANES; lane++) begin : g_started
    assign started[lane] = started[lane-1] || b_start[lane];
  end

  assign stage_head_select[0] = ~started & {1'b1, started[LANES-1:1]};

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    localparam int SUM_IN_W = VALUE_W + level;
    localparam int COUNT_IN_W = level + 1;

    logic valid_q;
    logic gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (!hold) begin
        valid_q <= stage_valid[level];
      end
    end

    gba_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[level] && !hold),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // one tree level per lane, registers sized to the rows they can hold
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int ROWS = (lane + 1 < 2 * DISTANCE) ? lane + 1 : 2 * DISTANCE;
      localparam int SUM_OUT_W = VALUE_W + $clog2(ROWS);
      localparam int COUNT_OUT_W = $clog2(ROWS + 1);

      logic                   flag_q;
      logic [SUM_OUT_W-1:0]   sum_q;
      logic [COUNT_OUT_W-1:0] count_q;

      if (ROWS == 1) begin : g_single
        // one row: min and max are rebuilt from the sum
        always_ff @(posedge gated_clk) begin
          flag_q <= stage_flag[level][lane];
          sum_q <= SUM_OUT_W'(stage_sum[level][lane]);
          count_q <= COUNT_OUT_W'(stage_count[level][lane]);
        end

        assign stage_min[level+1][lane] = count_q[0] ? sum_q : VALUE_MAX;
        assign stage_max[level+1][lane] = count_q[0] ? sum_q : VALUE_MIN;
      end else if (lane < DISTANCE) begin : g_pass
        logic [VALUE_W-1:0] min_q;
        logic [VALUE_W-1:0] max_q;

        always_ff @(posedge gated_clk) begin
          flag_q <= stage_flag[level][lane];
          sum_q <= SUM_OUT_W'(stage_sum[level][lane]);
          count_q <= COUNT_OUT_W'(stage_count[level][lane]);
          min_q <= stage_min[level][lane];
          max_q <= stage_max[level][lane];
        end

        assign stage_min[level+1][lane] = min_q;
        assign stage_max[level+1][lane] = max_q;
      end else begin : g_node
        logic [SUM_OUT_W-1:0]   sum;
        logic [COUNT_OUT_W-1:0] count;
        logic [VALUE_W-1:0]     min_value;
        logic [VALUE_W-1:0]     max_value;
        logic [VALUE_W-1:0]     min_q;
        logic [VALUE_W-1:0]     max_q;

        gba_prefix_node #(
          .SUM_IN_W   (SUM_IN_W),
          .COUNT_IN_W (COUNT_IN_W),
          .SUM_OUT_W  (SUM_OUT_W),
          .COUNT_OUT_W(COUNT_OUT_W)
        ) u_node (
          .early_sum  (stage_sum[level][lane-DISTANCE][SUM_IN_W-1:0]),
          .early_count(stage_count[level][lane-DISTANCE][COUNT_IN_W-1:0]),
          .early_min  (stage_min[level][lane-DISTANCE]),
          .early_max  (stage_max[level][lane-DISTANCE]),
          .late_start (stage_flag[level][lane]),
          .late_sum   (stage_sum[level][lane][SUM_IN_W-1:0]),
          .late_count (stage_count[level][lane][COUNT_IN_W-1:0]),
          .late_min   (stage_min[level][lane]),
          .late_max   (stage_max[level][lane]),
          .sum        (sum),
          .count      (count),
          .min_value  (min_value),
          .max_value  (max_value)
        );

        always_ff @(posedge gated_clk) begin
          flag_q <= stage_flag[level][lane-DISTANCE] || stage_flag[level][lane];
          sum_q <= sum;
          count_q <= count;
          min_q <= min_value;
          max_q <= max_value;
        end

        assign stage_min[level+1][lane] = min_q;
        assign stage_max[level+1][lane] = max_q;
      end

      assign stage_flag[level+1][lane] = flag_q;
      assign stage_sum[level+1][lane] = SCAN_SUM_W'($signed(sum_q));
      assign stage_count[level+1][lane] = SCAN_COUNT_W'(count_q);
    end

    // fields carried along
    logic [LANES-1:0][KEY_W-1:0] run_key_q;
    logic [LANES-1:0]            close_q;
    logic                        eos_q;
    logic                        empty_q;
    logic [ROWS_W-1:0]           rows_q;

    always_ff @(posedge gated_clk) begin
      run_key_q <= stage_run_key[level];
      close_q <= stage_close[level];
      eos_q <= stage_eos[level];
      empty_q <= stage_empty[level];
      rows_q <= stage_rows[level];
    end

    assign stage_valid[level+1] = valid_q;
    assign stage_run_key[level+1] = run_key_q;
    assign stage_close[level+1] = close_q;
    assign stage_eos[level+1] = eos_q;
    assign stage_empty[level+1] = empty_q;
    assign stage_rows[level+1] = rows_q;

    if (level < PREFIX_LEVELS - 1) begin : g_select
      logic [LANES-1:0] head_select_q;

      always_ff @(posedge gated_clk) begin
        head_select_q <= stage_head_select[level];
      end

      assign stage_head_select[level+1] = head_select_q;
    end else begin : g_head
      // the head has no run start, so the last level adds it up plainly
      // from the lane it ends at and the lane one distance below
      logic [LANES-1:0]        select;
      logic                    early_any;
      logic [SUM_IN_W-1:0]     early_sum;
      logic [COUNT_IN_W-1:0]   early_count;
      logic [VALUE_W-1:0]      early_min;
      logic [VALUE_W-1:0]      early_max;
      logic [SUM_IN_W-1:0]     late_sum;
      logic [COUNT_IN_W-1:0]   late_count;
      logic [VALUE_W-1:0]      late_min;
      logic [VALUE_W-1:0]      late_max;
      logic [SCAN_SUM_W-1:0]   head_sum;
      logic [SCAN_COUNT_W-1:0] head_count;
      logic [VALUE_W-1:0]      head_min;
      logic [VALUE_W-1:0]      head_max;

      logic [SCAN_SUM_W-1:0]   head_sum_q;
      logic [SCAN_COUNT_W-1:0] head_count_q;
      logic [VALUE_W-1:0]      head_min_q;
      logic [VALUE_W-1:0]      head_max_q;

      assign select = stage_head_select[level];

      always_comb begin
        early_any = 1'b0;
        early_sum = '0;
        early_count = '0;
        early_min = '0;
        early_max = '0;
        late_sum = '0;
        late_count = '0;
        late_min = (|select) ? '0 : VALUE_MAX;
        late_max = (|select) ? '0 : VALUE_MIN;
        for (int lane = 0; lane < LANES; lane++) begin
          late_sum = late_sum | ({SUM_IN_W{select[lane]}} & stage_sum[level][lane][SUM_IN_W-1:0]);
          late_count = late_count | ({COUNT_IN_W{select[lane]}} & stage_count[level][lane][COUNT_IN_W-1:0]);
          late_min = late_min | ({VALUE_W{select[lane]}} & stage_min[level][lane]);
          late_max = late_max | ({VALUE_W{select[lane]}} & stage_max[level][lane]);
        end
        for (int lane = DISTANCE; lane < LANES; lane++) begin
          early_any = early_any || select[lane];
          early_sum = early_sum | ({SUM_IN_W{select[lane]}} & stage_sum[level][lane-DISTANCE][SUM_IN_W-1:0]);
          early_count = early_count | ({COUNT_IN_W{select[lane]}} & stage_count[level][lane-DISTANCE][COUNT_IN_W-1:0]);
          early_min = early_min | ({VALUE_W{select[lane]}} & stage_min[level][lane-DISTANCE]);
          early_max = early_max | ({VALUE_W{select[lane]}} & stage_max[level][lane-DISTANCE]);
        end
        if (!early_any) begin
          early_min = VALUE_MAX;
          early_max = VALUE_MIN;
        end
      end

      gba_prefix_node #(
        .SUM_IN_W   (SUM_IN_W),
        .COUNT_IN_W (COUNT_IN_W),
        .SUM_OUT_W  (SCAN_SUM_W),
        .COUNT_OUT_W(SCAN_COUNT_W)
      ) u_head_node (
        .early_sum  (early_sum),
        .early_count(early_count),
        .early_min  (early_min),
        .early_max  (early_max),
        .late_start (1'b0),
        .late_sum   (late_sum),
        .late_count (late_count),
        .late_min   (late_min),
        .late_max   (late_max),
        .sum        (head_sum),
        .count      (head_count),
        .min_value  (head_min),
        .max_value  (head_max)
      );

      always_ff @(posedge gated_clk) begin
        head_sum_q <= head_sum;
        head_count_q <= head_count;
        head_min_q <= head_min;
        head_max_q <= head_max;
      end

      assign p_head_sum = head_sum_q;
      assign p_head_count = head_count_q;
      assign p_head_min = head_min_q;
      assign p_head_max = head_max_q;
    end
  end

  assign p_valid = stage_valid[PREFIX_LEVELS];
  assign p_flag = stage_flag[PREFIX_LEVELS];
  assign p_run_key = stage_run_key[PREFIX_LEVELS];
  assign p_sum = stage_sum[PREFIX_LEVELS];
  assign p_count = stage_count[PREFIX_LEVELS];
  assign p_min = stage_min[PREFIX_LEVELS];
  assign p_max = stage_max[PREFIX_LEVELS];
  assign p_close = stage_close[PREFIX_LEVELS];
  assign p_eos = stage_eos[PREFIX_LEVELS];
  assign p_stream_empty = stage_empty[PREFIX_LEVELS];
  assign p_rows = stage_rows[PREFIX_LEVELS];

  assign idle = !(|stage_valid[PREFIX_LEVELS:1]);

endmodule
