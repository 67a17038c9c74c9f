--- rtl/gba_regs.sv
+++ build/eco/rtl/gba_regs.sv
@@ -21,7 +21,7 @@
   output logic [7:0]          idle_delay
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4742_0104;
+  localparam logic [31:0] ID_VALUE = 32'h4742_0204;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
@@ -36,6 +36,7 @@
   logic        hit_slice_state;
   logic        hit_scratch;
   logic        hit_ooo;
+  logic        clear_all;
   logic        mapped;
   logic        config_write;
   logic        config_clk;
@@ -82,6 +83,10 @@
     end
   end
 
+  // CTRL bit 8 clears every out-of-order count at the edge of the access; it
+  // holds no state and reads 0
+  assign clear_all = access && write && hit_ctrl && strb[1] && wdata[8];
+
   // out-of-order counters
   // The slice counts are registered at the taps first, because the adders sit
   // at the west end of the spine.
@@ -97,7 +102,7 @@
     logic        ooo_clk;
     logic [31:0] total;
 
-    assign clear = access && write && hit_ooo && addr[2:0] == 3'(i);
+    assign clear = (access && write && hit_ooo && addr[2:0] == 3'(i)) || clear_all;
 
     gba_clock_gate u_ooo_gate (
       .clk        (clk),
