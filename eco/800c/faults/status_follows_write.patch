# Deliberate test bug: STATUS[1] shows the SEQUENCE write strobe instead of the pending flag.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -162,7 +162,7 @@
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
-      REG_STATUS:   read_value = {30'd0, seq_pending, init_done};
+      REG_STATUS:   read_value = {30'd0, seq_write, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
