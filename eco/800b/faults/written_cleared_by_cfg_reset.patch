# Deliberate test bug: the written number takes the register port's cfg_clk reset, so a cfg reset clears a value that still waits.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -240,7 +240,9 @@
   assign seq_write = core_write & sel_sequence;
 
   always_ff @(posedge clk) begin
-    if (seq_write) begin
+    if (cfg_rst) begin
+      seq_written <= '0;
+    end else if (seq_write) begin
       seq_written <= cfg_wdata;
     end
   end
