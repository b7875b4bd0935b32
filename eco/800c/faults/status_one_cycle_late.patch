# Deliberate test bug: STATUS[1] is read from a register that follows the pending flag, so it falls one cycle after the load.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -153,6 +153,11 @@
   logic        sel_scratch;
   logic        sel_sequence;
   logic [31:0] read_value;
+  logic        seq_waiting;
+
+  always_ff @(posedge clk) begin
+    seq_waiting <= seq_pending;
+  end
 
   assign sel_state = (core_addr[15:11] == REG_STATE_BASE[15:11]) & (core_addr[1:0] == 2'b00);
   assign sel_scratch = (core_addr == REG_SCRATCH);
@@ -162,7 +167,7 @@
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
-      REG_STATUS:   read_value = {30'd0, seq_pending, init_done};
+      REG_STATUS:   read_value = {30'd0, seq_waiting, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
