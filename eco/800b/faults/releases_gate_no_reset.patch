# Deliberate test bug: the RELEASES counter's clock gate opens on a transfer only, so a core reset leaves the count.
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv
+++ b/rtl/tob_gate.sv
@@ -246,7 +246,7 @@
 
   tob_clock_gate u_releases_clock_gate (
     .clk     (clk),
-    .enable  (rst | release_transfer),
+    .enable  (release_transfer),
     .scan_en (scan_en),
     .gclk    (releases_clk)
   );
