// Single-cycle compare and shift of one ladder row.
module tob_ladder_engine
  import tob_pkg::*;
(
  input  level_t [LEVELS-1:0]                    row,
  input  logic [LEVELS-1:0][PRICE_W-1:0]         price,              // one copy per level
  input  logic [LEVELS-1:0]                      falling,            // one copy per level
  input  logic                                   is_entry,
  input  logic                                   is_touched,
  input  logic                                   is_cancel,
  input  logic [LEVELS-1:0]                      is_print,           // one copy per level
  input  logic                                   clear,
  input  logic [STORE_MACROS-1:0][IDX_W-1:0]     cand_idx,
  input  logic [STORE_MACROS-1:0]                cand_valid,
  input  logic [1:0]                             rotation,
  input  logic                                   cancel_ok,
  input  logic [IDX_W-1:0]                       cancel_idx,
  input  logic [IDX_W-1:0]                       cancel_level_head,
  input  logic [IDX_W-1:0]                       cancel_prev,
  output level_t [LEVELS-1:0]                    next_row,
  output logic                                   row_changed,
  output logic [1:0]                             next_rotation,
  output logic                                   accepted,
  output logic                                   reject_full,
  output logic                                   reject_store,
  output logic [IDX_W-1:0]                       new_idx,
  output logic                                   appended,
  output logic [IDX_W-1:0]                       old_tail,
  output logic [IDX_W-1:0]                       level_head,
  output logic                                   cancel_done,
  output logic                                   cancel_deleted,
  output logic                                   cancel_was_tail,
  output logic [IDX_W-1:0]                       cancel_head,
  output logic [NLEV_W-1:0]                      cross_count,
  output logic [LEVELS-1:0][IDX_W-1:0]           cross_head,
  output logic [LEVELS-1:0][IDX_W-1:0]           cross_tail
);

  localparam int SHIFT_STAGES = $clog2(LEVELS);

  // First valid candidate from a start macro
  function automatic logic [1:0] pick_macro(input logic [STORE_MACROS-1:0] valid, input logic [1:0] start);
    logic [1:0] macro;
    pick_macro = start;
    for (int offset = STORE_MACROS - 1; offset >= 0; offset--) begin
      macro = start + 2'(offset);
      if (valid[macro]) begin
        pick_macro = macro;
      end
    end
  endfunction

  // Ones of a thermometer code
  function automatic logic [NLEV_W-1:0] thermometer_count(input logic [LEVELS-1:0] code);
    logic [LEVELS:0] padded;
    padded = {1'b0, code};
    thermometer_count = '0;
    for (int i = 1; i <= LEVELS; i++) begin
      if (padded[i-1] && !padded[i]) begin
        thermometer_count = thermometer_count | NLEV_W'(i);
      end
    end
  endfunction

  // LEVEL COMPARES
  logic [LEVELS-1:0] used;
  logic [LEVELS-1:0] equal;
  logic [LEVELS-1:0] nearer;                 // strictly nearer the last print than the event price
  logic [LEVELS-1:0] crossed;                // reached by a print at the event price
  logic [LEVELS-1:0] head_match;
  logic [LEVELS-1:0] single;
  logic [LEVELS-1:0] moves_tail;
  logic [LEVELS-1:0][IDX_W-1:0] tail_cand;
  level_t [LEVELS-1:0] modified;

  for (genvar j = 0; j < LEVELS; j++) begin : g_compare
    logic lower;
    logic higher;
    logic same;
    logic [1:0] tail_macro;

    tob_ladder_compare u_compare (
      .level_price (row[j].price),
      .event_price (price[j]),
      .lower       (lower),
      .higher      (higher),
      .equal       (same)
    );

    assign used[j] = |row[j].count;
    assign equal[j] = used[j] & same;
    assign nearer[j] = used[j] & (falling[j] ? higher : lower);
    assign crossed[j] = used[j] & (falling[j] ? ~lower : ~higher);

    assign head_match[j] = row[j].head == cancel_level_head;
    assign single[j] = row[j].count == COUNT_W'(1);
    assign moves_tail[j] = (row[j].tail == cancel_idx) & (row[j].head != cancel_idx);

    // The append candidate depends on this level's own tail only, so it is ready before the compare resolves.
    assign tail_macro = pick_macro(cand_valid, row[j].tail[1:0] + 2'd1);
    assign tail_cand[j] = cand_idx[tail_macro];

    // Level after an append or a cancel that keeps it
    always_comb begin
      modified[j] = row[j];
      if (is_entry) begin
        modified[j].tail = tail_cand[j];
        modified[j].count = row[j].count + COUNT_W'(1);
      end else begin
        modified[j].count = row[j].count - COUNT_W'(1);
        if (moves_tail[j]) begin
          modified[j].tail = cancel_prev;
        end
      end
    end
  end

  // DECISIONS
  logic any_cand;
  logic found;
  logic full;
  logic append_go;
  logic insert_go;
  logic cancel_go;
  logic [LEVELS-1:0] cancel_match;
  logic delete_go;
  logic clear_all;
  logic [NLEV_W-1:0] crossing;
  logic [1:0] new_macro;
  logic [IDX_W-1:0] new_head;

  assign any_cand = |cand_valid;
  assign found = |equal;
  assign full = used[LEVELS-1];

  assign append_go = is_entry & any_cand;
  assign insert_go = is_entry & any_cand & ~found & ~full;
  assign cancel_go = is_cancel & cancel_ok;
  assign cancel_match = equal & head_match;
  assign delete_go = cancel_go & |(cancel_match & single);
  assign clear_all = clear | (is_print[0] & crossed[LEVELS-1]);

  assign crossing = thermometer_count(crossed);

  assign new_macro = pick_macro(cand_valid, rotation);
  assign new_head = cand_idx[new_macro];

  // NEW LEVEL, ONE COPY PER SLOT
  level_t [LEVELS-1:0] new_level;

  for (genvar j = 0; j < LEVELS; j++) begin : g_new_level
    assign new_level[j].price = price[j];
    assign new_level[j].head = new_head;
    assign new_level[j].tail = new_head;
    assign new_level[j].count = COUNT_W'(1);
  end

  // SHIFTER
  // Largest step first, so that the one-level step with the late crossing and delete selects comes last.
  // Each slot has its own print copy, which keeps the selects of a stage apart at 64 loads each.
  level_t [LEVELS-1:0] stage_row [SHIFT_STAGES+1];

  assign stage_row[0] = row;

  for (genvar s = 0; s < SHIFT_STAGES; s++) begin : g_stage
    localparam int STEP = 1 << (SHIFT_STAGES - 1 - s);

    for (genvar j = 0; j < LEVELS; j++) begin : g_slot
      logic select;

      if (STEP == 1) begin : g_last
        assign select = (is_print[j] & crossing[0]) | (delete_go & ~nearer[j]);
      end else begin : g_upper
        assign select = is_print[j] & crossing[SHIFT_STAGES-1-s];
      end

      if (j + STEP < LEVELS) begin : g_move
        assign stage_row[s+1][j] = select ? stage_row[s][j+STEP] : stage_row[s][j];
      end else begin : g_fill
        assign stage_row[s+1][j] = select ? '0 : stage_row[s][j];
      end
    end
  end

  // OUTPUT SLOTS
  for (genvar j = 0; j < LEVELS; j++) begin : g_slot
    logic take_modified;
    logic take_new;
    logic take_lower;
    logic take_shifted;
    level_t lower_level;

    assign take_modified = (append_go & equal[j]) | (cancel_go & cancel_match[j] & ~single[j]);

    if (j == 0) begin : g_bottom
      assign take_new = insert_go & ~nearer[j];
      assign take_lower = 1'b0;
      assign lower_level = '0;
    end else begin : g_above
      assign take_new = insert_go & nearer[j-1] & ~nearer[j];
      assign take_lower = insert_go & ~nearer[j-1];
      assign lower_level = row[j-1];
    end

    assign take_shifted = ~(take_modified | take_new | take_lower | clear_all);

    assign next_row[j] = ({LEVEL_W{take_shifted}} & stage_row[SHIFT_STAGES][j])
                       | ({LEVEL_W{take_lower}} & lower_level)
                       | ({LEVEL_W{take_new}} & new_level[j])
                       | ({LEVEL_W{take_modified}} & modified[j]);
  end

  // RESULTS
  logic [IDX_W-1:0] found_cand;
  logic [IDX_W-1:0] found_head;
  logic [IDX_W-1:0] found_tail;
  logic [IDX_W-1:0] match_head;
  logic found_tail_move;

  always_comb begin
    found_cand = '0;
    found_head = '0;
    found_tail = '0;
    match_head = '0;
    found_tail_move = 1'b0;
    for (int j = 0; j < LEVELS; j++) begin
      found_cand = found_cand | ({IDX_W{equal[j]}} & tail_cand[j]);
      found_head = found_head | ({IDX_W{equal[j]}} & row[j].head);
      found_tail = found_tail | ({IDX_W{equal[j]}} & row[j].tail);
      match_head = match_head | ({IDX_W{cancel_match[j]}} & row[j].head);
      found_tail_move = found_tail_move | (cancel_match[j] & ~single[j] & moves_tail[j]);
    end
  end

  assign accepted = (is_entry & any_cand & (found | ~full)) | (is_touched & any_cand);
  assign reject_store = (is_entry | is_touched) & ~any_cand;
  assign reject_full = is_entry & any_cand & ~found & full;
  assign appended = append_go & found;
  assign new_idx = (is_entry & found) ? found_cand : new_head;
  assign old_tail = found_tail;
  assign level_head = (is_entry & found) ? found_head : new_head;

  assign cancel_done = cancel_go & |cancel_match;
  assign cancel_deleted = delete_go;
  assign cancel_was_tail = cancel_go & found_tail_move;
  assign cancel_head = match_head;

  assign cross_count = is_print[0] ? crossing : '0;

  for (genvar j = 0; j < LEVELS; j++) begin : g_cross
    assign cross_head[j] = row[j].head;
    assign cross_tail[j] = row[j].tail;
  end

  assign row_changed = appended | insert_go | cancel_done | (is_print[0] & crossed[0]);
  assign next_rotation = (insert_go | (is_touched & any_cand)) ? new_macro + 2'd1 : rotation;

endmodule
