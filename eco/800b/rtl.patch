diff -ru a/rtl/snipefly_tob.sv b/rtl/snipefly_tob.sv
--- a/rtl/snipefly_tob.sv	2026-12-25 16:12:19.813020279 +0000
+++ b/rtl/snipefly_tob.sv	2026-12-25 16:12:17.342413602 +0000
@@ -156,6 +156,9 @@
   logic [SEQ_W-1:0]     seq_next;
   logic [31:0]          release_count;
   logic [IDX_W:0]       live_count;
+  logic                 seq_write;
+  logic [SEQ_W-1:0]     seq_written;
+  logic                 seq_pending;
 
   assign init_done = ladder_init_done & state_init_done;
 
@@ -393,7 +396,10 @@
     .gate_ack_ready       (gate_ack_ready),
     .gate_ack_data        (gate_ack_data),
     .seq_next             (seq_next),
-    .release_count        (release_count)
+    .release_count        (release_count),
+    .seq_write            (seq_write),
+    .seq_written          (seq_written),
+    .seq_pending          (seq_pending)
   );
 
   tob_state_port u_state (
@@ -428,6 +434,9 @@
     .events_count         (events_count),
     .release_count        (release_count),
     .live_count           (live_count),
+    .seq_write            (seq_write),
+    .seq_written          (seq_written),
+    .seq_pending          (seq_pending),
     .reg_st_req           (reg_st_req),
     .reg_st_addr          (reg_st_addr),
     .reg_st_ack           (reg_st_ack),
diff -ru a/rtl/tob_gate.sv b/rtl/tob_gate.sv
--- a/rtl/tob_gate.sv	2026-12-25 16:12:19.813308791 +0000
+++ b/rtl/tob_gate.sv	2026-12-25 16:12:17.342908841 +0000
@@ -29,7 +29,12 @@
   input  logic                   gate_ack_ready,
   output logic [63:0]            gate_ack_data,
   output logic [SEQ_W-1:0]       seq_next,
-  output logic [31:0]            release_count
+  output logic [31:0]            release_count,
+
+  // SEQUENCE WRITE
+  input  logic                   seq_write,       // the register port's write, one cycle
+  input  logic [SEQ_W-1:0]       seq_written,     // its value, from the cycle after
+  output logic                   seq_pending
 );
 
   localparam int OUT_DEPTH = 4;
@@ -207,16 +212,52 @@
   assign gate_ack_data = {ACK_BAND_REJECT, reject_head, 10'd0};
 
   // SEQUENCE NUMBER
-  // The number is stamped as the release leaves, so it counts releases too.
+  // The number is stamped as the release leaves. A written number waits while a release is shown and not
+  // taken, so that the release's data holds, and loads when the output register is empty or transfers.
+  logic release_transfer;
+  logic seq_load;
+
+  assign release_transfer = mc_release_valid & mc_release_ready;
+  assign seq_load = seq_pending & (~mc_release_valid | mc_release_ready);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      seq_pending <= 1'b0;
+    end else if (seq_write) begin
+      seq_pending <= 1'b1;
+    end else if (seq_load) begin
+      seq_pending <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       seq_next <= '0;
-    end else if (mc_release_valid & mc_release_ready) begin
+    end else if (seq_load) begin
+      seq_next <= seq_written;
+    end else if (release_transfer) begin
       seq_next <= seq_next + 1'b1;
     end
   end
 
-  assign release_count = seq_next;
+  // RELEASE COUNT
+  // The gate opens under reset too, or a core reset would leave the count.
+  logic releases_clk;
+
+  tob_clock_gate u_releases_clock_gate (
+    .clk     (clk),
+    .enable  (rst | release_transfer),
+    .scan_en (scan_en),
+    .gclk    (releases_clk)
+  );
+
+  always_ff @(posedge releases_clk) begin
+    if (rst) begin
+      release_count <= '0;
+    end else begin
+      release_count <= release_count + 1'b1;
+    end
+  end
 
   // CREDIT
   // A high ready promises room for a record in the next cycle, whatever the
diff -ru a/rtl/tob_pkg.sv b/rtl/tob_pkg.sv
--- a/rtl/tob_pkg.sv	2026-12-25 16:12:19.814303688 +0000
+++ b/rtl/tob_pkg.sv	2026-12-25 16:12:17.343201681 +0000
@@ -164,7 +164,7 @@
   localparam logic [15:0] REG_STATE_BASE = 16'h1000;   // 0x1000 to 0x17FC: {instrument, word, half}
   localparam logic [7:0] PRODUCT = LEVELS == 16 ? 8'h02 : 8'h01;   // ID[15:8]
   localparam logic [23:0] ID_BASE = {16'h534E, PRODUCT};
-  localparam logic [7:0] REVISION = 8'h00;            // ID[7:0], one tie cell a bit
+  localparam logic [7:0] REVISION = 8'h01;            // ID[7:0], one tie cell a bit
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};
 
 endpackage
diff -ru a/rtl/tob_regport.sv b/rtl/tob_regport.sv
--- a/rtl/tob_regport.sv	2026-12-25 16:12:19.815637371 +0000
+++ b/rtl/tob_regport.sv	2026-12-25 16:12:19.802853599 +0000
@@ -22,6 +22,11 @@
   input  logic [31:0]           release_count,
   input  logic [IDX_W:0]        live_count,
 
+  // SEQUENCE WRITE, CLK
+  output logic                  seq_write,
+  output logic [SEQ_W-1:0]      seq_written,
+  input  logic                  seq_pending,
+
   // STATE WORDS, CLK
   output logic                  reg_st_req,
   output logic [ROW_ADDR_W-1:0] reg_st_addr,
@@ -164,17 +169,19 @@
   // ADDRESS DECODE
   logic        sel_state;
   logic        sel_scratch;
+  logic        sel_sequence;
   logic [31:0] read_value;
 
   assign sel_state = (core_addr[15:11] == REG_STATE_BASE[15:11]) & (core_addr[1:0] == 2'b00);
   assign sel_scratch = (core_addr == REG_SCRATCH);
+  assign sel_sequence = (core_addr == REG_SEQUENCE);
   assign state_read = sel_state & ~core_we;
 
   always_comb begin
     case (core_addr)
       REG_ID:       read_value = {ID_BASE, revision};
       REG_STATUS:   read_value = {31'd0, init_done};
-      REG_SEQUENCE: read_value = seq_next;
+      REG_SEQUENCE: read_value = seq_pending ? seq_written : seq_next;
       REG_EVENTS:   read_value = events_count;
       REG_RELEASES: read_value = release_count;
       REG_LIVE:     read_value = {{(31 - IDX_W){1'b0}}, live_count};
@@ -250,6 +257,16 @@
     end
   end
 
+  // The written number is held here in clk's domain until the gate loads it, so only this register
+  // samples the cfg_clk operands.
+  assign seq_write = core_write & sel_sequence;
+
+  always_ff @(posedge clk) begin
+    if (seq_write) begin
+      seq_written <= cfg_wdata;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_answer & ~state_read) begin
       core_rdata <= read_value;
