--- build/eco/rtl/gba_regs.sv
+++ build/eco/mutants/id_version_1/gba_regs.sv
@@ -21,7 +21,7 @@
   output logic [7:0]          idle_delay
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4742_0204;
+  localparam logic [31:0] ID_VALUE = 32'h4742_0104;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
