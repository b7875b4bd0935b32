# Deliberate test bug: the incrementer stops at bit 30, so numbering goes from 0xFFFFFFFF to 0x80000000.
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -236,7 +236,7 @@
     end else if (seq_load) begin
       seq_next <= seq_written;
     end else if (release_transfer) begin
-      seq_next <= seq_next + 1'b1;
+      seq_next <= {seq_next[SEQ_W-1], seq_next[SEQ_W-2:0] + 1'b1};
     end
   end
 
