--- tb/gba_cluster_tb.sv
+++ build/eco/tb/gba_cluster_tb.sv
@@ -27,6 +27,9 @@
   localparam int ORDER_TRIALS = 16;
   localparam int WALK_BEATS = 160;
   localparam int WALK_PERIOD = 6;
+  localparam int CALIBRATION_BEATS = 24;
+  localparam int TRAIN_BEATS = 10;
+  localparam int CLEAR_TRIALS = 3;
   localparam int NEVER = 1000000000;
   localparam real ROWS_PER_CYCLE_GOAL = 31.68;
   localparam real BEATS_PER_CYCLE_GOAL = 0.99;
@@ -38,7 +41,7 @@
   localparam logic [11:0] ADDR_SLICE_STATE = 12'h00C;
   localparam logic [11:0] ADDR_SCRATCH = 12'h010;
   localparam logic [11:0] ADDR_OOO_COUNT = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4742_0104;
+  localparam logic [31:0] ID_VALUE = 32'h4742_0204;
   localparam logic [31:0] CTRL_RESET = 32'h0000_00FF;
   localparam logic [31:0] IDLE_DELAY_RESET = 32'h0000_0010;
   localparam logic [31:0] CTRL_TRIAL = 32'h0000_00C3;
@@ -253,6 +256,10 @@
   int beats_accepted [SLICES];
   longint rows_accepted [SLICES];
   int ooo_log [SLICES][$];
+  int accept_log [SLICES][$];
+  int ooo_delay [SLICES];
+  beat_t train [SLICES][$];
+  int train_edge [SLICES];
   int ready_low_run [SLICES];
   int ready_fall_edge [SLICES];
   bit ready_trace [SLICES][256];
@@ -264,6 +271,7 @@
   int idle_delay_now = int'(IDLE_DELAY_RESET);
   bit [SLICES-1:0] expect_ready_low = '0;
   bit expect_streams_quiet = 0;
+  bit strobe_reads = 0;
   bit check_wake_bound = 0;
 
   int stream_rows [STREAMS];
@@ -624,6 +632,7 @@
       if (link_valid[slice] && ready_now[slice] === 1'b1) begin
         out_of_order = model[slice].push_beat(current[slice].key, current[slice].value, current[slice].row_valid, current[slice].eos);
         ooo_log[slice].push_back(out_of_order);
+        accept_log[slice].push_back(cycle);
         beats_accepted[slice]++;
         rows_accepted[slice] += $countones(current[slice].row_valid);
         last_accept_edge[slice] = cycle;
@@ -643,6 +652,7 @@
         presenting[slice] = 0;
         idle_left[slice] = -1;
         ooo_log[slice].delete();
+        accept_log[slice].delete();
         stream_open[slice] = 0;
       end
       for (int stream = 0; stream < STREAMS; stream++) held[stream] = 0;
@@ -779,8 +789,8 @@
     penable = 0;
     pwrite = write;
     paddr = address;
-    pwdata = write ? data : rng.next();
-    pstrb = write ? strobe : 4'b0000;
+    pwdata = write || strobe_reads ? data : rng.next();
+    pstrb = write || strobe_reads ? strobe : 4'b0000;
     apb_setup_ns = $realtime;
     @(posedge pclk);
     if (presetn) begin
@@ -877,6 +887,58 @@
     end
   endtask
 
+  // every count after a clear of all of them with no beat in flight
+  task automatic check_cleared_counts();
+    for (int slice = 0; slice < SLICES; slice++) model[slice].clear_ooo(model[slice].ooo_beats.size());
+    check_ooo_counts();
+  endtask
+
+  // an access that must leave the counts alone is seen only on counts above 0
+  function automatic void require_counts();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (model[slice].ooo_total == 0) fail($sformatf("bench: OOO_COUNT_%0d is 0 before an access that must keep it", slice));
+    end
+  endfunction
+
+  // pstrb and pwdata are ignored on reads, so a read that drives them changes nothing
+  task automatic apb_check_strobed(logic [11:0] address, logic [31:0] write_data, logic [3:0] strobe, logic [31:0] expected);
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    strobe_reads = 1;
+    apb_transfer(0, address, write_data, strobe, 0, data, error, completed);
+    strobe_reads = 0;
+    if (!completed || error) fail($sformatf("apb read of %h with pstrb %b: completed %b pslverr %b", address, strobe, completed, error));
+    else if (data !== expected) fail($sformatf("apb read of %h with pstrb %b gave %h, expected %h", address, strobe, data, expected));
+  endtask
+
+  // A beat that continues the slice's stream from its last key. Lanes 1 to out_of_order each step
+  // the key down by one, so that every out-of-order row closes exactly one group. A new stream
+  // starts high enough that the keys never wrap.
+  function automatic beat_t ooo_beat(int slice, int out_of_order, bit eos);
+    beat_t beat;
+    logic [63:0] key;
+    beat = garbage_beat();
+    if (!stream_open[slice] && last_key[slice] < 64'h1000) last_key[slice] = last_key[slice] + 64'h1000;
+    key = last_key[slice];
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane != 0 && lane <= out_of_order) key = key - 1;
+      beat.key[lane*KEY_W +: KEY_W] = key;
+      beat.value[lane*VALUE_W +: VALUE_W] = random_value();
+    end
+    beat.row_valid = '1;
+    beat.eos = eos;
+    last_key[slice] = key;
+    stream_open[slice] = !eos;
+    return beat;
+  endfunction
+
+  // one beat with out-of-order rows on every slice, delivered
+  task automatic add_ooo_counts();
+    for (int slice = 0; slice < SLICES; slice++) add_beat(slice, ooo_beat(slice, rng.range(1, 3), 1));
+    wait_delivered(2000);
+  endtask
+
   // one-beat streams
   function automatic beat_t one_beat_stream(int slice, int rows);
     beat_t beat;
@@ -1286,6 +1348,178 @@
     check_ooo_counts();
   endtask
 
+  // placed clears of every count
+  // the first pclk edge, far enough ahead to place an access on, whose access the clk side performs
+  // at a known edge no earlier than earliest
+  task automatic find_launch(int earliest, output longint launch_ps, output int performed);
+    int sample;
+    launch_ps = pclk_rise_ps;
+    performed = NEVER;
+    for (int candidate = 0; candidate < 200; candidate++) begin
+      launch_ps += PCLK_PERIOD_PS;
+      sample = sampled_edge(launch_ps);
+      if (launch_ps - CALL_LEAD_PS > time_ps() && sample != 0 && sample + 1 >= earliest) begin
+        performed = sample + 1;
+        return;
+      end
+    end
+    fail("bench: no pclk edge lies far enough from the clk edges to place an access");
+  endtask
+
+  // each slice's train goes out once edge train_edge has passed, so its first beat transfers two
+  // edges later
+  task automatic push_trains();
+    int last;
+    last = -1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (train_edge[slice] > last) last = train_edge[slice];
+    end
+    for (int edge_number = cycle; edge_number <= last; edge_number++) begin
+      wait_edge(edge_number);
+      for (int slice = 0; slice < SLICES; slice++) begin
+        if (train_edge[slice] != edge_number) continue;
+        if (cycle != edge_number) fail($sformatf("bench: the train of slice %0d for edge %0d came too late", slice, edge_number));
+        while (train[slice].size() != 0) add_beat(slice, train[slice].pop_front());
+      end
+    end
+  endtask
+
+  task automatic placed_access(longint launch_ps, bit write, logic [11:0] address, logic [31:0] write_data,
+                               logic [3:0] strobe, output logic [31:0] data);
+    bit error;
+    bit completed;
+    fork
+      push_trains();
+      begin
+        #(real'(launch_ps - CALL_LEAD_PS - time_ps()) * 1ps);
+        apb_transfer(write, address, write_data, strobe, 0, data, error, completed);
+      end
+    join
+    if (longint'($rtoi(apb_setup_ns * 1000.0 + 0.5)) + SETUP_LEAD_PS != launch_ps)
+      fail($sformatf("bench: the placed access started its setup at %0.3f ns, launch edge %0.3f ns", apb_setup_ns, launch_ps / 1000.0));
+    if (!completed || error) fail($sformatf("placed access to %h: completed %b pslverr %b", address, completed, error));
+  endtask
+
+  // the last count beats of the slice were taken one per edge from edge first
+  function automatic void check_train(int slice, int count, int first);
+    int size;
+    size = accept_log[slice].size();
+    for (int index = 0; index < count; index++) begin
+      if (size < count || accept_log[slice][size - count + index] != first + index) begin
+        fail($sformatf("bench: slice %0d did not take its train of %0d beats one per edge from edge %0d", slice, count, first));
+        return;
+      end
+    end
+  endfunction
+
+  // The interface leaves the latency from a beat's transfer to its rows in OOO_COUNT_i to the
+  // slice, so each slice's is measured here. A read is placed in a train of beats with one
+  // out-of-order row each, and the rows that it returns tell how many beats had arrived.
+  task automatic measure_ooo_delay();
+    longint launch_ps;
+    int performed;
+    int first;
+    int arrived;
+    logic [31:0] start_count;
+    logic [31:0] data;
+
+    for (int slice = 0; slice < SLICES; slice++) begin
+      apb_read(ADDR_OOO_COUNT + 12'(4 * slice), start_count);
+      @(negedge clk);
+      find_launch(cycle + CALIBRATION_BEATS, launch_ps, performed);
+      first = performed - CALIBRATION_BEATS + 4;
+      for (int other = 0; other < SLICES; other++) train_edge[other] = -1;
+      train_edge[slice] = first - 2;
+      for (int index = 0; index < CALIBRATION_BEATS; index++) train[slice].push_back(ooo_beat(slice, 1, index == CALIBRATION_BEATS - 1));
+      placed_access(launch_ps, 0, ADDR_OOO_COUNT + 12'(4 * slice), '0, 4'h0, data);
+      wait_delivered(2000);
+      check_train(slice, CALIBRATION_BEATS, first);
+      arrived = int'(data - start_count);
+      if (arrived <= 0 || arrived >= CALIBRATION_BEATS)
+        fail($sformatf("bench: a read of OOO_COUNT_%0d placed in a train of %0d beats found %0d of them", slice, CALIBRATION_BEATS, arrived));
+      ooo_delay[slice] = performed - first - arrived;
+    end
+    $display("out-of-order rows reach OOO_COUNT_i %0d edges after their beat's transfer on slice 0, %0d on slice 7", ooo_delay[0], ooo_delay[SLICES - 1]);
+  endtask
+
+  // One clear of every count, placed so that on each slice beat hit of a train adds its rows at
+  // the clearing edge. Each count must then hold exactly the rows of that beat and later ones.
+  task automatic clear_all_trial(int trial, logic [31:0] write_data, logic [3:0] strobe);
+    longint launch_ps;
+    int performed;
+    int longest;
+    int hit;
+    int rows;
+    int kept;
+    int first [SLICES];
+    logic [31:0] data;
+
+    longest = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (ooo_delay[slice] > longest) longest = ooo_delay[slice];
+    end
+    @(negedge clk);
+    find_launch(cycle + longest + TRAIN_BEATS, launch_ps, performed);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      hit = 2 + slice % 3;
+      first[slice] = performed - ooo_delay[slice] - hit;
+      train_edge[slice] = first[slice] - 2;
+      for (int index = 0; index < TRAIN_BEATS; index++) begin
+        if (index < hit) rows = 1;
+        else if (index == hit) rows = (slice + trial) % 3;
+        else rows = (index - hit) % 3;
+        train[slice].push_back(ooo_beat(slice, rows, index == TRAIN_BEATS - 1));
+      end
+    end
+    placed_access(launch_ps, 1, ADDR_CTRL, write_data, strobe, data);
+    wait_delivered(2000);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      check_train(slice, TRAIN_BEATS, first[slice]);
+      kept = 0;
+      while (kept < accept_log[slice].size() && accept_log[slice][kept] + ooo_delay[slice] < performed) kept++;
+      model[slice].clear_ooo(kept);
+    end
+    check_ooo_counts();
+  endtask
+
+  task automatic test_clear_all();
+    logic [31:0] data;
+
+    // every slice stays awake, so that a beat transfers at the edge after its valid rises
+    apb_write(ADDR_CTRL, 32'h0000_0100, 4'b0011);
+    check_cleared_counts();
+    apb_check(ADDR_CTRL, 32'h0);
+    measure_ooo_delay();
+
+    // in traffic, with and without an increment at the clearing edge
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+      data = rng.next();
+      data[8] = 1;
+      data[7:0] = 8'h00;
+      clear_all_trial(trial, data, trial == 0 ? 4'b0010 : (trial == 1 ? 4'b1110 : 4'b1111));
+      apb_check(ADDR_CTRL, 32'h0);
+    end
+
+    // accesses that clear nothing
+    require_counts();
+    apb_write(ADDR_CTRL, 32'hFFFF_FF00, 4'b1101);
+    apb_write(ADDR_CTRL, 32'hFFFF_FE00, 4'b1111);
+    apb_write(ADDR_SCRATCH, 32'h0000_0100, 4'b0010);
+    apb_write(ADDR_IDLE_DELAY, 32'h0000_0110, 4'b0011);
+    apb_write(ADDR_ID, 32'h0000_0100, 4'b0010, 1);
+    apb_write(12'h014, 32'h0000_0100, 4'b0010, 1);
+    apb_check_strobed(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1111, 32'h0);
+    check_ooo_counts();
+    apb_check(ADDR_SCRATCH, 32'h0000_0100);
+    apb_check(ADDR_IDLE_DELAY, IDLE_DELAY_RESET);
+
+    // a clear of one count with bit 8 set
+    apb_write(ADDR_OOO_COUNT + 12'(4 * 3), 32'h0000_0100, 4'b0010);
+    model[3].clear_ooo(model[3].ooo_beats.size());
+    check_ooo_counts();
+    apb_write(ADDR_CTRL, CTRL_RESET);
+  endtask
+
   task automatic test_ooo();
     beat_t beat;
     style_t style;
@@ -1426,6 +1660,8 @@
     for (int slice = 0; slice < SLICES; slice++) begin
       if (slice != 0 && slice != 5 && slice != cleared_slice) apb_check(ADDR_OOO_COUNT + 12'(4 * slice), 32'(model[slice].ooo_total));
     end
+
+    test_clear_all();
   endtask
 
   function automatic void one_row_groups(int slice, int streams, int groups);
@@ -1959,6 +2195,19 @@
     for (int index = 0; index < SLICES; index++) begin
       apb_check(ADDR_OOO_COUNT + 12'(4 * index), (index == 3 || index == 6) ? 32'h0 : 32'(index), rng.chance(50));
     end
+    model[3].clear_ooo(model[3].ooo_beats.size());
+    model[6].clear_ooo(model[6].ooo_beats.size());
+
+    // every count cleared while the slices sleep, when only the clear opens the counts' gates
+    add_ooo_counts();
+    wait_state(ALL_ASLEEP);
+    data = rng.next();
+    data[8] = 1;
+    apb_write(ADDR_CTRL, data, 4'b0010);
+    check_cleared_counts();
+    apb_check(ADDR_CTRL, CTRL_RESET);
+    apb_check(ADDR_SLICE_STATE, ALL_ASLEEP);
+    add_ooo_counts();
 
     // sleep_enable per slice
     wait_state(ALL_ASLEEP);
@@ -1968,10 +2217,17 @@
     for (int index = 0; index < SLICES; index++) begin
       if (link_ready[index] !== !(8'h5A >> index & 1)) fail($sformatf("slice %0d: link ready %b with sleep_enable %b", index, link_ready[index], 8'h5A >> index & 1));
     end
+    require_counts();
+    check_ooo_counts();
     apb_write(ADDR_CTRL, 32'h0000_00A5);
     wait_cycles(60);
     apb_check(ADDR_SLICE_STATE, state_word(8'hA5));
-    apb_write(ADDR_CTRL, CTRL_RESET);
+    check_ooo_counts();
+
+    // sleep_enable and the clear of every count in one write
+    apb_write(ADDR_CTRL, 32'h0000_01FF, 4'b0011);
+    check_cleared_counts();
+    apb_check(ADDR_CTRL, CTRL_RESET);
     wait_state(ALL_ASLEEP);
 
     // idle delay sets the sleep decision to the cycle
@@ -2156,6 +2412,22 @@
       apb_write(ADDR_CTRL, CTRL_TRIAL);
     end
 
+    // A clear of every count performed in rst_n is refused. The counts restart from reset, and
+    // the traffic after it must be counted in full, with no access until the counts are read.
+    value = rng.next();
+    value[8] = 1;
+    fork
+      reset_pulse(RESET_CYCLES + 16);
+      begin
+        wait (rst_n === 1'b0);
+        wait_cycles(4);
+        apb_transfer(1, ADDR_CTRL, value, 4'b0011, 0, data, error, completed);
+      end
+    join
+    if (!completed) fail("a clear of every count in rst_n never completed");
+    else if (!error) fail("a clear of every count in rst_n completed without pslverr");
+    for (int slice = 0; slice < SLICES; slice++) add_beat(slice, ooo_beat(slice, rng.range(1, 3), 1));
+
     resets_traffic(0);
     for (int slice = 6; slice < 8; slice++) begin
       lengths.delete();
@@ -2164,6 +2436,7 @@
     end
     drain();
     check_ooo_counts();
+    apb_check(ADDR_CTRL, CTRL_RESET);
   endtask
 
   // main
