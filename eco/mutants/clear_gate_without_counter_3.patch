--- build/eco/rtl/gba_regs.sv
+++ build/eco/mutants/clear_gate_without_counter_3/gba_regs.sv
@@ -106,7 +106,7 @@
 
     gba_clock_gate u_ooo_gate (
       .clk        (clk),
-      .enable     (clear || ooo_tap[i] != '0 || !rst_n),
+      .enable     ((clear && !(i == 3 && clear_all)) || ooo_tap[i] != '0 || !rst_n),
       .test_enable(scan_en),
       .gated_clk  (ooo_clk)
     );
