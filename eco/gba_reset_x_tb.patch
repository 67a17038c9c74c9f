--- tb/gba_reset_x_tb.sv
+++ build/eco/tb/gba_reset_x_tb.sv
@@ -317,7 +317,7 @@
 
     // the slices fall asleep, then every register is read
     repeat (100) @(negedge clk);
-    apb_check(ADDR_ID, 32'h4742_0104);
+    apb_check(ADDR_ID, 32'h4742_0204);
     apb_check(ADDR_CTRL, 32'h0000_00FF);
     apb_check(ADDR_IDLE_DELAY, 32'h0000_0010);
     apb_check(ADDR_SLICE_STATE, 32'h0000_AAAA);
