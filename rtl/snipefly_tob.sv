// Conditional-order trigger book for one slice of 128 instruments.
module snipefly_tob
  import tob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // GATEWAY, WEST
  input  logic                   gw_order_valid,
  output logic                   gw_order_ready,
  input  logic [159:0]           gw_order_data,
  output logic                   gw_ack_valid,
  input  logic                   gw_ack_ready,
  output logic [63:0]            gw_ack_data,

  // MARKET DATA AND SURVEILLANCE, NORTH
  input  logic                   md_print_valid,
  output logic                   md_print_ready,
  input  logic [63:0]            md_print_data,
  input  logic                   md_state_valid,
  output logic                   md_state_ready,
  input  logic [95:0]            md_state_data,

  // MATCHING CORE, EAST
  output logic                   mc_release_valid,
  input  logic                   mc_release_ready,
  output logic [159:0]           mc_release_data,

  // REGISTER PORT, SOUTH
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // SCAN, SOUTH
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic cfg_core_rst_n;
  logic core_rst;
  logic cfg_rst;

  tob_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  tob_sync u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_core_rst_n)
  );

  assign core_rst = ~core_rst_n;
  assign cfg_rst = ~cfg_core_rst_n;

  // Chains are stitched after placement; the RTL ties the outputs low.
  assign scan_out = '0;

  // LADDER INTERFACE
  logic                 lad_ev_valid;
  ev_op_t               lad_ev_op;
  logic [ROW_ADDR_W-1:0] lad_ev_row;
  logic [PRICE_W-1:0]   lad_ev_price;
  logic                 lad_cancel_ok;
  logic [IDX_W-1:0]     lad_cancel_idx;
  logic [IDX_W-1:0]     lad_cancel_level_head;
  logic [IDX_W-1:0]     lad_cancel_prev;
  logic [STORE_MACROS-1:0][IDX_W-1:0] cand_idx;
  logic [STORE_MACROS-1:0] cand_valid;
  logic                 ladder_init_done;

  logic                 res_valid;
  ev_op_t               res_op;
  logic                 res_accepted;
  logic                 res_reject_full;
  logic                 res_reject_store;
  logic [IDX_W-1:0]     res_new_idx;
  logic                 res_appended;
  logic [IDX_W-1:0]     res_old_tail;
  logic [IDX_W-1:0]     res_level_head;
  logic                 res_cancel_done;
  logic                 res_cancel_deleted;
  logic                 res_cancel_was_tail;
  logic [IDX_W-1:0]     res_cancel_head;
  logic [NLEV_W-1:0]    res_cross_count;
  logic [LEVELS-1:0][IDX_W-1:0] res_cross_head;
  logic [LEVELS-1:0][IDX_W-1:0] res_cross_tail;

  // WORK QUEUE INTERFACE
  logic                 wq_push;
  wi_kind_t             wq_kind;
  logic [INSTR_W-1:0]   wq_instr;
  logic                 wq_dir;
  logic [NLEV_W-1:0]    wq_nlevels;
  logic [LEVELS-1:0][IDX_W-1:0] wq_heads;
  logic [LEVELS-1:0][IDX_W-1:0] wq_tails;
  bands_t               wq_bands;
  logic                 wq_almost_full;

  // ORDER STORE INTERFACE OF THE RELEASE SEQUENCER
  logic                 walk_rd_valid;
  logic [IDX_W-1:0]     walk_rd_idx;
  logic                 walk_rd_grant;
  record_t              walk_rd_data;
  logic                 walk_rd_live;
  logic [1:0]           rel_free_valid;
  logic [1:0][IDX_W-1:0] rel_free_idx;
  logic                 rel_live_clear_valid;
  logic [IDX_W-1:0]     rel_live_clear_idx;
  logic                 rel_link_valid;
  logic [IDX_W-1:0]     rel_link_idx;
  logic [IDX_W-1:0]     rel_link_next;
  logic                 rel_link_ready;

  // STATE PORT
  logic                 st_req;
  logic                 st_we;
  logic [ROW_ADDR_W-1:0] st_addr;
  logic [63:0]          st_wdata;
  logic [63:0]          st_rdata;
  logic                 reg_st_req;
  logic [ROW_ADDR_W-1:0] reg_st_addr;
  logic                 reg_st_ack;
  logic [63:0]          reg_st_rdata;
  logic                 state_init_done;

  // GATE INTERFACE
  logic                 gate_in_valid;
  record_t              gate_in_rec;
  logic [IDX_W-1:0]     gate_in_idx;
  bands_t               gate_in_bands;
  logic                 gate_in_ready;
  logic                 gate_drained;
  logic                 halt_set_valid;
  logic [INSTR_W-1:0]   halt_set_instr;
  logic                 halt_clear_valid;
  logic [INSTR_W-1:0]   halt_clear_instr;
  logic [INSTRUMENTS-1:0] halted;
  logic                 gate_ack_valid;
  logic                 gate_ack_ready;
  logic [63:0]          gate_ack_data;

  // STATUS
  logic                 init_done;
  logic [31:0]          events_count;
  logic [SEQ_W-1:0]     seq_next;
  logic [31:0]          release_count;
  logic [IDX_W:0]       live_count;

  assign init_done = ladder_init_done & state_init_done;

  // INGRESS-TO-STORE WIRING
  logic                 cancel_rd_valid;
  logic [IDX_W-1:0]     cancel_rd_idx;
  record_t              cancel_rd_data;
  logic                 cancel_rd_live;
  logic                 st_wr_valid;
  logic [IDX_W-1:0]     st_wr_idx;
  record_t              st_wr_record;
  logic [1:0]           st_patch_valid;
  logic [1:0]           st_patch_prev;
  logic [1:0][IDX_W-1:0] st_patch_idx;
  logic [1:0][IDX_W-1:0] st_patch_ptr;
  logic                 st_live_clear_valid;
  logic [IDX_W-1:0]     st_live_clear_idx;
  logic                 st_free_valid;
  logic [IDX_W-1:0]     st_free_idx;
  logic                 st_link_allow;
  logic                 st_link_waiting;
  logic [STORE_MACROS-1:0][$clog2(LEVELS + 1)-1:0] st_queue_free;

  // UNITS
  tob_ingress u_ingress (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .gw_order_valid       (gw_order_valid),
    .gw_order_ready       (gw_order_ready),
    .gw_order_data        (gw_order_data),
    .gw_ack_valid         (gw_ack_valid),
    .gw_ack_ready         (gw_ack_ready),
    .gw_ack_data          (gw_ack_data),
    .md_print_valid       (md_print_valid),
    .md_print_ready       (md_print_ready),
    .md_print_data        (md_print_data),
    .md_state_valid       (md_state_valid),
    .md_state_ready       (md_state_ready),
    .md_state_data        (md_state_data),
    .gate_ack_valid       (gate_ack_valid),
    .gate_ack_ready       (gate_ack_ready),
    .gate_ack_data        (gate_ack_data),
    .lad_ev_valid         (lad_ev_valid),
    .lad_ev_op            (lad_ev_op),
    .lad_ev_row           (lad_ev_row),
    .lad_ev_price         (lad_ev_price),
    .lad_cancel_ok        (lad_cancel_ok),
    .lad_cancel_idx       (lad_cancel_idx),
    .lad_cancel_level_head(lad_cancel_level_head),
    .lad_cancel_prev      (lad_cancel_prev),
    .res_valid            (res_valid),
    .res_op               (res_op),
    .res_accepted         (res_accepted),
    .res_reject_full      (res_reject_full),
    .res_reject_store     (res_reject_store),
    .res_new_idx          (res_new_idx),
    .res_appended         (res_appended),
    .res_old_tail         (res_old_tail),
    .res_level_head       (res_level_head),
    .res_cancel_done      (res_cancel_done),
    .res_cancel_deleted   (res_cancel_deleted),
    .res_cancel_was_tail  (res_cancel_was_tail),
    .res_cancel_head      (res_cancel_head),
    .res_cross_count      (res_cross_count),
    .res_cross_head       (res_cross_head),
    .res_cross_tail       (res_cross_tail),
    .wq_push              (wq_push),
    .wq_kind              (wq_kind),
    .wq_instr             (wq_instr),
    .wq_dir               (wq_dir),
    .wq_nlevels           (wq_nlevels),
    .wq_heads             (wq_heads),
    .wq_tails             (wq_tails),
    .wq_bands             (wq_bands),
    .wq_almost_full       (wq_almost_full),
    .cancel_rd_valid      (cancel_rd_valid),
    .cancel_rd_idx        (cancel_rd_idx),
    .cancel_rd_data       (cancel_rd_data),
    .cancel_rd_live       (cancel_rd_live),
    .st_wr_valid          (st_wr_valid),
    .st_wr_idx            (st_wr_idx),
    .st_wr_record         (st_wr_record),
    .st_patch_valid       (st_patch_valid),
    .st_patch_prev        (st_patch_prev),
    .st_patch_idx         (st_patch_idx),
    .st_patch_ptr         (st_patch_ptr),
    .st_live_clear_valid  (st_live_clear_valid),
    .st_live_clear_idx    (st_live_clear_idx),
    .st_free_valid        (st_free_valid),
    .st_free_idx          (st_free_idx),
    .st_link_allow        (st_link_allow),
    .st_link_waiting      (st_link_waiting),
    .st_queue_free        (st_queue_free),
    .events_count         (events_count)
  );

  tob_ladder u_ladder (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .init_done            (ladder_init_done),
    .ev_valid             (lad_ev_valid),
    .ev_op                (lad_ev_op),
    .ev_row               (lad_ev_row),
    .ev_price             (lad_ev_price),
    .cand_idx             (cand_idx),
    .cand_valid           (cand_valid),
    .cancel_ok            (lad_cancel_ok),
    .cancel_idx           (lad_cancel_idx),
    .cancel_level_head    (lad_cancel_level_head),
    .cancel_prev          (lad_cancel_prev),
    .res_valid            (res_valid),
    .res_op               (res_op),
    .res_accepted         (res_accepted),
    .res_reject_full      (res_reject_full),
    .res_reject_store     (res_reject_store),
    .res_new_idx          (res_new_idx),
    .res_appended         (res_appended),
    .res_old_tail         (res_old_tail),
    .res_level_head       (res_level_head),
    .res_cancel_done      (res_cancel_done),
    .res_cancel_deleted   (res_cancel_deleted),
    .res_cancel_was_tail  (res_cancel_was_tail),
    .res_cancel_head      (res_cancel_head),
    .res_cross_count      (res_cross_count),
    .res_cross_head       (res_cross_head),
    .res_cross_tail       (res_cross_tail)
  );

  tob_order_store u_store (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .cand_idx             (cand_idx),
    .cand_valid           (cand_valid),
    .walk_rd_valid        (walk_rd_valid),
    .walk_rd_idx          (walk_rd_idx),
    .walk_rd_grant        (walk_rd_grant),
    .walk_rd_data         (walk_rd_data),
    .walk_rd_live         (walk_rd_live),
    .rel_free_valid       (rel_free_valid),
    .rel_free_idx         (rel_free_idx),
    .rel_live_clear_valid (rel_live_clear_valid),
    .rel_live_clear_idx   (rel_live_clear_idx),
    .rel_link_valid       (rel_link_valid),
    .rel_link_idx         (rel_link_idx),
    .rel_link_next        (rel_link_next),
    .rel_link_ready       (rel_link_ready),
    .cancel_rd_valid      (cancel_rd_valid),
    .cancel_rd_idx        (cancel_rd_idx),
    .cancel_rd_data       (cancel_rd_data),
    .cancel_rd_live       (cancel_rd_live),
    .st_wr_valid          (st_wr_valid),
    .st_wr_idx            (st_wr_idx),
    .st_wr_record         (st_wr_record),
    .st_patch_valid       (st_patch_valid),
    .st_patch_prev        (st_patch_prev),
    .st_patch_idx         (st_patch_idx),
    .st_patch_ptr         (st_patch_ptr),
    .st_live_clear_valid  (st_live_clear_valid),
    .st_live_clear_idx    (st_live_clear_idx),
    .st_free_valid        (st_free_valid),
    .st_free_idx          (st_free_idx),
    .st_link_allow        (st_link_allow),
    .st_link_waiting      (st_link_waiting),
    .st_queue_free        (st_queue_free),
    .live_count           (live_count)
  );

  tob_release u_release (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .wq_push              (wq_push),
    .wq_kind              (wq_kind),
    .wq_instr             (wq_instr),
    .wq_dir               (wq_dir),
    .wq_nlevels           (wq_nlevels),
    .wq_heads             (wq_heads),
    .wq_tails             (wq_tails),
    .wq_bands             (wq_bands),
    .wq_almost_full       (wq_almost_full),
    .walk_rd_valid        (walk_rd_valid),
    .walk_rd_idx          (walk_rd_idx),
    .walk_rd_grant        (walk_rd_grant),
    .walk_rd_data         (walk_rd_data),
    .walk_rd_live         (walk_rd_live),
    .rel_free_valid       (rel_free_valid),
    .rel_free_idx         (rel_free_idx),
    .rel_live_clear_valid (rel_live_clear_valid),
    .rel_live_clear_idx   (rel_live_clear_idx),
    .rel_link_valid       (rel_link_valid),
    .rel_link_idx         (rel_link_idx),
    .rel_link_next        (rel_link_next),
    .rel_link_ready       (rel_link_ready),
    .st_req               (st_req),
    .st_we                (st_we),
    .st_addr              (st_addr),
    .st_wdata             (st_wdata),
    .st_rdata             (st_rdata),
    .gate_in_valid        (gate_in_valid),
    .gate_in_rec          (gate_in_rec),
    .gate_in_idx          (gate_in_idx),
    .gate_in_bands        (gate_in_bands),
    .gate_in_ready        (gate_in_ready),
    .gate_drained         (gate_drained),
    .halt_set_valid       (halt_set_valid),
    .halt_set_instr       (halt_set_instr),
    .halt_clear_valid     (halt_clear_valid),
    .halt_clear_instr     (halt_clear_instr),
    .halted               (halted)
  );

  tob_gate u_gate (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .gate_in_valid        (gate_in_valid),
    .gate_in_rec          (gate_in_rec),
    .gate_in_idx          (gate_in_idx),
    .gate_in_bands        (gate_in_bands),
    .gate_in_ready        (gate_in_ready),
    .gate_drained         (gate_drained),
    .halt_set_valid       (halt_set_valid),
    .halt_set_instr       (halt_set_instr),
    .halt_clear_valid     (halt_clear_valid),
    .halt_clear_instr     (halt_clear_instr),
    .halted               (halted),
    .mc_release_valid     (mc_release_valid),
    .mc_release_ready     (mc_release_ready),
    .mc_release_data      (mc_release_data),
    .gate_ack_valid       (gate_ack_valid),
    .gate_ack_ready       (gate_ack_ready),
    .gate_ack_data        (gate_ack_data),
    .seq_next             (seq_next),
    .release_count        (release_count)
  );

  tob_state_port u_state (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .init_done            (state_init_done),
    .st_req               (st_req),
    .st_we                (st_we),
    .st_addr              (st_addr),
    .st_wdata             (st_wdata),
    .st_rdata             (st_rdata),
    .reg_st_req           (reg_st_req),
    .reg_st_addr          (reg_st_addr),
    .reg_st_ack           (reg_st_ack),
    .reg_st_rdata         (reg_st_rdata)
  );

  tob_regport u_regport (
    .cfg_clk              (cfg_clk),
    .cfg_rst              (cfg_rst),
    .clk                  (clk),
    .rst                  (core_rst),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .init_done            (init_done),
    .seq_next             (seq_next),
    .events_count         (events_count),
    .release_count        (release_count),
    .live_count           (live_count),
    .reg_st_req           (reg_st_req),
    .reg_st_addr          (reg_st_addr),
    .reg_st_ack           (reg_st_ack),
    .reg_st_rdata         (reg_st_rdata)
  );

endmodule
