# Deliberate test bug: STATUS[1] reads a flag of its own that the write sets and the load clears but the core reset leaves, so a value cleared by the reset still reads as waiting. The flag starts at 0 by an initial value, as no reset clears it.
diff -ru a/rtl/snipefly_tob.sv b/rtl/snipefly_tob.sv
--- a/rtl/snipefly_tob.sv
+++ b/rtl/snipefly_tob.sv
@@ -159,6 +159,7 @@
   logic                 seq_write;
   logic [SEQ_W-1:0]     seq_written;
   logic                 seq_pending;
+  logic                 seq_shown;
 
   assign init_done = ladder_init_done & state_init_done;
 
@@ -399,7 +400,8 @@
     .release_count        (release_count),
     .seq_write            (seq_write),
     .seq_written          (seq_written),
-    .seq_pending          (seq_pending)
+    .seq_pending          (seq_pending),
+    .seq_shown            (seq_shown)
   );
 
   tob_state_port u_state (
@@ -437,6 +439,7 @@
     .seq_write            (seq_write),
     .seq_written          (seq_written),
     .seq_pending          (seq_pending),
+    .seq_shown            (seq_shown),
     .reg_st_req           (reg_st_req),
     .reg_st_addr          (reg_st_addr),
     .reg_st_ack           (reg_st_ack),
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -34,7 +34,8 @@
   // SEQUENCE WRITE
   input  logic                   seq_write,       // the register port's write, one cycle
   input  logic [SEQ_W-1:0]       seq_written,     // its value, from the cycle after
-  output logic                   seq_pending
+  output logic                   seq_pending,
+  output logic                   seq_shown
 );
 
   localparam int OUT_DEPTH = 4;
@@ -230,6 +231,17 @@
     end
   end
 
+  // STATUS[1]
+  initial seq_shown = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (seq_write) begin
+      seq_shown <= 1'b1;
+    end else if (seq_load) begin
+      seq_shown <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       seq_next <= '0;
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -26,6 +26,7 @@
   output logic                  seq_write,
   output logic [SEQ_W-1:0]      seq_written,
   input  logic                  seq_pending,
+  input  logic                  seq_shown,
 
   // STATE WORDS, CLK
   output logic                  reg_st_req,
@@ -162,7 +163,7 @@
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
-      REG_STATUS:   read_value = {30'd0, seq_pending, init_done};
+      REG_STATUS:   read_value = {30'd0, seq_shown, init_done};
       REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
