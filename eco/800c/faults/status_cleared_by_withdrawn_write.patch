# Deliberate test bug: a SEQUENCE write whose request falls before reg_ack clears STATUS[1], although the core has served it and its value waits.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -43,6 +43,7 @@
   logic        cfg_idle;
   logic        cfg_start;
   logic        cfg_ack_rise;
+  logic        cfg_withdrawn;                    // a SEQUENCE write's request fell before reg_ack
 
   // A new request starts only when the core has dropped its acknowledge, so an
   // acknowledge left over from before a cfg reset is never taken for a new one.
@@ -60,6 +61,14 @@
     end
   end
 
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_start) begin
+      cfg_withdrawn <= 1'b0;
+    end else if (cfg_request & ~reg_req & ~reg_ack & cfg_we & (cfg_addr == REG_SEQUENCE)) begin
+      cfg_withdrawn <= 1'b1;
+    end
+  end
+
   // Operands are frozen until the next transfer starts, because a core reset
   // can make the core repeat an access after the requester has moved on.
   always_ff @(posedge cfg_clk) begin
@@ -153,6 +162,15 @@
   logic        sel_scratch;
   logic        sel_sequence;
   logic [31:0] read_value;
+  logic        seq_withdrawn;
+
+  always_ff @(posedge clk) begin
+    if (rst | seq_write) begin
+      seq_withdrawn <= 1'b0;
+    end else if (cfg_withdrawn) begin
+      seq_withdrawn <= 1'b1;
+    end
+  end
 
   assign sel_state = (core_addr[15:11] == REG_STATE_BASE[15:11]) & (core_addr[1:0] == 2'b00);
   assign sel_scratch = (core_addr == REG_SCRATCH);
@@ -162,7 +180,7 @@
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
-      REG_STATUS:   read_value = {30'd0, seq_pending, init_done};
+      REG_STATUS:   read_value = {30'd0, seq_pending & ~seq_withdrawn, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
