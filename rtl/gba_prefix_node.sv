module gba_prefix_node
  import gba_pkg::*;
#(
  parameter int SUM_IN_W = VALUE_W,
  parameter int COUNT_IN_W = 1,
  parameter int SUM_OUT_W = SUM_IN_W + 1,
  parameter int COUNT_OUT_W = COUNT_IN_W + 1
) (
  input  logic [SUM_IN_W-1:0]    early_sum,
  input  logic [COUNT_IN_W-1:0]  early_count,
  input  logic [VALUE_W-1:0]     early_min,
  input  logic [VALUE_W-1:0]     early_max,

  input  logic                   late_start,
  input  logic [SUM_IN_W-1:0]    late_sum,
  input  logic [COUNT_IN_W-1:0]  late_count,
  input  logic [VALUE_W-1:0]     late_min,
  input  logic [VALUE_W-1:0]     late_max,

  output logic [SUM_OUT_W-1:0]   sum,
  output logic [COUNT_OUT_W-1:0] count,
  output logic [VALUE_W-1:0]     min_value,
  output logic [VALUE_W-1:0]     max_value
);

  logic [SUM_OUT_W-1:0]   early_sum_wide;
  logic [SUM_OUT_W-1:0]   late_sum_wide;
  logic [COUNT_OUT_W-1:0] early_count_wide;
  logic [COUNT_OUT_W-1:0] late_count_wide;
  logic                   late_below;
  logic                   late_above;

  assign early_sum_wide = SUM_OUT_W'($signed(early_sum));
  assign late_sum_wide = SUM_OUT_W'($signed(late_sum));
  assign early_count_wide = COUNT_OUT_W'(early_count);
  assign late_count_wide = COUNT_OUT_W'(late_count);
  assign late_below = $signed(late_min) < $signed(early_min);
  assign late_above = $signed(late_max) > $signed(early_max);

  // a run start in the later half cuts off everything before it
  assign sum = late_start ? late_sum_wide : early_sum_wide + late_sum_wide;
  assign count = late_start ? late_count_wide : early_count_wide + late_count_wide;
  assign min_value = (late_start || late_below) ? late_min : early_min;
  assign max_value = (late_start || late_above) ? late_max : early_max;

endmodule
