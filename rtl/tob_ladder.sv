// Ladder engine: row macros, read-row and write-back registers, and the compare-and-shift stage.
module tob_ladder
  import tob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  output logic                              init_done,

  input  logic                              ev_valid,
  input  ev_op_t                            ev_op,
  input  logic [ROW_ADDR_W-1:0]             ev_row,
  input  logic [PRICE_W-1:0]                ev_price,

  input  logic [STORE_MACROS-1:0][IDX_W-1:0] cand_idx,
  input  logic [STORE_MACROS-1:0]           cand_valid,
  input  logic                              cancel_ok,
  input  logic [IDX_W-1:0]                  cancel_idx,
  input  logic [IDX_W-1:0]                  cancel_level_head,
  input  logic [IDX_W-1:0]                  cancel_prev,

  output logic                              res_valid,
  output ev_op_t                            res_op,
  output logic                              res_accepted,
  output logic                              res_reject_full,
  output logic                              res_reject_store,
  output logic [IDX_W-1:0]                  res_new_idx,
  output logic                              res_appended,
  output logic [IDX_W-1:0]                  res_old_tail,
  output logic [IDX_W-1:0]                  res_level_head,
  output logic                              res_cancel_done,
  output logic                              res_cancel_deleted,
  output logic                              res_cancel_was_tail,
  output logic [IDX_W-1:0]                  res_cancel_head,
  output logic [NLEV_W-1:0]                 res_cross_count,
  output logic [LEVELS-1:0][IDX_W-1:0]      res_cross_head,
  output logic [LEVELS-1:0][IDX_W-1:0]      res_cross_tail
);

  localparam int MACRO_W = 2 * LEVEL_W;

  // INIT SWEEP
  logic                  init_busy;
  logic [ROW_ADDR_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + ROW_ADDR_W'(1);
      if (&init_row) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // C2 ROW READ
  logic                  row_read;
  logic                  row_write;
  logic                  c5_read;
  logic                  c5_write;
  logic [ROW_ADDR_W-1:0] c5_row;
  logic                  macro_ce;
  logic [ROW_ADDR_W-1:0] macro_addr;

  assign row_read = ev_valid & ((ev_op == EV_ENTRY) | (ev_op == EV_CANCEL) | (ev_op == EV_PRINT));
  assign row_write = init_busy | c5_write;
  assign macro_ce = row_read | row_write;

  always_comb begin
    if (init_busy) begin
      macro_addr = init_row;
    end else if (c5_write) begin
      macro_addr = c5_row;
    end else begin
      macro_addr = ev_row;
    end
  end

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

  // Reads fall on the even cycle of a slot and writes on the odd one, so they never share a cycle.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(row_read && row_write));
    end
  end
`endif

  // ROW MACROS
  level_t [LEVELS-1:0] back_row;
  logic [LADDER_MACROS-1:0][MACRO_W-1:0] macro_rdata;

  for (genvar m = 0; m < LADDER_MACROS; m++) begin : g_macro
    tob_sram_256x128 u_row (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (row_write),
      .addr    (macro_addr),
      .wdata   (back_row[2*m+1:2*m]),
      .rdata   (macro_rdata[m])
    );
  end

  // C3 STAGE
  logic                  c3_valid;
  logic                  c3_read;
  logic [LEVELS-1:0]     c3_bypass;           // one copy per level
  ev_op_t                c3_op;
  logic [ROW_ADDR_W-1:0] c3_row;
  logic [PRICE_W-1:0]    c3_price;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
      c3_read <= 1'b0;
    end else begin
      c3_valid <= ev_valid;
      c3_read <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      c3_op <= ev_op;
      c3_row <= ev_row;
      c3_price <= ev_price;
    end
  end

  // READ-ROW REGISTER
  // The event one slot ahead writes its row at the end of this event's C3, after this event's macro read, so a
  // read of the same row loads the write-back register, which holds that row during C3, instead of the macro data.
  level_t [LEVELS-1:0] macro_row;
  level_t [LEVELS-1:0] load_row;
  level_t [LEVELS-1:0] read_row;

  assign macro_row = macro_rdata;

  for (genvar j = 0; j < LEVELS; j++) begin : g_bypass
    assign load_row[j] = c3_bypass[j] ? back_row[j] : macro_row[j];
  end

  for (genvar m = 0; m < LADDER_MACROS; m++) begin : g_read_bank
    logic               bank_clk;
    logic [MACRO_W-1:0] bank;

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (c3_read),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= load_row[2*m+1:2*m];
    end

    assign read_row[2*m+1:2*m] = bank;
  end

  // C4 STAGE
  // Price, direction and print fan out across the whole row, so each level gets its own copy. The copies are equal
  // registers, which synthesis keeps only when told to.
  logic                                  c4_valid;
  logic                                  c4_read;
  logic                                  c4_entry;
  logic                                  c4_touched;
  logic                                  c4_cancel;
  logic [LEVELS-1:0]                     c4_print;
  ev_op_t                                c4_op;
  logic [ROW_ADDR_W-1:0]                 c4_row;
  logic [LEVELS-1:0][PRICE_W-1:0]        c4_price;
  logic [LEVELS-1:0]                     c4_falling;

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
      c4_read <= 1'b0;
      c4_entry <= 1'b0;
      c4_touched <= 1'b0;
      c4_cancel <= 1'b0;
      c4_print <= '0;
    end else begin
      c4_valid <= c3_valid;
      c4_read <= c3_read;
      c4_entry <= c3_valid & (c3_op == EV_ENTRY);
      c4_touched <= c3_valid & (c3_op == EV_TOUCHED);
      c4_cancel <= c3_valid & (c3_op == EV_CANCEL);
      c4_print <= {LEVELS{c3_valid & (c3_op == EV_PRINT)}};
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_op <= c3_op;
      c4_row <= c3_row;
      c4_price <= {LEVELS{c3_price}};
      c4_falling <= {LEVELS{c3_row[0]}};
    end
  end

  // BYPASS SELECT
  // Registered at the end of C2 from the row of the event then in C4, which is the one slot ahead.
  always_ff @(posedge clk) begin
    c3_bypass <= {LEVELS{row_read & c4_read & (ev_row == c4_row)}};
  end

  // Bypass only onto the row of the event one slot ahead
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && c3_read) begin
      assert (!(|c3_bypass) || (c5_read && (c3_row == c5_row)));
    end
  end
`endif

  // COMPARE AND SHIFT
  logic [1:0]          rotation;
  level_t [LEVELS-1:0] next_row;
  logic                row_changed;
  logic [1:0]          next_rotation;
  logic                accepted;
  logic                reject_full;
  logic                reject_store;
  logic [IDX_W-1:0]    new_idx;
  logic                appended;
  logic [IDX_W-1:0]    old_tail;
  logic [IDX_W-1:0]    level_head;
  logic                cancel_done;
  logic                cancel_deleted;
  logic                cancel_was_tail;
  logic [IDX_W-1:0]    cancel_head;
  logic [NLEV_W-1:0]   cross_count;
  logic [LEVELS-1:0][IDX_W-1:0] cross_head;
  logic [LEVELS-1:0][IDX_W-1:0] cross_tail;
  logic                clear_row;

  // Zero rows into the write-back register from reset to the end of the sweep, which writes them out.
  assign clear_row = rst | init_busy;

  tob_ladder_engine u_engine (
    .row               (read_row),
    .price             (c4_price),
    .falling           (c4_falling),
    .is_entry          (c4_entry),
    .is_touched        (c4_touched),
    .is_cancel         (c4_cancel),
    .is_print          (c4_print),
    .clear             (clear_row),
    .cand_idx          (cand_idx),
    .cand_valid        (cand_valid),
    .rotation          (rotation),
    .cancel_ok         (cancel_ok),
    .cancel_idx        (cancel_idx),
    .cancel_level_head (cancel_level_head),
    .cancel_prev       (cancel_prev),
    .next_row          (next_row),
    .row_changed       (row_changed),
    .next_rotation     (next_rotation),
    .accepted          (accepted),
    .reject_full       (reject_full),
    .reject_store      (reject_store),
    .new_idx           (new_idx),
    .appended          (appended),
    .old_tail          (old_tail),
    .level_head        (level_head),
    .cancel_done       (cancel_done),
    .cancel_deleted    (cancel_deleted),
    .cancel_was_tail   (cancel_was_tail),
    .cancel_head       (cancel_head),
    .cross_count       (cross_count),
    .cross_head        (cross_head),
    .cross_tail        (cross_tail)
  );

  // WRITE-BACK REGISTER
  logic back_load;

  assign back_load = c4_read | clear_row;

  for (genvar m = 0; m < LADDER_MACROS; m++) begin : g_back_bank
    logic               bank_clk;
    logic [MACRO_W-1:0] bank;

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (back_load),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= next_row[2*m+1:2*m];
    end

    assign back_row[2*m+1:2*m] = bank;
  end

  // C5 STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      c5_read <= 1'b0;
      c5_write <= 1'b0;
      rotation <= '0;
    end else begin
      res_valid <= c4_valid;
      c5_read <= c4_read;
      c5_write <= c4_read & row_changed;
      rotation <= next_rotation;
    end
  end

  always_ff @(posedge clk) begin
    c5_row <= c4_row;
    res_op <= c4_op;
    res_accepted <= accepted;
    res_reject_full <= reject_full;
    res_reject_store <= reject_store;
    res_new_idx <= new_idx;
    res_appended <= appended;
    res_old_tail <= old_tail;
    res_level_head <= level_head;
    res_cancel_done <= cancel_done;
    res_cancel_deleted <= cancel_deleted;
    res_cancel_was_tail <= cancel_was_tail;
    res_cancel_head <= cancel_head;
    res_cross_count <= cross_count;
    res_cross_head <= cross_head;
    res_cross_tail <= cross_tail;
  end

endmodule
