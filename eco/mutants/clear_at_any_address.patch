--- build/eco/rtl/gba_regs.sv
+++ build/eco/mutants/clear_at_any_address/gba_regs.sv
@@ -85,7 +85,7 @@
 
   // CTRL bit 8 clears every out-of-order count at the edge of the access; it
   // holds no state and reads 0
-  assign clear_all = access && write && hit_ctrl && strb[1] && wdata[8];
+  assign clear_all = access && write && strb[1] && wdata[8];
 
   // out-of-order counters
   // The slice counts are registered at the taps first, because the adders sit
