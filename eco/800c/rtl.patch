diff -ru a/rtl/tob_pkg.sv b/rtl/tob_pkg.sv
--- a/rtl/tob_pkg.sv	2026-12-24 15:17:12.751878203 +0000
+++ b/rtl/tob_pkg.sv	2026-12-24 15:17:12.759429578 +0000
@@ -164,7 +164,7 @@
   localparam logic [15:0] REG_STATE_BASE = 16'h1000;   // 0x1000 to 0x17FC: {instrument, word, half}
   localparam logic [7:0] PRODUCT = LEVELS == 16 ? 8'h02 : 8'h01;   // ID[15:8]
   localparam logic [23:0] ID_BASE = {16'h534E, PRODUCT};
-  localparam logic [7:0] REVISION = 8'h01;            // ID[7:0], one tie cell a bit
+  localparam logic [7:0] REVISION = 8'h02;            // ID[7:0], one tie cell a bit
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};
 
 endpackage
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv	2026-12-24 15:17:12.751096881 +0000
+++ b/rtl/tob_regport.sv	2026-12-24 15:17:12.762483594 +0000
@@ -162,7 +162,7 @@
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
-      REG_STATUS:   read_value = {31'd0, init_done};
+      REG_STATUS:   read_value = {30'd0, seq_pending, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
