# Deliberate test bug: a SEQUENCE write served during the init sweep is acked and dropped, so one held across a core reset is lost.
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv
+++ b/rtl/tob_regport.sv
@@ -237,7 +237,7 @@
 
   // The written number is held here in clk's domain until the gate loads it, so only this register
   // samples the cfg_clk operands.
-  assign seq_write = core_write & sel_sequence;
+  assign seq_write = core_write & sel_sequence & init_done;
 
   always_ff @(posedge clk) begin
     if (seq_write) begin
