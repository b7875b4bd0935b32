# Deliberate test bug: a SEQUENCE write while an earlier one is pending is dropped.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -240,7 +240,7 @@
   assign seq_write = core_write & sel_sequence;
 
   always_ff @(posedge clk) begin
-    if (seq_write) begin
+    if (seq_write & ~seq_pending) begin
       seq_written <= cfg_wdata;
     end
   end
