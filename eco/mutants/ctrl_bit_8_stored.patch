--- build/eco/rtl/gba_regs.sv
+++ build/eco/mutants/ctrl_bit_8_stored/gba_regs.sv
@@ -41,6 +41,7 @@
   logic        config_write;
   logic        config_clk;
   logic [31:0] scratch;
+  logic        ctrl_bit_8;
   logic [31:0] read_value;
 
   // decode
@@ -66,12 +67,16 @@
   always_ff @(posedge config_clk) begin
     if (!rst_n) begin
       sleep_enable <= 8'hFF;
+      ctrl_bit_8 <= 1'b0;
       idle_delay <= 8'h10;
       scratch <= '0;
     end else begin
       if (config_write && hit_ctrl && strb[0]) begin
         sleep_enable <= wdata[7:0];
       end
+      if (config_write && hit_ctrl && strb[1]) begin
+        ctrl_bit_8 <= wdata[8];
+      end
       if (config_write && hit_idle_delay && strb[0]) begin
         idle_delay <= wdata[7:0];
       end
@@ -129,7 +134,7 @@
   always_comb begin
     case (addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = {24'd0, sleep_enable};
+      ADDR_CTRL: read_value = {23'd0, ctrl_bit_8, sleep_enable};
       ADDR_IDLE_DELAY: read_value = {24'd0, idle_delay};
       ADDR_SLICE_STATE: read_value = {16'd0, slice_state};
       ADDR_SCRATCH: read_value = scratch;
