# Deliberate test bug: a written value not yet in effect survives a core reset and loads after it.
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -218,12 +218,10 @@
   logic seq_load;
 
   assign release_transfer = mc_release_valid & mc_release_ready;
-  assign seq_load = seq_pending & (~mc_release_valid | mc_release_ready);
+  assign seq_load = seq_pending & ~rst & (~mc_release_valid | mc_release_ready);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      seq_pending <= 1'b0;
-    end else if (seq_write) begin
+    if (seq_write) begin
       seq_pending <= 1'b1;
     end else if (seq_load) begin
       seq_pending <= 1'b0;
