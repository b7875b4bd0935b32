# Deliberate test bug: REVISION is left at 800b's 0x01.
diff -ru a/rtl/tob_pkg.sv b/rtl/tob_pkg.sv
--- a/rtl/tob_pkg.sv
+++ b/rtl/tob_pkg.sv
@@ -164,7 +164,7 @@
   localparam logic [15:0] REG_STATE_BASE = 16'h1000;   // 0x1000 to 0x17FC: {instrument, word, half}
   localparam logic [7:0] PRODUCT = LEVELS == 16 ? 8'h02 : 8'h01;   // ID[15:8]
   localparam logic [23:0] ID_BASE = {16'h534E, PRODUCT};
-  localparam logic [7:0] REVISION = 8'h02;            // ID[7:0], one tie cell a bit
+  localparam logic [7:0] REVISION = 8'h01;            // ID[7:0], one tie cell a bit
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};
 
 endpackage
