diff -ru a/tb/tob_tb.sv b/tb/tob_tb.sv
--- a/tb/tob_tb.sv
+++ b/tb/tob_tb.sv
@@ -82,7 +82,7 @@
   localparam int INIT_LOW_CYCLES = 250;           // readies stay low this long after rst_n rises (sweep of 256)
   localparam int INIT_LIMIT_CYCLES = 600;
   localparam int REG_TIMEOUT = 400;               // cfg_clk cycles
-  localparam logic [31:0] ID_EXPECTED = {16'h534E, LEVELS == 16 ? 8'h02 : 8'h01, 8'h01};  // interface, Revisions
+  localparam logic [31:0] ID_EXPECTED = {16'h534E, LEVELS == 16 ? 8'h02 : 8'h01, 8'h02};  // interface, Revisions
   localparam logic [31:0] SCRATCH_RESET = 32'h0;
   localparam logic [31:0] BASE_PRICE = 32'd100000;
 
@@ -1230,6 +1230,15 @@
     check_reg(REG_EVENTS, model.accepted_events, {what, ", accepted events"});
     check_reg(REG_RELEASES, model.released_count, {what, ", releases"});
     check_reg(REG_LIVE, model.live_records(), {what, ", live records"});
+    if (model.sequence_writes.size() == 0)
+      check_status(1'b0, {what, ", no SEQUENCE write outstanding"});
+  endtask
+
+  task automatic check_status(bit waiting, string what);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data !== {30'h0, waiting, 1'b1})
+      fail($sformatf("%s: STATUS read %h, expected %h", what, data, {30'h0, waiting, 1'b1}));
   endtask
 
   task automatic check_bands(int instrument, string what);
diff -ru a/tb/tob_tests.svh b/tb/tob_tests.svh
--- a/tb/tob_tests.svh
+++ b/tb/tob_tests.svh
@@ -1037,6 +1037,8 @@
   sequence_write_twice(42, 32'h6000_0000, 32'h7000_0000);
   sequence_write_at_load(44);
   sequence_core_reset(43);
+  status_core_reset(45);
+  status_load(46);
 
   held_write_reset_sweep(REG_SCRATCH, "SCRATCH");
   held_write_reset_sweep(REG_SEQUENCE, "SEQUENCE");
@@ -1175,6 +1177,7 @@
 
   sequence_cfg_reset_waiting(40);
   sequence_cfg_reset();
+  status_cfg_reset(41);
 endtask
 
 task automatic test_reset_both();
@@ -1200,6 +1203,11 @@
   check_reg(REG_RELEASES, model.released_count, {what, ", releases"});
 endtask
 
+task automatic check_waiting(bit waiting, string what);
+  check_status(waiting, what);
+  check_sequence(what);
+endtask
+
 // Rests orders on one rising level and crosses it, from any last print of the instrument.
 task automatic cross_level(int instrument, int orders);
   open_instrument(instrument);
@@ -1281,9 +1289,14 @@
   hold_releases(instrument, 3);
   shown = mc_release_data;
   released = model.released_count;
+  check_waiting(1'b0, "release held ahead of a SEQUENCE write");
   reg_write(REG_SEQUENCE, value);
   check_sequence("written while a release waits");
-  check_reg(REG_STATUS, 32'h1, "STATUS while a written value waits");
+  check_status(1'b1, "STATUS while a written value waits");
+  for (int i = 0; i < 6; i++) begin
+    tick(rng.below(200));
+    check_waiting(1'b1, $sformatf("read %0d while a written value waits", i));
+  end
   if (mc_release_valid !== 1'b1 || mc_release_data !== shown || model.released_count != released)
     fail($sformatf("waiting release %h left or changed during a SEQUENCE write", shown));
   release_ready_pct = 100;
@@ -1295,8 +1308,10 @@
   hold_releases(instrument, 3);
   reg_write(REG_SEQUENCE, first);
   check_sequence("first of two writes");
+  check_status(1'b1, "first of two writes");
   reg_write(REG_SEQUENCE, second);
   check_sequence("second of two writes");
+  check_status(1'b1, "second of two writes");
   release_ready_pct = 100;
   wait_quiet();
   check_counters("after two SEQUENCE writes");
@@ -1347,8 +1362,10 @@
   // write in effect
   reg_write(REG_SEQUENCE, 32'h1234_5678);
   check_sequence("written ahead of a core reset");
+  check_status(1'b0, "written with the output register empty");
   pulse_core_reset(4);
   wait_run();
+  check_status(1'b0, "core reset after a write");
   check_reg(REG_SEQUENCE, 32'h0, "core reset after a write");
   check_reg(REG_RELEASES, 32'h0, "core reset after a write");
   check_counters("core reset after a write");
@@ -1359,9 +1376,11 @@
   hold_releases(instrument, 2);
   reg_write(REG_SEQUENCE, 32'h2345_6789);
   check_sequence("written while a release waits ahead of a core reset");
+  check_status(1'b1, "written while a release waits ahead of a core reset");
   pulse_core_reset(4);
   release_ready_pct = 100;
   wait_run();
+  check_status(1'b0, "core reset after a write not in effect");
   check_reg(REG_SEQUENCE, 32'h0, "core reset after a write not in effect");
   check_reg(REG_RELEASES, 32'h0, "core reset after a write not in effect");
   check_counters("core reset after a write not in effect");
@@ -1380,6 +1399,7 @@
     end
   join
   wait_run();
+  check_status(1'b0, "write held across a core reset");
   check_reg(REG_SEQUENCE, 32'h3456_789A, "write held across a core reset");
   check_reg(REG_RELEASES, 32'h0, "write held across a core reset");
   cross_level(instrument, 2);
@@ -1447,6 +1467,7 @@
     first = 32'h5800_0000 + (step << 16) + rng.below(1 << 16);
     second = 32'h5900_0000 + (step << 16) + rng.below(1 << 16);
     reg_write(REG_SEQUENCE, first);
+    check_status(1'b1, $sformatf("first write ahead of a transfer %0d cycles after the anchor", step));
     fork
       reg_write(REG_SEQUENCE, second);
       begin
@@ -1463,6 +1484,8 @@
     else
       fail($sformatf("release behind the load shows %h, written %h then %h, transfer %0d cycles after the anchor",
                      shown, first, second, step));
+    check_status(shown === first, $sformatf("release behind the load shows %h, transfer %0d cycles after the anchor",
+                                            shown, step));
     check_reg(REG_SEQUENCE, second, $sformatf("second write, transfer %0d cycles after the anchor", step));
     check_sequence($sformatf("second write, transfer %0d cycles after the anchor", step));
     release_ready_pct = 100;
@@ -1484,10 +1507,12 @@
   value = 32'h6800_0000 | rng.below(1 << 16);
   reg_write(REG_SEQUENCE, value);
   check_sequence("written behind a held release");
+  check_status(1'b1, "written behind a held release");
 
   lost_sequence_write(32'h6900_0000 | rng.below(1 << 16));
   check_reg(REG_SEQUENCE, value, "SEQUENCE write taken down by a cfg reset while another waits");
   check_sequence("SEQUENCE write taken down by a cfg reset while another waits");
+  check_status(1'b1, "SEQUENCE write taken down by a cfg reset while another waits");
 
   // reset after the acknowledge, request still up
   value = 32'h6A00_0000 | rng.below(1 << 16);
@@ -1503,6 +1528,7 @@
     fail("bench: cfg reset missed the SEQUENCE write");
   check_reg(REG_SEQUENCE, value, "cfg reset after the core served a SEQUENCE write behind a held release");
   check_sequence("cfg reset after the core served a SEQUENCE write behind a held release");
+  check_status(1'b1, "cfg reset after the core served a SEQUENCE write behind a held release");
   if (mc_release_valid !== 1'b1)
     fail("bench: the held release left during the cfg resets");
   release_ready_pct = 100;
@@ -1548,6 +1574,7 @@
     fail("bench: cfg reset missed the SEQUENCE write");
   check_reg(REG_SEQUENCE, value, "cfg reset after the core served a SEQUENCE write");
   check_sequence("cfg reset after the core served a SEQUENCE write");
+  check_status(1'b0, "cfg reset after the core served a SEQUENCE write, output register empty");
   kept = value;
 
   // Request raised and dropped by the reset between two cfg_clk edges, so the block never samples it.
@@ -1565,6 +1592,7 @@
   cfg_rst_n = 1'b1;
   check_reg(REG_SEQUENCE, kept, "SEQUENCE write taken down by a cfg reset");
   check_sequence("SEQUENCE write taken down by a cfg reset");
+  check_status(1'b0, "SEQUENCE write taken down by a cfg reset");
 
   // reset at every cfg_clk edge of the handshake: either outcome, and no other change
   for (int step = 0; step < 10; step++) begin
@@ -1588,7 +1616,187 @@
       fail($sformatf("SEQUENCE read %h after a cfg reset %0d cycles into a write of %h over %h", data, step,
                      value, kept));
     check_sequence($sformatf("cfg reset %0d cycles into a SEQUENCE write", step));
+    check_status(1'b0, $sformatf("cfg reset %0d cycles into a SEQUENCE write, output register empty", step));
+  end
+endtask
+
+// STATUS[1] OF REVISION 800C
+// A write behind a held release, its request held past the acknowledge while the core resets. The reset clears
+// the waiting value, and the core serves the write again once it is out of reset. The output register is
+// empty then, so the value takes effect at once and STATUS[1] reads 0.
+task automatic status_core_reset(int instrument);
+  logic [31:0] data;
+  logic [31:0] value;
+  bit done;
+  hold_releases(instrument, 2);
+  check_waiting(1'b0, "release held ahead of a write across a core reset");
+  value = 32'h4A00_0000 | rng.below(1 << 16);
+  fork
+    reg_access(1'b1, REG_SEQUENCE, value, data, done, 40);
+    begin
+      while (reg_ack !== 1'b1)
+        @(posedge cfg_clk);
+      pulse_core_reset(4);
+    end
+  join
+  if (!done)
+    fail("bench: SEQUENCE write held across a core reset not done");
+  release_ready_pct = 100;
+  wait_run();
+  check_status(1'b0, "write held across a core reset after its acknowledge");
+  check_reg(REG_SEQUENCE, value, "write held across a core reset after its acknowledge");
+  check_reg(REG_RELEASES, 32'h0, "write held across a core reset after its acknowledge");
+  cross_level(instrument, 2);
+  wait_quiet();
+  check_counters("releases after a write held across a core reset after its acknowledge");
+endtask
+
+// One held release and a written value waiting behind it. The release transfers once, at a cycle that
+// moves through a read's handshake a cycle a step, and the read is of STATUS, RELEASES or SEQUENCE.
+task automatic status_load_race(int instrument, logic [15:0] address, int step, output logic [31:0] data,
+                                output logic [31:0] value, output int unsigned prior);
+  longint anchor;
+  hold_releases(instrument, 1);
+  value = 32'h4C00_0000 + (step << 16) + rng.below(1 << 16);
+  reg_write(REG_SEQUENCE, value);
+  prior = model.released_count;
+  fork
+    reg_read(address, data);
+    begin
+      request_anchor(anchor);
+      transfer_at(anchor + step);
+    end
+  join
+  check_waiting(1'b0, $sformatf("after the load, transfer %0d cycles after the anchor", step));
+  release_ready_pct = 100;
+  wait_quiet();
+endtask
+
+// The load of a written value. STATUS[1] reads 1 in a read served in the load's cycle and 0 from the next,
+// as a RELEASES read served in that cycle still shows the count before the transfer. Reads of STATUS and
+// RELEASES with the transfer at the same offset from their anchors are served in the same cycle against it,
+// so each pair must agree. SEQUENCE reads the written value on both sides.
+task automatic status_load(int instrument);
+  logic [31:0] status;
+  logic [31:0] releases;
+  logic [31:0] sequence_value;
+  logic [31:0] value;
+  int unsigned prior;
+  int span;
+  int served_in_time;
+  int served_late;
+
+  // a write served, waiting, loaded
+  hold_releases(instrument, 1);
+  check_waiting(1'b0, "release held, no write");
+  value = 32'h4B00_0000 | rng.below(1 << 16);
+  reg_write(REG_SEQUENCE, value);
+  check_waiting(1'b1, "written behind a held release");
+  tick(300);
+  check_waiting(1'b1, "written behind a release held 300 cycles");
+  release_ready_pct = 100;
+  wait_quiet();
+  check_waiting(1'b0, "after the held release transferred");
+  check_reg(REG_SEQUENCE, value, "after the held release transferred");
+
+  // reads racing the load
+  request_span(span);
+  served_in_time = 0;
+  served_late = 0;
+  for (int step = 2; step <= span; step++) begin
+    status_load_race(instrument, REG_STATUS, step, status, value, prior);
+    if (status[31:2] !== 30'h0 || status[0] !== 1'b1)
+      fail($sformatf("STATUS read %h racing a load, transfer %0d cycles after the anchor", status, step));
+    status_load_race(instrument, REG_SEQUENCE, step, sequence_value, value, prior);
+    if (sequence_value !== value)
+      fail($sformatf("SEQUENCE read %h racing the load of %h, transfer %0d cycles after the anchor", sequence_value,
+                     value, step));
+    status_load_race(instrument, REG_RELEASES, step, releases, value, prior);
+    if (releases != prior && releases != prior + 1)
+      fail($sformatf("RELEASES read %0d racing a transfer, %0d before it, transfer %0d cycles after the anchor",
+                     releases, prior, step));
+    if (status[1] !== (releases == prior))
+      fail($sformatf("STATUS[1] read %b and RELEASES %0d, %0d before the transfer, transfer %0d cycles after the anchor",
+                     status[1], releases, prior, step));
+    if (status[1])
+      served_in_time++;
+    else
+      served_late++;
+  end
+  if (served_in_time == 0 || served_late == 0)
+    fail($sformatf("bench: the transfer did not cross the read's serve cycle (%0d reads up to the load, %0d after)",
+                   served_in_time, served_late));
+  check_counters("after reads racing a load");
+endtask
+
+// A held release while cfg_clk resets come, alone or cutting SEQUENCE writes. The resets leave STATUS[1] as
+// it was, a write that the core has sampled sets it, and one taken down before it is sampled leaves it.
+task automatic status_cfg_reset(int instrument);
+  logic [31:0] data;
+  logic [31:0] value;
+  logic [31:0] kept;
+  bit done;
+
+  hold_releases(instrument, 2);
+  check_waiting(1'b0, "release held ahead of cfg resets");
+  pulse_cfg_reset(4);
+  check_waiting(1'b0, "cfg reset with nothing written");
+  lost_sequence_write(32'h4D00_0000 | rng.below(1 << 16));
+  check_waiting(1'b0, "SEQUENCE write taken down by a cfg reset, nothing waiting");
+
+  // reset after the acknowledge, request still up
+  value = 32'h4E00_0000 | rng.below(1 << 16);
+  fork
+    reg_access(1'b1, REG_SEQUENCE, value, data, done, 6);
+    begin
+      while (reg_ack !== 1'b1)
+        @(posedge cfg_clk);
+      pulse_cfg_reset(4);
+    end
+  join
+  if (done)
+    fail("bench: cfg reset missed the SEQUENCE write");
+  check_waiting(1'b1, "cfg reset after the core served a SEQUENCE write");
+  check_reg(REG_SEQUENCE, value, "cfg reset after the core served a SEQUENCE write");
+  pulse_cfg_reset(4);
+  check_waiting(1'b1, "cfg reset while a written value waits");
+  lost_sequence_write(32'h4F00_0000 | rng.below(1 << 16));
+  check_waiting(1'b1, "SEQUENCE write taken down by a cfg reset while another waits");
+  check_reg(REG_SEQUENCE, value, "SEQUENCE write taken down by a cfg reset while another waits");
+  if (mc_release_valid !== 1'b1)
+    fail("bench: the held release left during the cfg resets");
+  release_ready_pct = 100;
+  wait_quiet();
+  check_counters("after cfg resets with a held release");
+
+  // reset at every cfg_clk edge of the handshake, each behind a held release
+  for (int step = 0; step < 10; step++) begin
+    hold_releases(instrument, 1);
+    kept = model.sequence_register();
+    value = 32'h5000_0000 + (step << 16) + rng.below(1 << 16);
+    fork
+      reg_access(1'b1, REG_SEQUENCE, value, data, done);
+      begin
+        while (!req_raised)
+          @(posedge cfg_clk);
+        repeat (step) @(posedge cfg_clk);
+        pulse_cfg_reset(4);
+      end
+    join
+    reg_read(REG_SEQUENCE, data);
+    if (data === value)
+      model.sequence_served();
+    else if (data === kept)
+      model.sequence_lost();
+    else
+      fail($sformatf("SEQUENCE read %h after a cfg reset %0d cycles into a write of %h over %h", data, step,
+                     value, kept));
+    check_waiting(data === value, $sformatf("cfg reset %0d cycles into a SEQUENCE write behind a held release",
+                                            step));
+    release_ready_pct = 100;
+    wait_quiet();
   end
+  check_counters("after cfg resets into SEQUENCE writes behind held releases");
 endtask
 
 // SUSTAINED WORKLOAD
diff -ru a/tb/tob_tests_regreset.svh b/tb/tob_tests_regreset.svh
--- a/tb/tob_tests_regreset.svh
+++ b/tb/tob_tests_regreset.svh
@@ -71,6 +71,9 @@
     if (!done)
       fail($sformatf("held %s write not done across a core reset %0d cycles after the request", name, 2 * step));
     wait_run();
+    if (address == REG_SEQUENCE)
+      check_status(1'b0, $sformatf("core reset %0d cycles into a SEQUENCE write, ahead of the SEQUENCE read",
+                                   2 * step));
     reg_read(address, data);
 
     if (request_fall >= reset_rise + guard) begin
@@ -108,6 +111,7 @@
 // reads it, and the first release after the reset must carry that value.
 task automatic sequence_after_reset(int instrument, logic [31:0] value, logic [31:0] data, int delay);
   logic [31:0] shown;
+  check_status(1'b0, $sformatf("core reset %0d cycles into a SEQUENCE write, SEQUENCE read %h", delay, data));
   if (data === value) begin
     if (model.sequence_writes.size() == 0)
       model.sequence_write(value);
@@ -122,5 +126,5 @@
     fail($sformatf("first release numbered %h, SEQUENCE read %h, core reset %0d cycles into a SEQUENCE write of %h",
                    shown, data, delay, value));
   wait_quiet();
-  check_sequence($sformatf("release after a core reset %0d cycles into a SEQUENCE write", delay));
+  check_waiting(1'b0, $sformatf("release after a core reset %0d cycles into a SEQUENCE write", delay));
 endtask
