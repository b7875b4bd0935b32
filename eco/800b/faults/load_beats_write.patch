# Deliberate test bug: the load clears the pending flag ahead of a write served in the same cycle, so that write loads only into the written register and never reaches a release.
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -223,10 +223,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       seq_pending <= 1'b0;
-    end else if (seq_write) begin
-      seq_pending <= 1'b1;
     end else if (seq_load) begin
       seq_pending <= 1'b0;
+    end else if (seq_write) begin
+      seq_pending <= 1'b1;
     end
   end
 
