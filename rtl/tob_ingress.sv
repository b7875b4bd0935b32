// Ingress arbiter: accepts one event per two-cycle slot, checks it against the last print and turns
// the ladder results into acks, order-store operations and work items.
module tob_ingress
  import tob_pkg::*;
#(
  parameter int QUEUE_FREE_W = $clog2(LEVELS + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      init_done,

  // GATEWAY AND MARKET DATA
  input  logic                                      gw_order_valid,
  output logic                                      gw_order_ready,
  input  logic [159:0]                              gw_order_data,
  output logic                                      gw_ack_valid,
  input  logic                                      gw_ack_ready,
  output logic [63:0]                               gw_ack_data,
  input  logic                                      md_print_valid,
  output logic                                      md_print_ready,
  input  logic [63:0]                               md_print_data,
  input  logic                                      md_state_valid,
  output logic                                      md_state_ready,
  input  logic [95:0]                               md_state_data,
  input  logic                                      gate_ack_valid,
  output logic                                      gate_ack_ready,
  input  logic [63:0]                               gate_ack_data,

  // LADDER
  output logic                                      lad_ev_valid,
  output ev_op_t                                    lad_ev_op,
  output logic [ROW_ADDR_W-1:0]                     lad_ev_row,
  output logic [PRICE_W-1:0]                        lad_ev_price,
  output logic                                      lad_cancel_ok,
  output logic [IDX_W-1:0]                          lad_cancel_idx,
  output logic [IDX_W-1:0]                          lad_cancel_level_head,
  output logic [IDX_W-1:0]                          lad_cancel_prev,
  input  logic                                      res_valid,
  input  ev_op_t                                    res_op,
  input  logic                                      res_accepted,
  input  logic                                      res_reject_full,
  input  logic                                      res_reject_store,
  input  logic [IDX_W-1:0]                          res_new_idx,
  input  logic                                      res_appended,
  input  logic [IDX_W-1:0]                          res_old_tail,
  input  logic [IDX_W-1:0]                          res_level_head,
  input  logic                                      res_cancel_done,
  input  logic                                      res_cancel_deleted,
  input  logic                                      res_cancel_was_tail,
  input  logic [IDX_W-1:0]                          res_cancel_head,
  input  logic [NLEV_W-1:0]                         res_cross_count,
  input  logic [LEVELS-1:0][IDX_W-1:0]              res_cross_head,
  input  logic [LEVELS-1:0][IDX_W-1:0]              res_cross_tail,

  // WORK QUEUE
  output logic                                      wq_push,
  output wi_kind_t                                  wq_kind,
  output logic [INSTR_W-1:0]                        wq_instr,
  output logic                                      wq_dir,
  output logic [NLEV_W-1:0]                         wq_nlevels,
  output logic [LEVELS-1:0][IDX_W-1:0]              wq_heads,
  output logic [LEVELS-1:0][IDX_W-1:0]              wq_tails,
  output bands_t                                    wq_bands,
  input  logic                                      wq_almost_full,
  output logic [31:0]                               events_count,

  // ORDER STORE
  output logic                                      cancel_rd_valid,
  output logic [IDX_W-1:0]                          cancel_rd_idx,
  input  record_t                                   cancel_rd_data,
  input  logic                                      cancel_rd_live,
  output logic                                      st_wr_valid,
  output logic [IDX_W-1:0]                          st_wr_idx,
  output record_t                                   st_wr_record,
  output logic [1:0]                                st_patch_valid,
  output logic [1:0]                                st_patch_prev,
  output logic [1:0][IDX_W-1:0]                     st_patch_idx,
  output logic [1:0][IDX_W-1:0]                     st_patch_ptr,
  output logic                                      st_live_clear_valid,
  output logic [IDX_W-1:0]                          st_live_clear_idx,
  output logic                                      st_free_valid,
  output logic [IDX_W-1:0]                          st_free_idx,
  output logic                                      st_link_allow,
  input  logic                                      st_link_waiting,
  input  logic [STORE_MACROS-1:0][QUEUE_FREE_W-1:0] st_queue_free
);

  localparam logic [1:0] SRC_GW = 2'd0;
  localparam logic [1:0] SRC_PRINT = 2'd1;
  localparam logic [1:0] SRC_STATE = 2'd2;
  localparam int ACK_DEPTH = 6;
  localparam int ACK_FREE_W = $clog2(ACK_DEPTH + 1);

  // Id, quantity, limit, side and kind of an order wait in one of three slots from C0 to C5. A
  // band update keeps its lower band in the id and its upper band in the limit.
  localparam int BODY_W = 58;

  typedef struct packed {
    logic               valid;
    logic [1:0]         source;
    logic [3:0]         reject;                    // ack code of an early reject, else 0
    ev_op_t             op;
    logic [INSTR_W-1:0] instr;
    logic               dir;
    logic [IDX_W-1:0]   cancel_idx;
    logic [1:0]         slot;
  } stage_t;

  // SLOT PHASE
  logic slot_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_second <= 1'b0;
    end else begin
      slot_second <= ~slot_second;
    end
  end

  // PIPELINE STAGES
  logic               s1_valid;
  logic [1:0]         s1_source;
  logic [INSTR_W-1:0] s1_instr;
  logic               s1_dir;
  logic [IDX_W-1:0]   s1_cancel_idx;
  logic [1:0]         s1_slot;
  stage_t s2;
  stage_t s3;
  stage_t s4;
  stage_t s5;

  // ROOM FOR ANOTHER GATEWAY EVENT
  // Readies are registered, so room is judged in the second cycle of a slot. Every gateway event
  // not yet in C5 may still put two operations into any one queue, and every gateway event in
  // flight still owes an ack. A waiting link adds two, so that it still fits in the next cycle
  // beside the new event; the gateway is held back only when both would not fit.
  logic                         s1_may_op;           // can still create store operations
  logic                         s2_may_op;
  logic                         s3_may_op;
  logic                         s4_may_op;
  logic [STORE_MACROS-1:0][1:0] ops_now;
  logic [3:0]                   ops_pending;
  logic [2:0]                   acks_pending;
  logic [ACK_FREE_W-1:0]        ack_free;
  logic                         queue_room;
  logic                         ack_room;
  logic                         gw_room;

  always_comb begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      ops_now[m] = 2'(st_wr_valid & (st_wr_idx[1:0] == 2'(m)));
      ops_now[m] = ops_now[m] + 2'(st_patch_valid[0] & (st_patch_idx[0][1:0] == 2'(m)));
      ops_now[m] = ops_now[m] + 2'(st_patch_valid[1] & (st_patch_idx[1][1:0] == 2'(m)));
    end
    ops_pending = {2'b0, s1_may_op, 1'b0} + {2'b0, s3_may_op, 1'b0};
    acks_pending = 3'(s1_valid & (s1_source == SRC_GW));
    acks_pending = acks_pending + 3'(s3.valid & (s3.source == SRC_GW));
    acks_pending = acks_pending + 3'(s5.valid & (s5.source == SRC_GW));
    queue_room = 1'b1;
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (5'(st_queue_free[m]) < 5'(ops_now[m]) + 5'(ops_pending) + 5'd2 + {3'd0, st_link_waiting, 1'b0}) begin
        queue_room = 1'b0;
      end
    end
    ack_room = 4'(ack_free) >= 4'(acks_pending) + 4'd1;
    gw_room = queue_room & ack_room;
  end

  // A link from the sequencer may enter a queue in the first cycle of a slot, when no results
  // are out, if it leaves room for the gateway events in flight.
  logic [3:0] link_reserve;

  always_comb begin
    link_reserve = {2'b0, s2_may_op, 1'b0} + {2'b0, s4_may_op, 1'b0} + {2'b0, gw_order_ready, 1'b0} + 4'd1;
    st_link_allow = ~slot_second;
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (5'(st_queue_free[m]) < 5'(link_reserve)) begin
        st_link_allow = 1'b0;
      end
    end
  end

  // PORT GRANT, ROUND ROBIN
  logic [2:0] offer;
  logic [2:0] pick;
  logic [1:0] last_source;
  logic       open;

  assign offer[0] = gw_order_valid & gw_room;
  assign offer[1] = md_print_valid;
  assign offer[2] = md_state_valid;
  assign open = slot_second & init_done & ~wq_almost_full;

  always_comb begin
    pick = '0;
    for (int k = 3; k >= 1; k--) begin
      logic [1:0] port;
      port = 2'((32'(last_source) + 32'(k)) % 32'd3);
      if (offer[port]) begin
        pick = '0;
        pick[port] = 1'b1;
      end
    end
  end

  logic gw_order_ready_q;
  logic md_print_ready_q;
  logic md_state_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gw_order_ready_q <= 1'b0;
      md_print_ready_q <= 1'b0;
      md_state_ready_q <= 1'b0;
    end else begin
      gw_order_ready_q <= open & pick[0];
      md_print_ready_q <= open & pick[1];
      md_state_ready_q <= open & pick[2];
    end
  end

  // The registered readies would still be high in the first cycle of a reset, so the reset masks them.
  assign gw_order_ready = gw_order_ready_q & ~rst;
  assign md_print_ready = md_print_ready_q & ~rst;
  assign md_state_ready = md_state_ready_q & ~rst;

  // C0: ACCEPT AND DECODE
  logic                  take_gw;
  logic                  take_print;
  logic                  take_state;
  logic                  accept;
  logic [1:0]            gw_op;
  logic [31:0]           gw_quantity;
  logic                  bad_quantity;
  logic [1:0]            c0_source;
  logic [INSTR_W-1:0]    c0_instr;
  logic [PRICE_W-1:0]    c0_price;
  logic [ID_W-1:0]       c0_id;
  logic [BODY_W-1:0]     c0_body;
  logic [1:0]            write_slot;

  assign take_gw = gw_order_valid & gw_order_ready;
  assign take_print = md_print_valid & md_print_ready;
  assign take_state = md_state_valid & md_state_ready;
  assign accept = take_gw | take_print | take_state;

  assign gw_op = gw_order_data[GW_OP_HI:GW_OP_LO];
  assign gw_quantity = gw_order_data[GW_QTY_HI:GW_QTY_LO];
  assign bad_quantity = (gw_quantity == '0) | (gw_quantity[31:QTY_W] != '0);

  always_comb begin
    if (gw_order_ready) begin
      c0_source = SRC_GW;
      c0_instr = gw_order_data[GW_INSTR_HI:GW_INSTR_LO];
      c0_price = gw_order_data[GW_TRIGGER_HI:GW_TRIGGER_LO];
      c0_id = gw_order_data[GW_ID_HI:GW_ID_LO];
      c0_body = {gw_quantity[QTY_W-1:0], gw_order_data[GW_LIMIT_HI:GW_LIMIT_LO], gw_order_data[GW_SIDE], gw_order_data[GW_KIND]};
    end else if (md_print_ready) begin
      c0_source = SRC_PRINT;
      c0_instr = md_print_data[MD_PRINT_INSTR_HI:MD_PRINT_INSTR_LO];
      c0_price = md_print_data[PRICE_W-1:0];
      c0_id = '0;
      c0_body = '0;
    end else begin
      c0_source = SRC_STATE;
      c0_instr = md_state_data[MD_STATE_INSTR_HI:MD_STATE_INSTR_LO];
      c0_price = '0;
      c0_id = md_state_data[63:32];
      c0_body = {{QTY_W{1'b0}}, md_state_data[31:0], 2'b00};
    end
  end

  localparam int PAYLOAD_SLOTS = 3;

  logic [ID_W-1:0]   payload_id [PAYLOAD_SLOTS];
  logic [BODY_W-1:0] payload_body [PAYLOAD_SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
    end else if (accept) begin
      write_slot <= (write_slot == 2'(PAYLOAD_SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
    end
    if (accept) begin
      payload_id[write_slot] <= c0_id;
      payload_body[write_slot] <= c0_body;
    end
  end

  // PAYLOAD READS
  // Three slots are indexed by two bits, so the reads pick by compare and never pass the last slot.
  logic [ID_W-1:0]   s3_id;
  logic [ID_W-1:0]   s5_id;
  logic [BODY_W-1:0] s5_body;

  always_comb begin
    s3_id = '0;
    s5_id = '0;
    s5_body = '0;
    for (int k = 0; k < PAYLOAD_SLOTS; k++) begin
      if (s3.slot == 2'(k)) begin
        s3_id = payload_id[k];
      end
      if (s5.slot == 2'(k)) begin
        s5_id = payload_id[k];
        s5_body = payload_body[k];
      end
    end
  end

  // C1 REGISTERS
  logic [1:0]         s1_gw_op;
  logic               s1_bad_quantity;
  logic [1:0]         s1_state_op;
  logic [PRICE_W-1:0] s1_price;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_may_op <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_may_op <= take_gw & ~gw_op[1] & ~((gw_op == GW_OP_ENTRY) & bad_quantity);
    end
    s1_source <= c0_source;
    s1_instr <= c0_instr;
    s1_dir <= gw_order_ready & gw_order_data[GW_DIR];
    s1_cancel_idx <= gw_order_data[GW_INDEX_HI:GW_INDEX_LO];
    s1_slot <= write_slot;
    s1_gw_op <= gw_op;
    s1_bad_quantity <= bad_quantity;
    s1_state_op <= md_state_data[MD_STATE_OP_HI:MD_STATE_OP_LO];
    s1_price <= c0_price;
  end

  // C1: LAST PRINT READ AND COMPARE
  logic               last_valid;
  logic [PRICE_W-1:0] last_price;
  logic               write_last;

  tob_ingress_last_print u_last_print (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_instr   (s1_instr),
    .read_valid   (last_valid),
    .read_price   (last_price),
    .write_enable (write_last),
    .write_instr  (s2.instr),
    .write_price  (lad_ev_price)
  );

  logic   c1_entry;
  logic   c1_touched;
  logic   c1_rising;
  logic   c1_falling;
  logic   c1_dir;
  logic [3:0] c1_reject;
  ev_op_t c1_op;

  always_comb begin
    c1_entry = (s1_source == SRC_GW) & (s1_gw_op == GW_OP_ENTRY);
    c1_touched = s1_dir ? (s1_price >= last_price) : (s1_price <= last_price);
    c1_rising = last_valid & (s1_price > last_price);
    c1_falling = last_valid & (s1_price < last_price);
    c1_dir = (s1_source == SRC_PRINT) ? c1_falling : s1_dir;
    c1_reject = '0;
    c1_op = EV_NONE;
    case (s1_source)
      SRC_GW: begin
        if (s1_gw_op[1]) begin
          c1_reject = ACK_BAD_OP;
        end else if (c1_entry && s1_bad_quantity) begin
          c1_reject = ACK_BAD_QUANTITY;
        end else if (c1_entry && !last_valid) begin
          c1_reject = ACK_NO_PRINT;
        end else if (c1_entry) begin
          c1_op = c1_touched ? EV_TOUCHED : EV_ENTRY;
        end else begin
          c1_op = EV_CANCEL;
        end
      end
      SRC_PRINT: begin
        if (c1_rising || c1_falling) begin
          c1_op = EV_PRINT;
        end
      end
      default: begin
        case (s1_state_op)
          MD_STATE_HALT: c1_op = EV_HALT;
          MD_STATE_RESUME: c1_op = EV_RESUME;
          MD_STATE_BAND: c1_op = EV_BAND;
          default: c1_op = EV_NONE;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2.valid <= 1'b0;
      s2_may_op <= 1'b0;
      lad_ev_valid <= 1'b0;
    end else begin
      s2.valid <= s1_valid;
      s2_may_op <= s1_may_op & (c1_reject == '0);
      lad_ev_valid <= s1_valid;
    end
    s2.source <= s1_source;
    s2.reject <= c1_reject;
    s2.op <= c1_op;
    s2.instr <= s1_instr;
    s2.dir <= c1_dir;
    s2.cancel_idx <= s1_cancel_idx;
    s2.slot <= s1_slot;
    lad_ev_op <= c1_op;
    lad_ev_row <= {s1_instr, c1_dir};
    lad_ev_price <= s1_price;
  end

  // C2: LAST PRINT WRITTEN
  assign write_last = s2.valid & (s2.source == SRC_PRINT);

  // C1 TO C4: CANCEL RECORD
  assign cancel_rd_valid = s1_valid & (s1_source == SRC_GW) & (s1_gw_op == GW_OP_CANCEL);
  assign cancel_rd_idx = s1_cancel_idx;

  logic [IDX_W-1:0] cancel_next;

  tob_ingress_cancel u_cancel (
    .clk               (clk),
    .rst               (rst),
    .read_data         (cancel_rd_data),
    .read_live         (cancel_rd_live),
    .check_valid       (s3.valid & (s3.op == EV_CANCEL)),
    .check_idx         (s3.cancel_idx),
    .check_id          (s3_id),
    .check_instr       (s3.instr),
    .check_dir         (s3.dir),
    .wr_valid          (st_wr_valid),
    .wr_idx            (st_wr_idx),
    .wr_record         (st_wr_record),
    .patch_valid       (st_patch_valid),
    .patch_prev        (st_patch_prev),
    .patch_idx         (st_patch_idx),
    .patch_ptr         (st_patch_ptr),
    .live_clear_valid  (st_live_clear_valid),
    .live_clear_idx    (st_live_clear_idx),
    .cancel_ok         (lad_cancel_ok),
    .cancel_idx        (lad_cancel_idx),
    .cancel_level_head (lad_cancel_level_head),
    .cancel_prev       (lad_cancel_prev),
    .cancel_next       (cancel_next)
  );

  // C3 TO C5 STAGES
  logic [IDX_W-1:0] s5_prev;
  logic [IDX_W-1:0] s5_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s3_may_op <= 1'b0;
      s4_may_op <= 1'b0;
    end else begin
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
      s3_may_op <= s2_may_op;
      s4_may_op <= s3_may_op;
    end
    s5_prev <= lad_cancel_prev;
    s5_next <= cancel_next;
  end

  // C5: RESULTS
  logic                 c5_gw;
  logic                 c5_entry;
  logic                 c5_cancel;
  logic                 c5_new;
  logic                 c5_append;
  logic                 c5_done;
  logic                 c5_not_head;
  logic                 c5_unlink;
  logic                 c5_free;
  logic                 head_free;
  logic [IDX_W-1:0]     head_free_idx;

  assign c5_gw = s5.valid & (s5.source == SRC_GW) & (s5.reject == '0);
  assign c5_entry = c5_gw & ((s5.op == EV_ENTRY) | (s5.op == EV_TOUCHED));
  assign c5_cancel = c5_gw & (s5.op == EV_CANCEL);
  assign c5_new = c5_entry & res_accepted;
  assign c5_append = c5_new & (s5.op == EV_ENTRY) & res_appended;
  assign c5_done = c5_cancel & res_cancel_done;
  assign c5_not_head = s5.cancel_idx != res_cancel_head;
  assign c5_unlink = c5_done & ~res_cancel_deleted & c5_not_head;
  assign c5_free = c5_done & (res_cancel_deleted | c5_not_head);

  // NEW RECORD AND UNLINK
  always_comb begin
    st_wr_valid = c5_new;
    st_wr_idx = res_new_idx;
    st_wr_record.client_id = s5_id;
    st_wr_record.quantity = s5_body[57:34];
    st_wr_record.limit = s5_body[33:2];
    st_wr_record.next = '0;
    st_wr_record.prev = c5_append ? res_old_tail : '0;
    st_wr_record.level_head = (s5.op == EV_TOUCHED) ? res_new_idx : res_level_head;
    st_wr_record.instrument = s5.instr;
    st_wr_record.side = s5_body[1];
    st_wr_record.kind = s5_body[0];
    st_wr_record.direction = s5.dir;

    st_patch_valid[0] = c5_append | c5_unlink;
    st_patch_prev[0] = 1'b0;
    st_patch_idx[0] = c5_append ? res_old_tail : s5_prev;
    st_patch_ptr[0] = c5_append ? res_new_idx : s5_next;
    st_patch_valid[1] = c5_unlink & ~res_cancel_was_tail;
    st_patch_prev[1] = 1'b1;
    st_patch_idx[1] = s5_next;
    st_patch_ptr[1] = s5_prev;

    st_live_clear_valid = c5_done;
    st_live_clear_idx = s5.cancel_idx;
  end

  // FREES
  // A deleted level can free both the cancelled record and its dead head. The head goes one
  // cycle later, when no results are out, so the store needs a single free port here.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_free <= 1'b0;
    end else begin
      head_free <= c5_done & res_cancel_deleted & c5_not_head;
    end
    head_free_idx <= res_cancel_head;
  end

  assign st_free_valid = c5_free | head_free;
  assign st_free_idx = c5_free ? s5.cancel_idx : head_free_idx;

  // ACKS
  logic [3:0]       ack_code;
  logic [IDX_W-1:0] ack_idx;

  always_comb begin
    if (s5.reject != '0) begin
      ack_code = s5.reject;
    end else if (s5.op == EV_CANCEL) begin
      ack_code = res_cancel_done ? ACK_CANCELLED : ACK_CANCEL_UNKNOWN;
    end else if (res_reject_store) begin
      ack_code = ACK_STORE_FULL;
    end else if (res_reject_full) begin
      ack_code = ACK_LADDER_FULL;
    end else if (s5.op == EV_TOUCHED) begin
      ack_code = ACK_TRIGGERED;
    end else begin
      ack_code = ACK_RESTING;
    end
    if (c5_cancel) begin
      ack_idx = s5.cancel_idx;
    end else if (c5_new) begin
      ack_idx = res_new_idx;
    end else begin
      ack_idx = '0;
    end
  end

  tob_ingress_ack #(
    .DEPTH (ACK_DEPTH)
  ) u_ack (
    .clk            (clk),
    .rst            (rst),
    .push           (s5.valid & (s5.source == SRC_GW)),
    .push_data      ({ack_code, ack_idx, s5.instr, s5.dir, s5_id}),
    .free_count     (ack_free),
    .gate_ack_valid (gate_ack_valid),
    .gate_ack_ready (gate_ack_ready),
    .gate_ack_data  (gate_ack_data),
    .gw_ack_valid   (gw_ack_valid),
    .gw_ack_ready   (gw_ack_ready),
    .gw_ack_data    (gw_ack_data)
  );

  // WORK ITEMS AND MARKERS
  logic c5_crossed;
  logic c5_touched;
  logic c5_marker;

  assign c5_crossed = s5.valid & (s5.op == EV_PRINT) & (res_cross_count != '0);
  assign c5_touched = c5_new & (s5.op == EV_TOUCHED);
  assign c5_marker = s5.valid & ((s5.op == EV_HALT) | (s5.op == EV_RESUME) | (s5.op == EV_BAND));

  always_comb begin
    wq_push = c5_crossed | c5_touched | c5_marker;
    case (s5.op)
      EV_HALT: wq_kind = WI_HALT;
      EV_RESUME: wq_kind = WI_RESUME;
      EV_BAND: wq_kind = WI_BAND;
      default: wq_kind = WI_ITEM;
    endcase
    wq_instr = s5.instr;
    wq_dir = s5.dir;
    wq_bands.lower = s5_id;
    wq_bands.upper = s5_body[33:2];
    if (c5_touched) begin
      wq_nlevels = NLEV_W'(1);
      wq_heads = '0;
      wq_tails = '0;
      wq_heads[0] = res_new_idx;
      wq_tails[0] = res_new_idx;
    end else begin
      wq_nlevels = res_cross_count;
      wq_heads = res_cross_head;
      wq_tails = res_cross_tail;
    end
  end

  // ACCEPTED EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      events_count <= '0;
      last_source <= 2'd2;
    end else if (accept) begin
      events_count <= events_count + 32'd1;
      last_source <= c0_source;
    end
  end

endmodule
