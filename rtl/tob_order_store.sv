// Order store: four record macros with a shared operation queue, allocation bitmaps and live bits.
module tob_order_store
  import tob_pkg::*;
#(
  parameter int QUEUE_DEPTH = LEVELS,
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

  // QUEUE LANES
  // Lane 0 takes the new record or the prev patch of a cancel, lane 1 the next patch of an
  // append or cancel, or a link from the sequencer in the cycles between results.
  logic [1:0]                  lane_valid;
  logic [1:0][IDX_W-1:0]       lane_idx;
  logic [1:0]                  lane_prev;
  logic [1:0][IDX_W-1:0]       lane_ptr;

  always_comb begin
    lane_valid[0] = st_patch_valid[1] & ~st_wr_valid;
    lane_idx[0] = st_patch_idx[1];
    lane_prev[0] = st_patch_prev[1];
    lane_ptr[0] = st_patch_ptr[1];
    lane_valid[1] = st_patch_valid[0] | link_go;
    lane_idx[1] = st_patch_valid[0] ? st_patch_idx[0] : rel_link_idx;
    lane_prev[1] = st_patch_valid[0] & st_patch_prev[0];
    lane_ptr[1] = st_patch_valid[0] ? st_patch_ptr[0] : rel_link_next;
  end

  // WHOLE RECORDS
  // Every queued change of a record sits in exactly one entry: a patch for a record that waits
  // here is applied to it, and a new record drops the patches queued for its index.
  localparam int RECORD_SLOTS = 5;
  localparam int PATCH_SLOTS = LEVELS;
  localparam int PATCH_FREE_W = $clog2(PATCH_SLOTS + 1);

  logic [1:0]                              record_taken;
  logic [1:0]                              record_hit;
  record_t [1:0]                           record_data;
  logic                                    drain_valid;
  logic [IDX_W-1:0]                        drain_idx;
  record_t                                 drain_record;
  logic [STORE_MACROS-1:0]                 drain_done;
  logic [$clog2(RECORD_SLOTS + 1)-1:0]     record_free;

  tob_store_records #(
    .DEPTH (RECORD_SLOTS)
  ) u_records (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (st_wr_valid),
    .write_idx    (st_wr_idx),
    .write_record (st_wr_record),
    .patch_valid  (lane_valid),
    .patch_idx    (lane_idx),
    .patch_prev   (lane_prev),
    .patch_ptr    (lane_ptr),
    .patch_taken  (record_taken),
    .read_idx     ({cancel_idx_q, walk_idx_q}),
    .read_hit     (record_hit),
    .read_data    (record_data),
    .drain_valid  (drain_valid),
    .drain_idx    (drain_idx),
    .drain_record (drain_record),
    .drain_done   (|drain_done),
    .free_count   (record_free)
  );

  // POINTER PATCHES, ONE QUEUE PER MACRO
  // Each macro runs its own read-modify-write, so up to four patches are under way at once.
  logic [STORE_MACROS-1:0][1:0]             fwd_next_valid;
  logic [STORE_MACROS-1:0][1:0][IDX_W-1:0]  fwd_next;
  logic [STORE_MACROS-1:0][1:0]             fwd_prev_valid;
  logic [STORE_MACROS-1:0][1:0][IDX_W-1:0]  fwd_prev;
  logic [STORE_MACROS-1:0]                  rmw_read_valid;
  logic [STORE_MACROS-1:0][7:0]             rmw_read_addr;
  logic [STORE_MACROS-1:0]                  rmw_read_done;
  logic [STORE_MACROS-1:0]                  rmw_write_valid;
  logic [STORE_MACROS-1:0]                  rmw_next_valid;
  logic [STORE_MACROS-1:0][IDX_W-1:0]       rmw_next;
  logic [STORE_MACROS-1:0]                  rmw_prev_valid;
  logic [STORE_MACROS-1:0][IDX_W-1:0]       rmw_prev;
  logic [STORE_MACROS-1:0]                  rmw_write_done;
  logic [STORE_MACROS-1:0][PATCH_FREE_W-1:0] patch_free;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_patches
    logic [1:0]      queue_lane_valid;
    logic [1:0][7:0] queue_lane_addr;
    logic [1:0]      queue_read_valid;

    always_comb begin
      for (int l = 0; l < 2; l++) begin
        queue_lane_valid[l] = lane_valid[l] & ~record_taken[l] & (lane_idx[l][1:0] == 2'(m));
        queue_lane_addr[l] = lane_idx[l][IDX_W-1:2];
      end
      queue_read_valid[0] = walk_macro_q == 2'(m);
      queue_read_valid[1] = cancel_macro_q == 2'(m);
    end

    tob_store_patches #(
      .DEPTH (PATCH_SLOTS)
    ) u_patches (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .patch_valid     (queue_lane_valid),
      .patch_addr      (queue_lane_addr),
      .patch_prev      (lane_prev),
      .patch_ptr       (lane_ptr),
      .drop_valid      (st_wr_valid & (st_wr_idx[1:0] == 2'(m))),
      .drop_addr       (st_wr_idx[IDX_W-1:2]),
      .read_valid      (queue_read_valid),
      .read_addr       ({cancel_idx_q[IDX_W-1:2], walk_idx_q[IDX_W-1:2]}),
      .fwd_next_valid  (fwd_next_valid[m]),
      .fwd_next        (fwd_next[m]),
      .fwd_prev_valid  (fwd_prev_valid[m]),
      .fwd_prev        (fwd_prev[m]),
      .rmw_read_valid  (rmw_read_valid[m]),
      .rmw_read_addr   (rmw_read_addr[m]),
      .rmw_read_done   (rmw_read_done[m]),
      .rmw_write_valid (rmw_write_valid[m]),
      .rmw_next_valid  (rmw_next_valid[m]),
      .rmw_next        (rmw_next[m]),
      .rmw_prev_valid  (rmw_prev_valid[m]),
      .rmw_prev        (rmw_prev[m]),
      .rmw_write_done  (rmw_write_done[m]),
      .free_count      (patch_free[m])
    );
  end

  // ROOM REPORTED TO THE INGRESS
  // The ingress reserves two operations in every macro for each event in flight, and an event
  // brings at most one new record, so a record slot counts for two. Each macro reports the room
  // of its own patch queue.
  logic [4:0] record_room;
  logic [STORE_MACROS-1:0][4:0] room;

  always_comb begin
    record_room = 5'(record_free) * 5'd2;
    for (int m = 0; m < STORE_MACROS; m++) begin
      room[m] = 5'(QUEUE_DEPTH);
      if (record_room < room[m]) begin
        room[m] = record_room;
      end
      if (5'(patch_free[m]) < room[m]) begin
        room[m] = 5'(patch_free[m]);
      end
    end
  end

  // BANKS
  logic [STORE_MACROS-1:0][7:0] bank_read_addr;
  record_t [STORE_MACROS-1:0]   bank_data;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_bank
    logic [2:0]       free_valid;
    logic [2:0][7:0]  free_addr;
    logic [7:0]       cand_addr;

    tob_store_bank u_bank (
      .clk            (clk),
      .scan_en        (scan_en),
      .cancel_req     (cancel_rd_valid & (cancel_macro == 2'(m))),
      .cancel_addr    (cancel_rd_idx[IDX_W-1:2]),
      .walk_req       (walk_rd_grant & (walk_macro == 2'(m))),
      .walk_addr      (walk_rd_idx[IDX_W-1:2]),
      .rmw_write_req  (rmw_write_valid[m]),
      .rmw_next_valid (rmw_next_valid[m]),
      .rmw_next       (rmw_next[m]),
      .rmw_prev_valid (rmw_prev_valid[m]),
      .rmw_prev       (rmw_prev[m]),
      .rmw_write_done (rmw_write_done[m]),
      .write_req      (drain_valid & (drain_idx[1:0] == 2'(m))),
      .write_addr     (drain_idx[IDX_W-1:2]),
      .write_record   (drain_record),
      .write_done     (drain_done[m]),
      .rmw_read_req   (rmw_read_valid[m]),
      .rmw_read_addr  (rmw_read_addr[m]),
      .rmw_read_done  (rmw_read_done[m]),
      .read_addr      (bank_read_addr[m]),
      .read_data      (bank_data[m])
    );

    always_comb begin
      free_valid[0] = rel_free_valid[0] & (rel_free_idx[0][1:0] == 2'(m));
      free_addr[0] = rel_free_idx[0][IDX_W-1:2];
      free_valid[1] = rel_free_valid[1] & (rel_free_idx[1][1:0] == 2'(m));
      free_addr[1] = rel_free_idx[1][IDX_W-1:2];
      free_valid[2] = st_free_valid & (st_free_idx[1:0] == 2'(m));
      free_addr[2] = st_free_idx[IDX_W-1:2];
    end

    tob_store_alloc #(
      .FREE_PORTS (3)
    ) u_alloc (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .pop        (st_wr_valid & (st_wr_idx[1:0] == 2'(m))),
      .free_valid (free_valid),
      .free_addr  (free_addr),
      .cand_addr  (cand_addr),
      .cand_valid (cand_valid[m])
    );

    assign cand_idx[m] = {cand_addr, 2'(m)};
    assign st_queue_free[m] = FREE_W'(room[m]);
  end

  // READ DATA
  // A whole record waiting in the queue replaces the word from the macro, else queued pointer
  // patches are merged into it. Only the queue of the macro read can hit.
  logic [1:0]            any_next_valid;
  logic [1:0][IDX_W-1:0] any_next;
  logic [1:0]            any_prev_valid;
  logic [1:0][IDX_W-1:0] any_prev;

  always_comb begin
    any_next_valid = '0;
    any_next = '0;
    any_prev_valid = '0;
    any_prev = '0;
    for (int m = 0; m < STORE_MACROS; m++) begin
      any_next_valid = any_next_valid | fwd_next_valid[m];
      any_next = any_next | fwd_next[m];
      any_prev_valid = any_prev_valid | fwd_prev_valid[m];
      any_prev = any_prev | fwd_prev[m];
    end
  end

  always_comb begin
    walk_rd_data = bank_data[walk_macro_q];
    if (any_next_valid[0]) begin
      walk_rd_data.next = any_next[0];
    end
    if (any_prev_valid[0]) begin
      walk_rd_data.prev = any_prev[0];
    end
    if (record_hit[0]) begin
      walk_rd_data = record_data[0];
    end
    cancel_rd_data = bank_data[cancel_macro_q];
    if (any_next_valid[1]) begin
      cancel_rd_data.next = any_next[1];
    end
    if (any_prev_valid[1]) begin
      cancel_rd_data.prev = any_prev[1];
    end
    if (record_hit[1]) begin
      cancel_rd_data = record_data[1];
    end
  end

  // LIVE BITS
  // Each macro serves at most one read a cycle, so the bits are read at the macro's own
  // address and the two clients pick their macro's bit.
  logic [STORE_MACROS-1:0] read_live;

  tob_store_live u_live (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (st_wr_valid | st_live_clear_valid),
    .write_idx   (st_wr_valid ? st_wr_idx : st_live_clear_idx),
    .write_value (st_wr_valid),
    .clear_valid (rel_live_clear_valid),
    .clear_idx   (rel_live_clear_idx),
    .read_addr   (bank_read_addr),
    .read_live   (read_live),
    .live_count  (live_count)
  );

  assign walk_rd_live = read_live[walk_macro_q];
  assign cancel_rd_live = read_live[cancel_macro_q];

`ifndef SYNTHESIS
  // RESET SEEN, SIMULATION ONLY
  // The synchronized reset reaches the logic two cycles after rst_n falls, so before it the registers
  // hold whatever the simulation started with. The assertions judge state only after the first reset.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A new record and a cancel never finish in the same cycle, so they share the live bits'
  // write port.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(st_wr_valid && st_live_clear_valid));
    end
  end
`endif

endmodule
