// Order store: four record macros with their queues, allocation bitmaps and the live bits.
module tob_order_store
  import tob_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  localparam int FREE_W = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // CANDIDATES FOR THE LADDER
  output logic [STORE_MACROS-1:0][IDX_W-1:0]  cand_idx,
  output logic [STORE_MACROS-1:0]             cand_valid,

  // RELEASE SEQUENCER
  input  logic                                walk_rd_valid,
  input  logic [IDX_W-1:0]                    walk_rd_idx,
  output logic                                walk_rd_grant,
  output record_t                             walk_rd_data,
  output logic                                walk_rd_live,
  input  logic [1:0]                          rel_free_valid,
  input  logic [1:0][IDX_W-1:0]               rel_free_idx,
  input  logic                                rel_live_clear_valid,
  input  logic [IDX_W-1:0]                    rel_live_clear_idx,
  input  logic                                rel_link_valid,
  input  logic [IDX_W-1:0]                    rel_link_idx,
  input  logic [IDX_W-1:0]                    rel_link_next,
  output logic                                rel_link_ready,
  output logic [IDX_W:0]                      live_count,

  // INGRESS
  input  logic                                cancel_rd_valid,
  input  logic [IDX_W-1:0]                    cancel_rd_idx,
  output record_t                             cancel_rd_data,
  output logic                                cancel_rd_live,
  input  logic                                st_wr_valid,
  input  logic [IDX_W-1:0]                    st_wr_idx,
  input  record_t                             st_wr_record,
  input  logic [1:0]                          st_patch_valid,
  input  logic [1:0]                          st_patch_prev,
  input  logic [1:0][IDX_W-1:0]               st_patch_idx,
  input  logic [1:0][IDX_W-1:0]               st_patch_ptr,
  input  logic                                st_live_clear_valid,
  input  logic [IDX_W-1:0]                    st_live_clear_idx,
  input  logic                                st_free_valid,
  input  logic [IDX_W-1:0]                    st_free_idx,
  input  logic                                st_link_allow,
  output logic                                st_link_waiting,
  output logic [STORE_MACROS-1:0][FREE_W-1:0] st_queue_free
);

  // READ REQUESTS
  logic [1:0] walk_macro;
  logic [1:0] cancel_macro;
  logic [1:0] walk_macro_q;
  logic [1:0] cancel_macro_q;
  logic [IDX_W-1:0] walk_idx_q;
  logic [IDX_W-1:0] cancel_idx_q;
  logic       link_go;

  assign walk_macro = walk_rd_idx[1:0];
  assign cancel_macro = cancel_rd_idx[1:0];
  assign walk_rd_grant = walk_rd_valid & ~(cancel_rd_valid & (cancel_macro == walk_macro));

  assign rel_link_ready = st_link_allow;
  assign link_go = rel_link_valid & st_link_allow;
  assign st_link_waiting = rel_link_valid & ~st_link_allow;

  always_ff @(posedge clk) begin
    walk_macro_q <= walk_macro;
    walk_idx_q <= walk_rd_idx;
    cancel_macro_q <= cancel_macro;
    cancel_idx_q <= cancel_rd_idx;
  end

  // BANKS
  // Lane 0 takes the new record or the prev patch of a cancel, lane 1 the next patch of an
  // append or cancel, or a link from the sequencer in the cycles between results.
  record_t [STORE_MACROS-1:0]    bank_data;
  logic [STORE_MACROS-1:0][7:0]  bank_cand_addr;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_bank
    logic [1:0]            insert_valid;
    logic [1:0][7:0]       insert_addr;
    logic [1:0]            insert_prev;
    logic [1:0][IDX_W-1:0] insert_pointer;
    logic [2:0]            free_valid;
    logic [2:0][7:0]       free_addr;

    always_comb begin
      insert_valid[0] = (st_wr_valid & (st_wr_idx[1:0] == 2'(m))) | (st_patch_valid[1] & (st_patch_idx[1][1:0] == 2'(m)));
      insert_addr[0] = st_wr_valid ? st_wr_idx[IDX_W-1:2] : st_patch_idx[1][IDX_W-1:2];
      insert_prev[0] = st_patch_prev[1];
      insert_pointer[0] = st_patch_ptr[1];
      insert_valid[1] = (st_patch_valid[0] & (st_patch_idx[0][1:0] == 2'(m))) | (link_go & (rel_link_idx[1:0] == 2'(m)));
      insert_addr[1] = st_patch_valid[0] ? st_patch_idx[0][IDX_W-1:2] : rel_link_idx[IDX_W-1:2];
      insert_prev[1] = st_patch_valid[0] & st_patch_prev[0];
      insert_pointer[1] = st_patch_valid[0] ? st_patch_ptr[0] : rel_link_next;
      free_valid[0] = rel_free_valid[0] & (rel_free_idx[0][1:0] == 2'(m));
      free_addr[0] = rel_free_idx[0][IDX_W-1:2];
      free_valid[1] = rel_free_valid[1] & (rel_free_idx[1][1:0] == 2'(m));
      free_addr[1] = rel_free_idx[1][IDX_W-1:2];
      free_valid[2] = st_free_valid & (st_free_idx[1:0] == 2'(m));
      free_addr[2] = st_free_idx[IDX_W-1:2];
    end

    tob_store_bank #(
      .DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .cancel_req     (cancel_rd_valid & (cancel_macro == 2'(m))),
      .cancel_addr    (cancel_rd_idx[IDX_W-1:2]),
      .walk_req       (walk_rd_grant & (walk_macro == 2'(m))),
      .walk_addr      (walk_rd_idx[IDX_W-1:2]),
      .read_data      (bank_data[m]),
      .insert_valid   (insert_valid),
      .insert_addr    (insert_addr),
      .insert_full    (st_wr_valid),
      .insert_prev    (insert_prev),
      .insert_record  (st_wr_record),
      .insert_pointer (insert_pointer),
      .free_count     (st_queue_free[m])
    );

    tob_store_alloc #(
      .FREE_PORTS (3)
    ) u_alloc (
      .clk        (clk),
      .rst        (rst),
      .pop        (st_wr_valid & (st_wr_idx[1:0] == 2'(m))),
      .free_valid (free_valid),
      .free_addr  (free_addr),
      .cand_addr  (bank_cand_addr[m]),
      .cand_valid (cand_valid[m])
    );

    assign cand_idx[m] = {bank_cand_addr[m], 2'(m)};
  end

  // READ DATA
  assign walk_rd_data = bank_data[walk_macro_q];
  assign cancel_rd_data = bank_data[cancel_macro_q];

  // LIVE BITS
  logic [1:0] read_live;

  tob_store_live u_live (
    .clk         (clk),
    .rst         (rst),
    .set_valid   (st_wr_valid),
    .set_idx     (st_wr_idx),
    .clear_valid ({rel_live_clear_valid, st_live_clear_valid}),
    .clear_idx   ({rel_live_clear_idx, st_live_clear_idx}),
    .read_idx    ({cancel_idx_q, walk_idx_q}),
    .read_live   (read_live),
    .live_count  (live_count)
  );

  assign walk_rd_live = read_live[0];
  assign cancel_rd_live = read_live[1];

endmodule
