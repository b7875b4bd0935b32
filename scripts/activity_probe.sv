// Switching activity of the core's clock gates, free-running registers and macros over the active cycles.
module activity_probe
  import tob_pkg::*;
();

  logic clk;
  logic scan_en;
  logic active;

  assign clk = tob_tb.dut.clk;
  assign scan_en = tob_tb.dut.scan_en;
  assign active = tob_tb.dut.core_rst_n & tob_tb.dut.init_done & ~scan_en;

  // ACTIVE CYCLES
  longint total_cycles;
  longint active_cycles;
  logic   active_last;

  initial begin
    total_cycles = 0;
    active_cycles = 0;
    active_last = 1'b0;
  end

  always @(negedge clk) begin
    total_cycles++;
    if (active && active_last) begin
      active_cycles++;
    end
    active_last = active;
  end

  final begin
    $display("PROBE cycles active=%0d total=%0d", active_cycles, total_cycles);
  end

  // WORK AT THE LAST EDGE
  // Groups whose unit has no stage valid are judged by what happened at the edge that changed them, so these flags
  // are held for one cycle. They update after the groups have sampled them.
  logic [STORE_MACROS-1:0] store_ce;
  logic [STORE_MACROS-1:0] store_we;
  logic [STORE_MACROS-1:0] store_read_last;
  logic                    store_work;
  logic                    store_work_last;
  logic                    release_work;
  logic                    release_work_last;
  logic                    gate_work;
  logic                    gate_work_last;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store_port
    assign store_ce[m] = tob_tb.dut.u_store.g_bank[m].u_bank.u_macro.ce;
    assign store_we[m] = tob_tb.dut.u_store.g_bank[m].u_bank.u_macro.we;
  end

  assign store_work = (|store_ce)
                    | tob_tb.dut.st_wr_valid
                    | tob_tb.dut.st_free_valid
                    | tob_tb.dut.st_live_clear_valid
                    | (|tob_tb.dut.rel_free_valid)
                    | tob_tb.dut.rel_live_clear_valid
                    | tob_tb.dut.u_store.g_bank[0].u_alloc.push
                    | tob_tb.dut.u_store.g_bank[1].u_alloc.push
                    | tob_tb.dut.u_store.g_bank[2].u_alloc.push
                    | tob_tb.dut.u_store.g_bank[3].u_alloc.push
                    | tob_tb.dut.u_store.g_bank[0].u_alloc.held_valid
                    | tob_tb.dut.u_store.g_bank[1].u_alloc.held_valid
                    | tob_tb.dut.u_store.g_bank[2].u_alloc.held_valid
                    | tob_tb.dut.u_store.g_bank[3].u_alloc.held_valid;
  assign release_work = tob_tb.dut.u_release.active_valid
                      | (tob_tb.dut.u_release.ring_count != '0)
                      | tob_tb.dut.wq_push;
  assign gate_work = ~tob_tb.dut.gate_drained | tob_tb.dut.gate_in_valid;

  always @(negedge clk) begin
    store_read_last <= store_ce & ~store_we;
    store_work_last <= store_work;
    release_work_last <= release_work;
    gate_work_last <= gate_work;
  end

  // CLOCK GATES OF THE LADDER
  logic [LADDER_MACROS-1:0]                read_row_open;
  logic [LADDER_MACROS-1:0]                back_row_open;
  logic [LADDER_MACROS-1:0][2*LEVEL_W-1:0] read_row_value;
  logic [LADDER_MACROS-1:0][2*LEVEL_W-1:0] back_row_value;

  for (genvar m = 0; m < LADDER_MACROS; m++) begin : g_ladder_gate
    assign read_row_open[m] = tob_tb.dut.u_ladder.g_read_bank[m].u_gate.enable | scan_en;
    assign back_row_open[m] = tob_tb.dut.u_ladder.g_back_bank[m].u_gate.enable | scan_en;
    assign read_row_value[m] = tob_tb.dut.u_ladder.g_read_bank[m].bank;
    assign back_row_value[m] = tob_tb.dut.u_ladder.g_back_bank[m].bank;
  end

  activity_gates #(.NAME("ladder_read_row"), .GATES(LADDER_MACROS), .WIDTH(2 * LEVEL_W)) u_read_row_gates (
    .clk (clk), .active (active), .open (read_row_open), .value (read_row_value)
  );

  activity_gates #(.NAME("ladder_back_row"), .GATES(LADDER_MACROS), .WIDTH(2 * LEVEL_W)) u_back_row_gates (
    .clk (clk), .active (active), .open (back_row_open), .value (back_row_value)
  );

  // CLOCK GATES OF THE LAST-PRINT ROWS
  logic [INSTRUMENTS-1:0]            last_print_open;
  logic [INSTRUMENTS-1:0][PRICE_W:0] last_print_value;

  for (genvar r = 0; r < INSTRUMENTS; r++) begin : g_last_print_gate
    assign last_print_open[r] = tob_tb.dut.u_ingress.u_last_print.g_row[r].row_enable | scan_en;
    assign last_print_value[r] = {tob_tb.dut.u_ingress.u_last_print.g_row[r].valid,
                                  tob_tb.dut.u_ingress.u_last_print.g_row[r].price};
  end

  activity_gates #(.NAME("last_print_rows"), .GATES(INSTRUMENTS), .WIDTH(PRICE_W + 1)) u_last_print_gates (
    .clk (clk), .active (active), .open (last_print_open), .value (last_print_value)
  );

  // CLOCK GATES OF THE RECORD BUFFER
  localparam int RECORD_SLOTS = 4;
  localparam int BODY_W = IDX_W + 88 + 20;

  logic [RECORD_SLOTS-1:0]              body_open;
  logic [RECORD_SLOTS-1:0]              next_open;
  logic [RECORD_SLOTS-1:0]              prev_open;
  logic [RECORD_SLOTS-1:0][BODY_W-1:0]  body_value;
  logic [RECORD_SLOTS-1:0][IDX_W-1:0]   next_value;
  logic [RECORD_SLOTS-1:0][IDX_W-1:0]   prev_value;

  for (genvar e = 0; e < RECORD_SLOTS; e++) begin : g_record_gate
    record_t entry;

    assign entry = tob_tb.dut.u_store.u_records.entry_data[e];
    assign body_open[e] = tob_tb.dut.u_store.u_records.g_entry[e].u_body_gate.enable | scan_en;
    assign next_open[e] = tob_tb.dut.u_store.u_records.g_entry[e].u_next_gate.enable | scan_en;
    assign prev_open[e] = tob_tb.dut.u_store.u_records.g_entry[e].u_prev_gate.enable | scan_en;
    assign body_value[e] = {tob_tb.dut.u_store.u_records.entry_idx[e], entry[127:40], entry[19:0]};
    assign next_value[e] = entry.next;
    assign prev_value[e] = entry.prev;
  end

  activity_gates #(.NAME("record_body"), .GATES(RECORD_SLOTS), .WIDTH(BODY_W)) u_record_body_gates (
    .clk (clk), .active (active), .open (body_open), .value (body_value)
  );

  activity_gates #(.NAME("record_next"), .GATES(RECORD_SLOTS), .WIDTH(IDX_W)) u_record_next_gates (
    .clk (clk), .active (active), .open (next_open), .value (next_value)
  );

  activity_gates #(.NAME("record_prev"), .GATES(RECORD_SLOTS), .WIDTH(IDX_W)) u_record_prev_gates (
    .clk (clk), .active (active), .open (prev_open), .value (prev_value)
  );

  // CLOCK GATES OF THE PATCH QUEUES
  localparam int PATCH_SLOTS = 12;
  localparam int PATCH_GATES = STORE_MACROS * PATCH_SLOTS;

  logic [PATCH_GATES-1:0]            patch_addr_open;
  logic [PATCH_GATES-1:0]            patch_next_open;
  logic [PATCH_GATES-1:0]            patch_prev_open;
  logic [PATCH_GATES-1:0][7:0]       patch_addr_value;
  logic [PATCH_GATES-1:0][IDX_W-1:0] patch_next_value;
  logic [PATCH_GATES-1:0][IDX_W-1:0] patch_prev_value;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_patch_queue
    for (genvar e = 0; e < PATCH_SLOTS; e++) begin : g_patch_gate
      localparam int G = m * PATCH_SLOTS + e;

      assign patch_addr_open[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].u_addr_gate.enable | scan_en;
      assign patch_next_open[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].u_next_gate.enable | scan_en;
      assign patch_prev_open[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].u_prev_gate.enable | scan_en;
      assign patch_addr_value[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].addr;
      assign patch_next_value[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].next;
      assign patch_prev_value[G] = tob_tb.dut.u_store.g_patches[m].u_patches.g_entry[e].prev;
    end
  end

  activity_gates #(.NAME("patch_addr"), .GATES(PATCH_GATES), .WIDTH(8)) u_patch_addr_gates (
    .clk (clk), .active (active), .open (patch_addr_open), .value (patch_addr_value)
  );

  activity_gates #(.NAME("patch_next"), .GATES(PATCH_GATES), .WIDTH(IDX_W)) u_patch_next_gates (
    .clk (clk), .active (active), .open (patch_next_open), .value (patch_next_value)
  );

  activity_gates #(.NAME("patch_prev"), .GATES(PATCH_GATES), .WIDTH(IDX_W)) u_patch_prev_gates (
    .clk (clk), .active (active), .open (patch_prev_open), .value (patch_prev_value)
  );

  // CLOCK GATES OF THE GATE UNIT
  activity_gates #(.NAME("gate_halted"), .GATES(1), .WIDTH(INSTRUMENTS)) u_halted_gates (
    .clk    (clk),
    .active (active),
    .open   (tob_tb.dut.u_gate.u_halted_clock_gate.enable | scan_en),
    .value  (tob_tb.dut.u_gate.halted)
  );

  activity_gates #(.NAME("gate_capture"), .GATES(1), .WIDTH(172)) u_capture_gates (
    .clk    (clk),
    .active (active),
    .open   (tob_tb.dut.u_gate.u_capture_clock_gate.enable | scan_en),
    .value  (tob_tb.dut.u_gate.capture)
  );

  // FREE-RUNNING GROUPS OF THE INGRESS
  activity_bits #(.NAME("ingress_c1_stage"), .KIND("free"), .WIDTH(59)) u_ingress_c1 (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ingress.s1_valid),
    .used   (tob_tb.dut.u_ingress.s1_valid),
    .value  ({tob_tb.dut.u_ingress.s1_source, tob_tb.dut.u_ingress.s1_instr, tob_tb.dut.u_ingress.s1_dir,
              tob_tb.dut.u_ingress.s1_cancel_idx, tob_tb.dut.u_ingress.s1_slot, tob_tb.dut.u_ingress.s1_gw_op,
              tob_tb.dut.u_ingress.s1_bad_quantity, tob_tb.dut.u_ingress.s1_state_op,
              tob_tb.dut.u_ingress.s1_price})
  );

  activity_bits #(.NAME("ingress_c2_stage"), .KIND("free"), .WIDTH(73)) u_ingress_c2 (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.lad_ev_valid),
    .used   (tob_tb.dut.lad_ev_valid),
    .value  ({tob_tb.dut.u_ingress.s2, tob_tb.dut.lad_ev_op, tob_tb.dut.lad_ev_row, tob_tb.dut.lad_ev_price})
  );

  logic c3_c5_valid;

  assign c3_c5_valid = tob_tb.dut.u_ingress.s3.valid | tob_tb.dut.u_ingress.s4.valid
                     | tob_tb.dut.u_ingress.s5.valid;

  activity_bits #(.NAME("ingress_c3_c5_stages"), .KIND("free"), .WIDTH(110)) u_ingress_c3_c5 (
    .clk    (clk),
    .active (active),
    .busy   (c3_c5_valid),
    .used   (c3_c5_valid),
    .value  ({tob_tb.dut.u_ingress.s3, tob_tb.dut.u_ingress.s4, tob_tb.dut.u_ingress.s5,
              tob_tb.dut.u_ingress.s5_prev, tob_tb.dut.u_ingress.s5_next})
  );

  activity_bits #(.NAME("ingress_payload"), .KIND("free"), .WIDTH(3 * (ID_W + 58))) u_ingress_payload (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ingress.s1_valid),
    .used   (tob_tb.dut.u_ingress.s1_valid),
    .value  ({tob_tb.dut.u_ingress.payload_id[0], tob_tb.dut.u_ingress.payload_body[0],
              tob_tb.dut.u_ingress.payload_id[1], tob_tb.dut.u_ingress.payload_body[1],
              tob_tb.dut.u_ingress.payload_id[2], tob_tb.dut.u_ingress.payload_body[2]})
  );

  logic ack_work;

  assign ack_work = (tob_tb.dut.u_ingress.u_ack.count != '0) | tob_tb.dut.gw_ack_valid;

  activity_bits #(.NAME("ingress_ack_queue"), .KIND("free"), .WIDTH(6 * 54 + 64)) u_ingress_ack (
    .clk    (clk),
    .active (active),
    .busy   (ack_work),
    .used   (ack_work),
    .value  ({tob_tb.dut.u_ingress.u_ack.entry, tob_tb.dut.gw_ack_data})
  );

  activity_bits #(.NAME("ingress_cancel_copy"), .KIND("free"), .WIDTH(129)) u_cancel_copy (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ingress.u_cancel.check_valid),
    .used   (tob_tb.dut.u_ingress.u_cancel.check_valid),
    .value  ({tob_tb.dut.u_ingress.u_cancel.record_q, tob_tb.dut.u_ingress.u_cancel.live_q})
  );

  activity_bits #(.NAME("ingress_cancel_check"), .KIND("free"), .WIDTH(4 * IDX_W + 1)) u_cancel_check (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_cancel),
    .used   (tob_tb.dut.u_ladder.c4_cancel),
    .value  ({tob_tb.dut.lad_cancel_ok, tob_tb.dut.lad_cancel_idx, tob_tb.dut.lad_cancel_level_head,
              tob_tb.dut.lad_cancel_prev, tob_tb.dut.u_ingress.u_cancel.cancel_next})
  );

  // FREE-RUNNING GROUPS OF THE LADDER
  activity_bits #(.NAME("ladder_c4_operands"), .KIND("free"), .WIDTH(LEVELS * (PRICE_W + 1) + 3 + ROW_ADDR_W))
  u_ladder_c4 (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  ({tob_tb.dut.u_ladder.c4_price, tob_tb.dut.u_ladder.c4_falling, tob_tb.dut.u_ladder.c4_op,
              tob_tb.dut.u_ladder.c4_row})
  );

  activity_bits #(.NAME("ladder_c5_results"), .KIND("free"), .WIDTH(303)) u_ladder_c5 (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.res_valid),
    .used   (tob_tb.dut.u_ladder.c5_read),
    .value  ({tob_tb.dut.u_ladder.c5_row, tob_tb.dut.res_op, tob_tb.dut.res_accepted, tob_tb.dut.res_reject_full,
              tob_tb.dut.res_reject_store, tob_tb.dut.res_appended, tob_tb.dut.res_cancel_done,
              tob_tb.dut.res_cancel_deleted, tob_tb.dut.res_cancel_was_tail, tob_tb.dut.res_new_idx,
              tob_tb.dut.res_old_tail, tob_tb.dut.res_level_head, tob_tb.dut.res_cancel_head,
              tob_tb.dut.res_cross_count, tob_tb.dut.res_cross_head, tob_tb.dut.res_cross_tail})
  );

  // FREE-RUNNING GROUPS OF THE ORDER STORE
  logic [STORE_MACROS-1:0][7:0] bank_read_addr;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_bank_addr
    assign bank_read_addr[m] = tob_tb.dut.u_store.g_bank[m].u_bank.read_addr;
  end

  activity_bits #(.NAME("store_read_address"), .KIND("free"), .WIDTH(24 + 32)) u_store_address (
    .clk    (clk),
    .active (active),
    .busy   (|store_read_last),
    .used   (|store_read_last),
    .value  ({tob_tb.dut.u_store.walk_macro_q, tob_tb.dut.u_store.walk_idx_q, tob_tb.dut.u_store.cancel_macro_q,
              tob_tb.dut.u_store.cancel_idx_q, bank_read_addr})
  );

  localparam int ALLOC_W = 256 + 16 + 16 + 8;

  logic [STORE_MACROS-1:0][ALLOC_W-1:0] alloc_value;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_alloc
    assign alloc_value[m] = {tob_tb.dut.u_store.g_bank[m].u_alloc.allocated,
                             tob_tb.dut.u_store.g_bank[m].u_alloc.group_open,
                             tob_tb.dut.u_store.g_bank[m].u_alloc.fifo_addr,
                             tob_tb.dut.u_store.g_bank[m].u_alloc.held_addr};
  end

  activity_bits #(.NAME("store_alloc"), .KIND("free"), .WIDTH(STORE_MACROS * ALLOC_W)) u_store_alloc (
    .clk    (clk),
    .active (active),
    .busy   (store_work_last),
    .used   (store_work_last),
    .value  (alloc_value)
  );

  activity_bits #(.NAME("store_live_bits"), .KIND("free"), .WIDTH(RECORDS + IDX_W + 1)) u_store_live (
    .clk    (clk),
    .active (active),
    .busy   (store_work_last),
    .used   (store_work_last),
    .value  ({tob_tb.dut.u_store.u_live.live, tob_tb.dut.live_count})
  );

  // FREE-RUNNING GROUPS OF THE SEQUENCER AND THE GATE
  localparam int ITEM_W = 2 + INSTR_W + NLEV_W + 2 * LEVELS * IDX_W;
  localparam int RING_SLOTS = 6;

  logic [RING_SLOTS-1:0][ITEM_W-1:0] ring_value;

  for (genvar i = 0; i < RING_SLOTS; i++) begin : g_ring
    assign ring_value[i] = tob_tb.dut.u_release.u_queue.slots[i];
  end

  activity_bits #(.NAME("release_work_ring"), .KIND("free"), .WIDTH(RING_SLOTS * ITEM_W)) u_release_ring (
    .clk    (clk),
    .active (active),
    .busy   (release_work | release_work_last),
    .used   (release_work | release_work_last),
    .value  (ring_value)
  );

  activity_bits #(.NAME("release_active_item"), .KIND("free"), .WIDTH(ITEM_W)) u_release_active (
    .clk    (clk),
    .active (active),
    .busy   (release_work | release_work_last),
    .used   (release_work | release_work_last),
    .value  (tob_tb.dut.u_release.active)
  );

  localparam int RELEASE_W = 108;
  localparam int REJECT_W = 50;
  localparam int OUT_RING = 3;
  localparam int FIFO_W = (OUT_RING + 1) * (RELEASE_W + REJECT_W);

  logic [OUT_RING-1:0][RELEASE_W-1:0] release_slot;
  logic [OUT_RING-1:0][REJECT_W-1:0]  reject_slot;

  for (genvar i = 0; i < OUT_RING; i++) begin : g_out_ring
    assign release_slot[i] = tob_tb.dut.u_gate.u_release_fifo.slots[i];
    assign reject_slot[i] = tob_tb.dut.u_gate.u_reject_fifo.slots[i];
  end

  activity_bits #(.NAME("gate_output_fifos"), .KIND("free"), .WIDTH(FIFO_W)) u_gate_fifos (
    .clk    (clk),
    .active (active),
    .busy   (gate_work | gate_work_last),
    .used   (gate_work | gate_work_last),
    .value  ({tob_tb.dut.u_gate.u_release_fifo.head, release_slot, tob_tb.dut.u_gate.u_reject_fifo.head,
              reject_slot})
  );

  // TOGGLES OF THE LADDER DATAPATH
  // Events with no row (touched entries, markers, prints that cross nothing) are valid in C4 but leave the row
  // alone, so they are counted apart as unused.
  logic [LEVELS-1:0][PRICE_W-1:0] level_price;
  level_t [LEVELS-1:0]            read_row;
  logic [LEVELS-1:0][3:0]         shift_select;

  assign read_row = tob_tb.dut.u_ladder.read_row;

  for (genvar j = 0; j < LEVELS; j++) begin : g_level
    assign level_price[j] = read_row[j].price;
    for (genvar s = 0; s < 4; s++) begin : g_stage
      assign shift_select[j][s] = tob_tb.dut.u_ladder.u_engine.g_stage[s].g_slot[j].select;
    end
  end

  activity_bits #(.NAME("ladder_compare_event_price"), .KIND("toggle"), .WIDTH(LEVELS * PRICE_W)) u_compare_event (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  (tob_tb.dut.u_ladder.u_engine.price)
  );

  activity_bits #(.NAME("ladder_compare_level_price"), .KIND("toggle"), .WIDTH(LEVELS * PRICE_W)) u_compare_level (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  (level_price)
  );

  activity_bits #(.NAME("ladder_shift_select"), .KIND("toggle"), .WIDTH(LEVELS * 4)) u_shift_select (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  (shift_select)
  );

  activity_bits #(.NAME("ladder_read_row"), .KIND("toggle"), .WIDTH(ROW_W)) u_read_row_bits (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  (read_row)
  );

  activity_bits #(.NAME("ladder_next_row"), .KIND("toggle"), .WIDTH(ROW_W)) u_next_row_bits (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_ladder.c4_valid),
    .used   (tob_tb.dut.u_ladder.c4_read),
    .value  (tob_tb.dut.u_ladder.next_row)
  );

  activity_bits #(.NAME("ladder_back_row"), .KIND("toggle"), .WIDTH(ROW_W)) u_back_row_bits (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.res_valid),
    .used   (tob_tb.dut.u_ladder.c5_read),
    .value  (tob_tb.dut.u_ladder.back_row)
  );

  // TOGGLES OF THE RECORD PATH
  // Read data is judged by the access at the last edge, write data and address by the access they feed.
  record_t [STORE_MACROS-1:0]      store_rdata;
  record_t [STORE_MACROS-1:0]      store_wdata;
  logic [STORE_MACROS-1:0][7:0]    store_addr;
  logic [RECORD_SLOTS-1:0][137:0]  buffer_value;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store_pins
    assign store_rdata[m] = tob_tb.dut.u_store.g_bank[m].u_bank.u_macro.rdata;
    assign store_wdata[m] = tob_tb.dut.u_store.g_bank[m].u_bank.u_macro.wdata;
    assign store_addr[m] = tob_tb.dut.u_store.g_bank[m].u_bank.u_macro.addr;
  end

  for (genvar e = 0; e < RECORD_SLOTS; e++) begin : g_buffer
    assign buffer_value[e] = {tob_tb.dut.u_store.u_records.entry_idx[e], tob_tb.dut.u_store.u_records.entry_data[e]};
  end

  activity_bits #(.NAME("store_macro_rdata"), .KIND("toggle"), .LANES(STORE_MACROS), .WIDTH(128)) u_store_rdata (
    .clk (clk), .active (active), .busy (store_read_last), .used (store_read_last), .value (store_rdata)
  );

  activity_bits #(.NAME("store_walk_data"), .KIND("toggle"), .WIDTH(128)) u_walk_data (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_release.data_valid),
    .used   (tob_tb.dut.u_release.data_valid),
    .value  (tob_tb.dut.walk_rd_data)
  );

  activity_bits #(.NAME("store_record_input"), .KIND("toggle"), .WIDTH(IDX_W + 128)) u_record_input (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.st_wr_valid),
    .used   (tob_tb.dut.st_wr_valid),
    .value  ({tob_tb.dut.st_wr_idx, tob_tb.dut.st_wr_record})
  );

  activity_bits #(.NAME("store_record_buffer"), .KIND("toggle"), .LANES(RECORD_SLOTS), .WIDTH(138)) u_record_buffer (
    .clk    (clk),
    .active (active),
    .busy   (tob_tb.dut.u_store.u_records.entry_valid),
    .used   (tob_tb.dut.u_store.u_records.entry_valid),
    .value  (buffer_value)
  );

  activity_bits #(.NAME("store_macro_wdata"), .KIND("toggle"), .LANES(STORE_MACROS), .WIDTH(128)) u_store_wdata (
    .clk (clk), .active (active), .busy (store_ce & store_we), .used (store_ce & store_we), .value (store_wdata)
  );

  activity_bits #(.NAME("store_macro_addr"), .KIND("toggle"), .LANES(STORE_MACROS), .WIDTH(8)) u_store_addr (
    .clk (clk), .active (active), .busy (store_ce), .used (store_ce), .value (store_addr)
  );

  // MACRO ACCESSES
  for (genvar m = 0; m < LADDER_MACROS; m++) begin : g_ladder_macro
    activity_macro #(.NAME("ladder_row"), .INDEX(m)) u_macro (
      .clk    (clk),
      .active (active),
      .ce     (tob_tb.dut.u_ladder.g_macro[m].u_row.ce),
      .we     (tob_tb.dut.u_ladder.g_macro[m].u_row.we)
    );
  end

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store_macro
    activity_macro #(.NAME("store_bank"), .INDEX(m)) u_macro (
      .clk (clk), .active (active), .ce (store_ce[m]), .we (store_we[m])
    );
  end

  activity_macro #(.NAME("state")) u_state_macro (
    .clk    (clk),
    .active (active),
    .ce     (tob_tb.dut.u_state.u_mem.ce),
    .we     (tob_tb.dut.u_state.u_mem.we)
  );

endmodule

// Registers behind a row of clock gates: how often each gate opens and how often its registers change.
module activity_gates #(
  parameter string NAME = "",
  parameter int    GATES = 1,
  parameter int    WIDTH = 1
) (
  input logic                        clk,
  input logic                        active,
  input logic [GATES-1:0]            open,
  input logic [GATES-1:0][WIDTH-1:0] value
);

  longint                     cycles;
  longint                     opened [GATES];
  longint                     changed [GATES];
  longint                     toggled;
  longint                     closed_changes;
  logic                       active_last;
  logic [GATES-1:0]           open_last;
  logic [GATES-1:0][WIDTH-1:0] value_last;

  initial begin
    cycles = 0;
    toggled = 0;
    closed_changes = 0;
    active_last = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      opened[g] = 0;
      changed[g] = 0;
    end
  end

  // The enable seen at one falling edge is the one latched for the next rising edge, whose result shows at the
  // falling edge after it.
  always @(negedge clk) begin
    if (active && active_last) begin
      cycles++;
      for (int g = 0; g < GATES; g++) begin
        if (open_last[g]) begin
          opened[g]++;
        end
        if (value[g] !== value_last[g]) begin
          changed[g]++;
          if (!open_last[g]) begin
            closed_changes++;
          end
        end
        toggled += $countones(value[g] ^ value_last[g]);
      end
    end
    active_last = active;
    open_last = open;
    value_last = value;
  end

  final begin
    real open_sum;
    real open_max;
    real change_sum;
    real change_max;
    real share;
    real scale;
    open_sum = 0.0;
    open_max = 0.0;
    change_sum = 0.0;
    change_max = 0.0;
    scale = cycles > 0 ? 100.0 / real'(cycles) : 0.0;
    for (int g = 0; g < GATES; g++) begin
      share = real'(opened[g]) * scale;
      open_sum += share;
      open_max = share > open_max ? share : open_max;
      share = real'(changed[g]) * scale;
      change_sum += share;
      change_max = share > change_max ? share : change_max;
    end
    $display("PROBE gate %s gates=%0d bits=%0d cycles=%0d open=%.2f open_max=%.2f change=%.2f change_max=%.2f toggle=%.2f closed_change=%0d",
             NAME, GATES, GATES * WIDTH, cycles, open_sum / GATES, open_max, change_sum / GATES, change_max,
             cycles > 0 ? real'(toggled) / real'(cycles) : 0.0, closed_changes);
  end

endmodule

// Free-running register group or datapath node: changes and toggled bits, split by whether its unit has work.
module activity_bits #(
  parameter string NAME = "",
  parameter string KIND = "free",
  parameter int    LANES = 1,
  parameter int    WIDTH = 1
) (
  input logic                        clk,
  input logic                        active,
  input logic [LANES-1:0]            busy,
  input logic [LANES-1:0]            used,
  input logic [LANES-1:0][WIDTH-1:0] value
);

  longint                      cycles;
  longint                      idle_cycles;
  longint                      unused_cycles;
  longint                      changes;
  longint                      idle_changes;
  longint                      busy_toggles;
  longint                      idle_toggles;
  longint                      unused_toggles;
  logic                        active_last;
  logic [LANES-1:0][WIDTH-1:0] value_last;

  initial begin
    cycles = 0;
    idle_cycles = 0;
    unused_cycles = 0;
    changes = 0;
    idle_changes = 0;
    busy_toggles = 0;
    idle_toggles = 0;
    unused_toggles = 0;
    active_last = 1'b0;
  end

  always @(negedge clk) begin
    if (active && active_last) begin
      for (int l = 0; l < LANES; l++) begin
        int toggles;
        bit change;
        toggles = $countones(value[l] ^ value_last[l]);
        change = value[l] !== value_last[l];
        cycles++;
        changes += longint'(change);
        if (busy[l]) begin
          busy_toggles += toggles;
          if (!used[l]) begin
            unused_cycles++;
            unused_toggles += toggles;
          end
        end else begin
          idle_cycles++;
          idle_changes += longint'(change);
          idle_toggles += toggles;
        end
      end
    end
    active_last = active;
    value_last = value;
  end

  function automatic real percent(longint part, longint whole);
    return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  function automatic real mean(longint sum, longint count);
    return count > 0 ? real'(sum) / real'(count) : 0.0;
  endfunction

  final begin
    if (KIND == "free") begin
      $display("PROBE free %s bits=%0d cycles=%0d change=%.2f idle=%.2f idle_change=%.2f toggle=%.2f idle_toggle=%.2f",
               NAME, LANES * WIDTH, cycles, percent(changes, cycles), percent(idle_cycles, cycles),
               percent(idle_changes, cycles), mean(busy_toggles + idle_toggles, cycles),
               mean(idle_toggles, idle_cycles));
    end else begin
      $display("PROBE toggle %s bits=%0d lanes=%0d cycles=%0d busy=%.2f busy_toggle=%.2f idle_toggle=%.2f unused=%.2f unused_toggle=%.2f",
               NAME, LANES * WIDTH, LANES, cycles, percent(cycles - idle_cycles, cycles),
               mean(busy_toggles, cycles - idle_cycles), mean(idle_toggles, idle_cycles),
               percent(unused_cycles, cycles), mean(unused_toggles, unused_cycles));
    end
  end

endmodule

// Duty of one macro's chip enable, split into reads and writes.
module activity_macro #(
  parameter string NAME = "",
  parameter int    INDEX = -1
) (
  input logic clk,
  input logic active,
  input logic ce,
  input logic we
);

  longint cycles;
  longint reads;
  longint writes;
  logic   active_last;

  initial begin
    cycles = 0;
    reads = 0;
    writes = 0;
    active_last = 1'b0;
  end

  always @(negedge clk) begin
    if (active && active_last) begin
      cycles++;
      reads += longint'(ce & ~we);
      writes += longint'(ce & we);
    end
    active_last = active;
  end

  final begin
    real scale;
    scale = cycles > 0 ? 100.0 / real'(cycles) : 0.0;
    $display("PROBE macro %s cycles=%0d ce=%.2f read=%.2f write=%.2f", INDEX < 0 ? NAME : $sformatf("%s%0d", NAME, INDEX),
             cycles, real'(reads + writes) * scale, real'(reads) * scale, real'(writes) * scale);
  end

endmodule

bind tob_tb activity_probe u_activity_probe ();
