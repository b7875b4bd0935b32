diff -ru a/tb/tob_ref_pkg.sv b/tb/tob_ref_pkg.sv
--- a/tb/tob_ref_pkg.sv
+++ b/tb/tob_ref_pkg.sv
@@ -105,7 +105,13 @@
 
   class tob_release_expect;
     tob_order    order;
-    logic [31:0] sequence_number;
+  endclass
+
+  // SEQUENCE WRITES
+  class tob_sequence_write;
+    logic [31:0] value;
+    longint      first_cycle;                    // earliest cycle the core can serve it in
+    longint      last_cycle = -1;                // latest, known once reg_ack is seen
   endclass
 
   // REFERENCE MODEL
@@ -117,7 +123,10 @@
     tob_order          by_index[int];
     tob_order          flight[$];
     int                held_firm;
-    logic [31:0]       next_sequence;
+    logic [31:0]       next_sequence;             // running number of the next release
+    tob_sequence_write sequence_writes[$];        // not yet carried by a release
+    longint            release_entry = 0;         // cycle the release under check was first shown in
+    int unsigned       sequence_loads;            // writes that a release has carried
     longint            out_pos;
     longint            obs_pos;
     int                serial = 0;
@@ -143,6 +152,8 @@
       flight.delete();
       held_firm = 0;
       next_sequence = 0;
+      sequence_writes.delete();
+      sequence_loads = 0;
       out_pos = 0;
       obs_pos = 0;
       accepted_events = 0;
@@ -241,8 +252,6 @@
         tob_release_expect expect_release;
         expect_release = new();
         expect_release.order = order;
-        expect_release.sequence_number = next_sequence;
-        next_sequence++;
         releases.push_back(expect_release);
       end
     endfunction
@@ -614,10 +623,8 @@
       order.released = 1;
       released_count++;
       observe_output();
-      if (data[MC_SEQ_HI:MC_SEQ_LO] != expect_release.sequence_number) begin
-        fail($sformatf("%s: sequence number, expected %0d", where, expect_release.sequence_number));
+      if (!take_sequence(data[MC_SEQ_HI:MC_SEQ_LO], where))
         return expect_release;
-      end
       if (data[MC_ID_HI:MC_ID_LO] != order.client_id) begin
         int later[$];
         later = releases.find_first_index(x) with (x.order.client_id == data[MC_ID_HI:MC_ID_LO]);
@@ -639,6 +646,74 @@
       return expect_release;
     endfunction
 
+    // SEQUENCE NUMBERS
+    function void sequence_write(logic [31:0] value);
+      tob_sequence_write written;
+      written = new();
+      written.value = value;
+      written.first_cycle = cycle;
+      sequence_writes.push_back(written);
+    endfunction
+
+    function void sequence_served();
+      if (sequence_writes.size() > 0 && sequence_writes[$].last_cycle < 0)
+        sequence_writes[$].last_cycle = cycle;
+    endfunction
+
+    function void sequence_lost();
+      if (sequence_writes.size() > 0 && sequence_writes[$].last_cycle < 0)
+        void'(sequence_writes.pop_back());
+    endfunction
+
+    function logic [31:0] sequence_register();
+      return sequence_writes.size() > 0 ? sequence_writes[$].value : next_sequence;
+    endfunction
+
+    // A release carries the last write served two or more cycles before it was first shown, else the running
+    // number. The serving cycle is only known to lie in the write's window, so a release shown inside the
+    // window may carry either, and the numbers seen choose between them.
+    function bit take_sequence(logic [31:0] seen, string where);
+      int surely;
+      int latest;
+      int chosen;
+      int fits;
+      logic [31:0] candidates[$];
+      surely = -1;
+      latest = -1;
+      foreach (sequence_writes[i]) begin
+        if (sequence_writes[i].first_cycle + 2 <= release_entry)
+          latest = i;
+        if (sequence_writes[i].last_cycle >= 0 && sequence_writes[i].last_cycle + 2 <= release_entry)
+          surely = i;
+      end
+      fits = 0;
+      chosen = -1;
+      for (int i = surely; i <= latest; i++) begin
+        candidates.push_back(i < 0 ? next_sequence : sequence_writes[i].value);
+        if (candidates[$] == seen) begin
+          fits++;
+          chosen = i;
+        end
+      end
+      if (fits == 0) begin
+        if (candidates.size() == 1)
+          fail($sformatf("%s: sequence number, expected %0d", where, candidates[0]));
+        else
+          fail($sformatf("%s: sequence number, expected one of %p", where, candidates));
+        return 0;
+      end
+      if (fits > 1) begin
+        fail($sformatf("bench: %s: sequence number %0d may be the running number or a write", where, seen));
+        return 0;
+      end
+      for (int i = 0; i <= chosen; i++)
+        void'(sequence_writes.pop_front());
+      if (chosen >= 0)
+        sequence_loads++;
+      next_sequence = seen + 1;
+      return 1;
+    endfunction
+
     function bit idle();
       return acks.size() == 0 && rejects.size() == 0 && releases.size() == 0;
     endfunction
diff -ru a/tb/tob_tb.sv b/tb/tob_tb.sv
--- a/tb/tob_tb.sv
+++ b/tb/tob_tb.sv
@@ -82,7 +82,7 @@
   localparam int INIT_LOW_CYCLES = 250;           // readies stay low this long after rst_n rises (sweep of 256)
   localparam int INIT_LIMIT_CYCLES = 600;
   localparam int REG_TIMEOUT = 400;               // cfg_clk cycles
-  localparam logic [31:0] ID_EXPECTED = {16'h534E, LEVELS == 16 ? 8'h02 : 8'h01, 8'h00};  // interface, Revisions
+  localparam logic [31:0] ID_EXPECTED = {16'h534E, LEVELS == 16 ? 8'h02 : 8'h01, 8'h01};  // interface, Revisions
   localparam logic [31:0] SCRATCH_RESET = 32'h0;
   localparam logic [31:0] BASE_PRICE = 32'd100000;
 
@@ -184,6 +184,8 @@
   realtime      scratch_write_fell;                // when the last SCRATCH write's request fell
   logic [31:0]  scratch_write_last;
   logic [31:0]  scratch_write_value;
+  bit           sequence_write_open;
+  logic [31:0]  sequence_write_value;
   bit           req_raised;
 
   // FAILURE AND END
@@ -308,6 +310,8 @@
     latency_max = 0;
     scratch_write_open = 0;
     scratch_write_value = 0;
+    sequence_write_open = 0;
+    sequence_write_value = 0;
     req_raised = 0;
     finished = 0;
     core_phase = PHASE_INIT;
@@ -399,6 +403,8 @@
     if (release_waiting && (mc_release_valid !== 1'b1 || mc_release_data !== release_waiting_data))
       fail($sformatf("mc_release_valid dropped or its data changed before the transfer (was %h)",
                      release_waiting_data));
+    if (mc_release_valid === 1'b1 && !release_waiting)
+      model.release_entry = cycle;
     ack_waiting = gw_ack_valid === 1'b1 && !ack_take;
     ack_waiting_data = gw_ack_data;
     release_waiting = mc_release_valid === 1'b1 && !release_take;
@@ -477,8 +483,11 @@
     endcase
   endfunction
 
+  // A SEQUENCE write whose request is still up is served again after the reset.
   function automatic void restart_model();
     model.reset();
+    if (sequence_write_open)
+      model.sequence_write(sequence_write_value);
     tag_order.delete();
     cancel_pool.delete();
     latency_wait = 0;
@@ -1111,6 +1120,11 @@
       scratch_write_open = 1;
       scratch_write_value = wdata;
     end
+    if (write && address == REG_SEQUENCE) begin
+      sequence_write_open = 1;
+      sequence_write_value = wdata;
+      model.sequence_write(wdata);
+    end
     guard = 0;
     do begin
       @(posedge cfg_clk);
@@ -1118,6 +1132,7 @@
         reg_req <= 1'b0;
         req_raised = 0;
         scratch_write_open = 0;
+        sequence_write_open = 0;
         return;
       end
       guard++;
@@ -1125,6 +1140,8 @@
         fail($sformatf("no reg_ack for the access to %h", address));
     end while (reg_ack !== 1'b1);
     rdata = reg_rdata;
+    if (sequence_write_open)
+      model.sequence_served();
 
     // a requester may keep its request up after the acknowledge, which must then stay up
     for (int i = 0; i < hold; i++) begin
@@ -1132,6 +1149,7 @@
       if (cfg_rst_n !== 1'b1) begin
         reg_req <= 1'b0;
         req_raised = 0;
+        sequence_write_open = 0;
         return;
       end
       if (reg_ack !== 1'b1 || reg_rdata !== rdata)
@@ -1144,6 +1162,7 @@
     reg_addr <= 16'(rng.next());
     reg_wdata <= rng.next();
     req_raised = 0;
+    sequence_write_open = 0;
     if (write && address == REG_SCRATCH && scratch_write_open) begin
       scratch_allowed.push_back(wdata);
       scratch_write_open = 0;
@@ -1207,7 +1226,7 @@
   endfunction
 
   task automatic check_counters(string what);
-    check_reg(REG_SEQUENCE, model.next_sequence, {what, ", next sequence number"});
+    check_reg(REG_SEQUENCE, model.sequence_register(), {what, ", next sequence number"});
     check_reg(REG_EVENTS, model.accepted_events, {what, ", accepted events"});
     check_reg(REG_RELEASES, model.released_count, {what, ", releases"});
     check_reg(REG_LIVE, model.live_records(), {what, ", live records"});
diff -ru a/tb/tob_tests.svh b/tb/tob_tests.svh
--- a/tb/tob_tests.svh
+++ b/tb/tob_tests.svh
@@ -933,7 +933,7 @@
   reg_write(REG_EVENTS, 32'h55);
   reg_write(REG_RELEASES, 32'h55);
   reg_write(REG_LIVE, 32'h55);
-  check_counters("after writes to read-only registers");
+  check_counters("after writes to SEQUENCE and read-only registers");
   check_reg(REG_SCRATCH, value, "scratch after other writes");
   foreach (unmapped[i]) begin
     reg_write(unmapped[i], 32'hDEAD_BEEF);
@@ -1032,7 +1032,14 @@
   wait_quiet();
   check_counters("after traffic");
 
+  sequence_write_in_burst(40, 32'h4000_0000);
+  sequence_write_waiting(41, 32'h5000_0000);
+  sequence_write_twice(42, 32'h6000_0000, 32'h7000_0000);
+  sequence_write_at_load(44);
+  sequence_core_reset(43);
+
   held_write_reset_sweep(REG_SCRATCH, "SCRATCH");
+  held_write_reset_sweep(REG_SEQUENCE, "SEQUENCE");
 endtask
 
 // RESETS
@@ -1132,6 +1139,10 @@
   gen_enable = 1;
   tick(1000);
   gen_enable = 0;
+  wait_quiet();
+
+  sequence_wrap(40);
+  sequence_writes_in_traffic(16);
 endtask
 
 task automatic test_reset_cfg();
@@ -1161,6 +1172,9 @@
   gen_enable = 0;
   wait_quiet();
   check_counters("after cfg resets");
+
+  sequence_cfg_reset_waiting(40);
+  sequence_cfg_reset();
 endtask
 
 task automatic test_reset_both();
@@ -1180,6 +1194,403 @@
   gen_enable = 0;
 endtask
 
+// SEQUENCE WRITES
+task automatic check_sequence(string what);
+  check_reg(REG_SEQUENCE, model.sequence_register(), {what, ", next sequence number"});
+  check_reg(REG_RELEASES, model.released_count, {what, ", releases"});
+endtask
+
+// Rests orders on one rising level and crosses it, from any last print of the instrument.
+task automatic cross_level(int instrument, int orders);
+  open_instrument(instrument);
+  for (int i = 0; i < orders; i++)
+    void'(send_mit(instrument, 0, BASE_PRICE + 10));
+  wait_quiet();
+  send_print(instrument, BASE_PRICE + 20);
+endtask
+
+task automatic wait_release_shown(int limit);
+  int guard;
+  guard = 0;
+  while (mc_release_valid !== 1'b1) begin
+    tick();
+    guard++;
+    if (guard > limit)
+      fail($sformatf("bench: no release shown within %0d cycles", limit));
+  end
+endtask
+
+task automatic hold_releases(int instrument, int orders);
+  int guard;
+  release_ready_pct = 0;
+  cross_level(instrument, orders);
+  guard = 0;
+  while (mc_release_valid !== 1'b1) begin
+    tick();
+    guard++;
+    if (guard > 200)
+      fail("no release shown while mc_release_ready is held low");
+  end
+  tick(8);
+endtask
+
+// Every cycle of the write's handshake carries a transfer, so the cycle that serves the write does too.
+task automatic sequence_write_in_burst(int instrument, logic [31:0] value);
+  longint prior;
+  int gaps;
+  bit written;
+  int guard;
+  open_instrument(instrument);
+  for (int i = 0; i < 240; i++)
+    void'(send_entry(instrument, 0, i % 2, 0, 100 + i, 0, BASE_PRICE + 10 * (1 + i % 8)));
+  wait_quiet();
+  prior = model.released_count;
+  send_print(instrument, BASE_PRICE + 100);
+  guard = 0;
+  while (model.released_count < prior + 8) begin
+    tick();
+    guard++;
+    if (guard > 200)
+      fail("release burst did not start");
+  end
+  gaps = 0;
+  written = 0;
+  fork
+    begin
+      reg_write(REG_SEQUENCE, value);
+      written = 1;
+    end
+    while (!written) begin
+      longint count;
+      count = model.released_count;
+      tick();
+      if (model.released_count != count + 1)
+        gaps++;
+    end
+  join
+  if (gaps > 0)
+    fail($sformatf("bench: %0d cycles without a transfer during the SEQUENCE write", gaps));
+  wait_quiet();
+  expect_count(prior, 240, "burst with a SEQUENCE write");
+  check_counters("after a SEQUENCE write during a burst");
+endtask
+
+task automatic sequence_write_waiting(int instrument, logic [31:0] value);
+  logic [159:0] shown;
+  longint released;
+  hold_releases(instrument, 3);
+  shown = mc_release_data;
+  released = model.released_count;
+  reg_write(REG_SEQUENCE, value);
+  check_sequence("written while a release waits");
+  check_reg(REG_STATUS, 32'h1, "STATUS while a written value waits");
+  if (mc_release_valid !== 1'b1 || mc_release_data !== shown || model.released_count != released)
+    fail($sformatf("waiting release %h left or changed during a SEQUENCE write", shown));
+  release_ready_pct = 100;
+  wait_quiet();
+  check_counters("after a SEQUENCE write while a release waited");
+endtask
+
+task automatic sequence_write_twice(int instrument, logic [31:0] first, logic [31:0] second);
+  hold_releases(instrument, 3);
+  reg_write(REG_SEQUENCE, first);
+  check_sequence("first of two writes");
+  reg_write(REG_SEQUENCE, second);
+  check_sequence("second of two writes");
+  release_ready_pct = 100;
+  wait_quiet();
+  check_counters("after two SEQUENCE writes");
+endtask
+
+task automatic sequence_wrap(int instrument);
+  reg_write(REG_SEQUENCE, 32'hFFFF_FFFF);
+  check_sequence("written all ones");
+  cross_level(instrument, 3);
+  wait_quiet();
+  check_reg(REG_SEQUENCE, 32'h2, "three releases after all ones");
+  check_counters("after the wrap");
+endtask
+
+task automatic sequence_writes_in_traffic(int writes);
+  int unsigned loads;
+  traffic_defaults(0, 16);
+  gen_touched_pct = 50;
+  release_ready_pct = 20;
+  loads = model.sequence_loads;
+  gen_enable = 1;
+  for (int i = 0; i < writes; i++) begin
+    tick(150 + rng.below(150));
+
+    // every other write is served while a release waits with ready low, whatever the seed
+    if (i % 2 == 1) begin
+      release_ready_pct = 0;
+      wait_release_shown(2000);
+    end
+    reg_write(REG_SEQUENCE, 32'h8000_0000 + (i << 24) + rng.below(1 << 16));
+    if (i % 2 == 1 && mc_release_valid !== 1'b1)
+      fail("bench: the release held for a SEQUENCE write in traffic left");
+    release_ready_pct = 20;
+  end
+  tick(200);
+  gen_enable = 0;
+  release_ready_pct = 100;
+  wait_quiet();
+  if (model.sequence_loads - loads < writes)
+    fail($sformatf("bench: %0d of %0d SEQUENCE writes reached a release", model.sequence_loads - loads, writes));
+  check_counters("after SEQUENCE writes during traffic");
+endtask
+
+task automatic sequence_core_reset(int instrument);
+  if (model.released_count == 0)
+    fail("bench: no release ahead of the core resets");
+
+  // write in effect
+  reg_write(REG_SEQUENCE, 32'h1234_5678);
+  check_sequence("written ahead of a core reset");
+  pulse_core_reset(4);
+  wait_run();
+  check_reg(REG_SEQUENCE, 32'h0, "core reset after a write");
+  check_reg(REG_RELEASES, 32'h0, "core reset after a write");
+  check_counters("core reset after a write");
+
+  // write not yet in effect
+  cross_level(instrument, 2);
+  wait_quiet();
+  hold_releases(instrument, 2);
+  reg_write(REG_SEQUENCE, 32'h2345_6789);
+  check_sequence("written while a release waits ahead of a core reset");
+  pulse_core_reset(4);
+  release_ready_pct = 100;
+  wait_run();
+  check_reg(REG_SEQUENCE, 32'h0, "core reset after a write not in effect");
+  check_reg(REG_RELEASES, 32'h0, "core reset after a write not in effect");
+  check_counters("core reset after a write not in effect");
+
+  // The request rises while rst_n is low and is served once the core is out of reset.
+  fork
+    pulse_core_reset(20);
+    begin
+      wait (rst_n === 1'b0);
+      reg_write(REG_SEQUENCE, 32'h3456_789A);
+    end
+    begin
+      wait (req_raised);
+      if (rst_n !== 1'b0)
+        fail("bench: SEQUENCE write raised after rst_n rose");
+    end
+  join
+  wait_run();
+  check_reg(REG_SEQUENCE, 32'h3456_789A, "write held across a core reset");
+  check_reg(REG_RELEASES, 32'h0, "write held across a core reset");
+  cross_level(instrument, 2);
+  wait_quiet();
+  check_counters("releases after a write held across a core reset");
+endtask
+
+// Cycle of the first clk edge after the cfg_clk edge that first sees the request just raised. Two
+// accesses started alike are served the same number of cycles after it.
+task automatic request_anchor(output longint anchor);
+  wait (req_raised);
+  @(posedge cfg_clk);
+  @(cycle_done);
+  anchor = cycle;
+endtask
+
+// Cycles from the anchor of a read to its acknowledge, with the core quiet.
+task automatic request_span(output int span);
+  logic [31:0] data;
+  longint anchor;
+  fork
+    reg_read(REG_ID, data);
+    begin
+      request_anchor(anchor);
+      wait (reg_ack === 1'b1);
+      span = int'(cycle - anchor);
+    end
+  join
+endtask
+
+// Exactly one transfer of the held release, at the edge of the given cycle.
+task automatic transfer_at(longint target);
+  longint released;
+  released = model.released_count;
+  if (cycle > target - 2 || mc_release_valid !== 1'b1)
+    fail($sformatf("bench: no held release to transfer in cycle %0d", target));
+  while (cycle < target - 2)
+    tick();
+  release_ready_pct = 100;
+  tick();
+  release_ready_pct = 0;
+  tick();
+  if (model.released_count != released + 1 || cycle != target)
+    fail($sformatf("bench: %0d transfers by cycle %0d, one expected in cycle %0d", model.released_count - released,
+                   cycle, target));
+endtask
+
+// The second of two writes races the load of the first, which comes with the one transfer of a held release
+// while a second release waits behind it. The transfer moves through the write's handshake a cycle a step, so
+// the write is served before the load, in its cycle and after it. The release behind shows the first value
+// when the write was served in or after the load cycle, and the second when it was served before.
+task automatic sequence_write_at_load(int instrument);
+  logic [31:0] first;
+  logic [31:0] second;
+  logic [31:0] shown;
+  longint anchor;
+  int span;
+  int served_before;
+  int served_after;
+  request_span(span);
+  served_before = 0;
+  served_after = 0;
+  for (int step = 2; step <= span; step++) begin
+    hold_releases(instrument, 2);
+    first = 32'h5800_0000 + (step << 16) + rng.below(1 << 16);
+    second = 32'h5900_0000 + (step << 16) + rng.below(1 << 16);
+    reg_write(REG_SEQUENCE, first);
+    fork
+      reg_write(REG_SEQUENCE, second);
+      begin
+        request_anchor(anchor);
+        transfer_at(anchor + step);
+      end
+    join
+    wait_release_shown(200);
+    shown = mc_release_data[MC_SEQ_HI:MC_SEQ_LO];
+    if (shown === first)
+      served_after++;
+    else if (shown === second)
+      served_before++;
+    else
+      fail($sformatf("release behind the load shows %h, written %h then %h, transfer %0d cycles after the anchor",
+                     shown, first, second, step));
+    check_reg(REG_SEQUENCE, second, $sformatf("second write, transfer %0d cycles after the anchor", step));
+    check_sequence($sformatf("second write, transfer %0d cycles after the anchor", step));
+    release_ready_pct = 100;
+    wait_quiet();
+  end
+  if (served_before == 0 || served_after == 0)
+    fail($sformatf("bench: the transfer did not cross the write's serve cycle (%0d before, %0d in or after)",
+                   served_before, served_after));
+  check_counters("after writes racing a load");
+endtask
+
+// A written value waits behind a held release. A write that a cfg_clk reset takes down before the block
+// samples it must leave that value, and one that the core has served replaces it.
+task automatic sequence_cfg_reset_waiting(int instrument);
+  logic [31:0] data;
+  logic [31:0] value;
+  bit done;
+  hold_releases(instrument, 2);
+  value = 32'h6800_0000 | rng.below(1 << 16);
+  reg_write(REG_SEQUENCE, value);
+  check_sequence("written behind a held release");
+
+  lost_sequence_write(32'h6900_0000 | rng.below(1 << 16));
+  check_reg(REG_SEQUENCE, value, "SEQUENCE write taken down by a cfg reset while another waits");
+  check_sequence("SEQUENCE write taken down by a cfg reset while another waits");
+
+  // reset after the acknowledge, request still up
+  value = 32'h6A00_0000 | rng.below(1 << 16);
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
+  check_reg(REG_SEQUENCE, value, "cfg reset after the core served a SEQUENCE write behind a held release");
+  check_sequence("cfg reset after the core served a SEQUENCE write behind a held release");
+  if (mc_release_valid !== 1'b1)
+    fail("bench: the held release left during the cfg resets");
+  release_ready_pct = 100;
+  wait_quiet();
+  check_counters("after cfg resets behind a held release");
+endtask
+
+// Request raised and dropped by the reset between two cfg_clk edges, so the block never samples it.
+task automatic lost_sequence_write(logic [31:0] value);
+  @(posedge cfg_clk);
+  #(0.2 * cfg_period_ns);
+  reg_we = 1'b1;
+  reg_addr = REG_SEQUENCE;
+  reg_wdata = value;
+  reg_req = 1'b1;
+  #(0.3 * cfg_period_ns);
+  cfg_reset_edge();
+  reg_req = 1'b0;
+  #(4 * cfg_period_ns);
+  cfg_rst_n = 1'b1;
+endtask
+
+// With the core idle the write's outcome shows in SEQUENCE alone, and RELEASES must keep its count.
+task automatic sequence_cfg_reset();
+  logic [31:0] data;
+  logic [31:0] value;
+  logic [31:0] kept;
+  bit done;
+  if (model.released_count == 0)
+    fail("bench: no release ahead of the cfg resets");
+
+  // reset after the acknowledge, request still up: the core has served the write
+  value = 32'h6000_0000 | rng.below(1 << 16);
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
+  check_reg(REG_SEQUENCE, value, "cfg reset after the core served a SEQUENCE write");
+  check_sequence("cfg reset after the core served a SEQUENCE write");
+  kept = value;
+
+  // Request raised and dropped by the reset between two cfg_clk edges, so the block never samples it.
+  value = 32'h7000_0000 | rng.below(1 << 16);
+  @(posedge cfg_clk);
+  #(0.2 * cfg_period_ns);
+  reg_we = 1'b1;
+  reg_addr = REG_SEQUENCE;
+  reg_wdata = value;
+  reg_req = 1'b1;
+  #(0.3 * cfg_period_ns);
+  cfg_reset_edge();
+  reg_req = 1'b0;
+  #(4 * cfg_period_ns);
+  cfg_rst_n = 1'b1;
+  check_reg(REG_SEQUENCE, kept, "SEQUENCE write taken down by a cfg reset");
+  check_sequence("SEQUENCE write taken down by a cfg reset");
+
+  // reset at every cfg_clk edge of the handshake: either outcome, and no other change
+  for (int step = 0; step < 10; step++) begin
+    kept = model.sequence_register();
+    value = 32'h7100_0000 + (step << 16) + rng.below(1 << 16);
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
+    check_sequence($sformatf("cfg reset %0d cycles into a SEQUENCE write", step));
+  end
+endtask
+
 // SUSTAINED WORKLOAD
 task automatic test_workload();
   int t[$];
diff -ru a/tb/tob_tests_regreset.svh b/tb/tob_tests_regreset.svh
--- a/tb/tob_tests_regreset.svh
+++ b/tb/tob_tests_regreset.svh
@@ -93,6 +93,8 @@
       scratch_allowed.delete();
       scratch_allowed.push_back(data);
     end
+    if (address == REG_SEQUENCE)
+      sequence_after_reset(47, value, data, 2 * step);
   end
 
   $display("held %s write: %0d steps with the request held across the reset, %0d with it fallen before, %0d within",
@@ -101,3 +103,24 @@
     fail($sformatf("bench: the core reset sweep of the held %s write missed a class (%0d held, %0d fallen)", name,
                    held, cleared));
 endtask
+
+// The value read after the reset is the one in effect, so the model takes the write exactly when SEQUENCE
+// reads it, and the first release after the reset must carry that value.
+task automatic sequence_after_reset(int instrument, logic [31:0] value, logic [31:0] data, int delay);
+  logic [31:0] shown;
+  if (data === value) begin
+    if (model.sequence_writes.size() == 0)
+      model.sequence_write(value);
+    model.sequence_served();
+  end else begin
+    model.sequence_lost();
+  end
+  cross_level(instrument, 1);
+  wait_release_shown(2000);
+  shown = mc_release_data[MC_SEQ_HI:MC_SEQ_LO];
+  if (shown !== data)
+    fail($sformatf("first release numbered %h, SEQUENCE read %h, core reset %0d cycles into a SEQUENCE write of %h",
+                   shown, data, delay, value));
+  wait_quiet();
+  check_sequence($sformatf("release after a core reset %0d cycles into a SEQUENCE write", delay));
+endtask
