package gba_model_pkg;

  import gba_pkg::*;

  class gba_slice_model;

    logic [ROW_W:0] rows[$];
    longint unsigned ooo_total;
    int ooo_beats[$];

    // stream state
    bit first_row;
    logic [KEY_W-1:0] previous_key;

    // open group
    bit carry_valid;
    logic [KEY_W-1:0] carry_key;
    logic [SUM_W-1:0] carry_sum;
    logic [COUNT_W-1:0] carry_count;
    logic signed [VALUE_W-1:0] carry_min;
    logic signed [VALUE_W-1:0] carry_max;

    function new();
      reset();
    endfunction

    function void reset();
      rows.delete();
      ooo_total = 0;
      ooo_beats.delete();
      first_row = 1;
      previous_key = '0;
      carry_valid = 0;
      carry_key = '0;
      carry_sum = '0;
      carry_count = '0;
      carry_min = '0;
      carry_max = '0;
    endfunction

    function logic [ROW_W-1:0] carry_row();
      logic [ROW_W-1:0] row;
      row = '0;
      row[ROW_KEY_LSB +: KEY_W] = carry_key;
      row[ROW_SUM_LSB +: SUM_W] = carry_sum;
      row[ROW_COUNT_LSB +: COUNT_W] = carry_count;
      row[ROW_MIN_LSB +: VALUE_W] = carry_min;
      row[ROW_MAX_LSB +: VALUE_W] = carry_max;
      return row;
    endfunction

    function void add_row(logic signed [VALUE_W-1:0] value);
      carry_sum = carry_sum + SUM_W'(value);
      carry_count = carry_count + 1;
      if (value < carry_min) carry_min = value;
      if (value > carry_max) carry_max = value;
    endfunction

    function int push_beat(logic [LANES*KEY_W-1:0] key, logic [LANES*VALUE_W-1:0] value,
                           logic [LANES-1:0] row_valid, logic eos);
      int out_of_order;
      bit seen;
      logic [KEY_W-1:0] last_key;

      // out-of-order rows
      // counted in a loop of their own, because Verilator's life optimization
      // lost the count when it shared a loop with the grouping below
      out_of_order = 0;
      seen = !first_row;
      last_key = previous_key;
      for (int lane = 0; lane < LANES; lane++) begin
        if (row_valid[lane]) begin
          if (seen && key[lane*KEY_W +: KEY_W] < last_key) out_of_order++;
          seen = 1;
          last_key = key[lane*KEY_W +: KEY_W];
        end
      end

      // runs and closed groups
      for (int lane = 0; lane < LANES; lane++) begin
        logic [KEY_W-1:0] lane_key;
        logic signed [VALUE_W-1:0] lane_value;
        if (!row_valid[lane]) continue;
        lane_key = key[lane*KEY_W +: KEY_W];
        lane_value = value[lane*VALUE_W +: VALUE_W];

        if (!first_row && lane_key == previous_key) begin
          add_row(lane_value);
        end else begin
          if (!first_row) begin
            rows.push_back({1'b0, carry_row()});
          end
          carry_valid = 1;
          carry_key = lane_key;
          carry_sum = SUM_W'(lane_value);
          carry_count = 1;
          carry_min = lane_value;
          carry_max = lane_value;
        end

        first_row = 0;
        previous_key = lane_key;
      end

      // an empty stream still ends with one all-zero row
      if (eos) begin
        if (carry_valid) begin
          rows.push_back({1'b1, carry_row()});
        end else begin
          rows.push_back({1'b1, {ROW_W{1'b0}}});
        end
        carry_valid = 0;
        first_row = 1;
      end

      ooo_total += out_of_order;
      ooo_beats.push_back(out_of_order);
      return out_of_order;
    endfunction

    // A clear keeps the rows of the beats from first_kept on, counted from
    // reset, whose increments reach the count at the clearing edge or later.
    function void clear_ooo(int first_kept);
      ooo_total = 0;
      for (int index = first_kept; index < ooo_beats.size(); index++) begin
        ooo_total += ooo_beats[index];
      end
    endfunction

  endclass

endpackage
