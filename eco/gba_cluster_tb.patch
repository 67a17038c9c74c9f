--- tb/gba_cluster_tb.sv
+++ build/eco/tb/gba_cluster_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_SLICE_STATE = 12'h00C;
   localparam logic [11:0] ADDR_SCRATCH = 12'h010;
   localparam logic [11:0] ADDR_OOO_COUNT = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4742_0104;
+  localparam logic [31:0] ID_VALUE = 32'h4742_0204;
   localparam logic [31:0] CTRL_RESET = 32'h0000_00FF;
   localparam logic [31:0] IDLE_DELAY_RESET = 32'h0000_0010;
   localparam logic [31:0] CTRL_TRIAL = 32'h0000_00C3;
