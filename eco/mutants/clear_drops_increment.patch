--- build/eco/rtl/gba_regs.sv
+++ build/eco/mutants/clear_drops_increment/gba_regs.sv
@@ -115,6 +115,8 @@
     always_ff @(posedge ooo_clk) begin
       if (!rst_n) begin
         total <= '0;
+      end else if (clear_all) begin
+        total <= '0;
       end else if (clear) begin
         total <= 32'(ooo_tap[i]);
       end else begin
