# Deliberate test bug: a written number loads only into an empty output register, so a stream of transfers holds it off.
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -218,7 +218,7 @@
   logic seq_load;
 
   assign release_transfer = mc_release_valid & mc_release_ready;
-  assign seq_load = seq_pending & (~mc_release_valid | mc_release_ready);
+  assign seq_load = seq_pending & ~mc_release_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
