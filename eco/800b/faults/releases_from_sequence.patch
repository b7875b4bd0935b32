# Deliberate test bug: RELEASES reads the sequence counter again.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -165,7 +165,7 @@
       REG_STATUS:   read_value = {31'd0, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
-      REG_RELEASES: read_value = release_count;
+      REG_RELEASES: read_value = seq_next;
       REG_LIVE:     read_value = {{(31 - IDX_W){1'b0}}, live_count};
       REG_SCRATCH:  read_value = scratch;
       default:      read_value = 32'd0;
