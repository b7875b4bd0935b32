// Pointer patches waiting for their read-modify-write, shared by the four record macros.
module tob_store_patches
  import tob_pkg::*;
#(
  parameter int DEPTH = 12,
  localparam int SLOT_W = $clog2(DEPTH),
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // PATCH LANES AND NEW RECORDS
  input  logic [1:0]                           patch_valid,
  input  logic [1:0][IDX_W-1:0]                patch_idx,
  input  logic [1:0]                           patch_prev,
  input  logic [1:0][IDX_W-1:0]                patch_ptr,
  input  logic                                 drop_valid,     // a whole record replaces this one
  input  logic [IDX_W-1:0]                     drop_idx,

  // FORWARDING TO THE WALK AND CANCEL READS
  input  logic [1:0][IDX_W-1:0]                read_idx,
  output logic [1:0]                           fwd_next_valid,
  output logic [1:0][IDX_W-1:0]                fwd_next,
  output logic [1:0]                           fwd_prev_valid,
  output logic [1:0][IDX_W-1:0]                fwd_prev,

  // READ-MODIFY-WRITE, ONE RECORD AT A TIME
  output logic                                 rmw_read_valid,
  output logic [IDX_W-1:0]                     rmw_read_idx,
  input  logic                                 rmw_read_done,
  output logic                                 rmw_write_valid,
  output logic [1:0]                           rmw_write_macro,
  output logic                                 rmw_next_valid,
  output logic [IDX_W-1:0]                     rmw_next,
  output logic                                 rmw_prev_valid,
  output logic [IDX_W-1:0]                     rmw_prev,
  input  logic                                 rmw_write_done,

  output logic [FREE_W-1:0]                    free_count
);

  // ENTRIES
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_next_valid;
  logic [DEPTH-1:0]            entry_prev_valid;
  logic [DEPTH-1:0][IDX_W-1:0] entry_idx;
  logic [DEPTH-1:0][IDX_W-1:0] entry_next;
  logic [DEPTH-1:0][IDX_W-1:0] entry_prev;

  // FORWARDING
  // A record has at most one entry, so the hits are one-hot.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fwd_next_valid[r] = 1'b0;
      fwd_next[r] = '0;
      fwd_prev_valid[r] = 1'b0;
      fwd_prev[r] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[e] && (entry_idx[e] == read_idx[r])) begin
          fwd_next_valid[r] = fwd_next_valid[r] | entry_next_valid[e];
          fwd_next[r] = fwd_next[r] | entry_next[e];
          fwd_prev_valid[r] = fwd_prev_valid[r] | entry_prev_valid[e];
          fwd_prev[r] = fwd_prev[r] | entry_prev[e];
        end
      end
    end
  end

  // READ PICK, ROTATING
  // The macro that writes back this cycle is passed over, and the pick moves on every cycle, so
  // a record whose macro stays busy does not hold up the others.
  logic                  rmw_pending;
  logic [SLOT_W-1:0]     rmw_slot;
  logic [SLOT_W-1:0]     pick_pointer;
  logic [SLOT_W-1:0]     pick_slot;

  always_comb begin
    pick_slot = pick_pointer;
    rmw_read_valid = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      logic [SLOT_W-1:0] slot;
      slot = SLOT_W'((32'(pick_pointer) + k) % DEPTH);
      if (entry_valid[slot] && !(rmw_pending && (entry_idx[slot][1:0] == rmw_write_macro))) begin
        pick_slot = slot;
        rmw_read_valid = 1'b1;
      end
    end
  end

  always_comb begin
    rmw_read_idx = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pick_slot == SLOT_W'(e)) begin
        rmw_read_idx = entry_idx[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_pointer <= '0;
      rmw_pending <= 1'b0;
    end else begin
      if (rmw_read_valid) begin
        pick_pointer <= SLOT_W'((32'(pick_slot) + 1) % DEPTH);
      end
      rmw_pending <= rmw_read_done;
    end
    if (rmw_read_done) begin
      rmw_slot <= pick_slot;
      rmw_write_macro <= rmw_read_idx[1:0];
    end
  end

  // WRITE-BACK
  // The word comes back from the macro one cycle after the read. An entry dropped meanwhile
  // for a new record adds nothing, and the new record is written after it.
  assign rmw_write_valid = rmw_pending;

  always_comb begin
    rmw_next_valid = 1'b0;
    rmw_next = '0;
    rmw_prev_valid = 1'b0;
    rmw_prev = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (rmw_slot == SLOT_W'(e)) begin
        rmw_next_valid = entry_valid[e] & entry_next_valid[e];
        rmw_next = entry_next[e];
        rmw_prev_valid = entry_valid[e] & entry_prev_valid[e];
        rmw_prev = entry_prev[e];
      end
    end
  end

  // LANE MATCHES AND NEW ENTRIES
  logic [1:0][DEPTH-1:0]  lane_hit;
  logic [1:0]             lane_new;
  logic [SLOT_W-1:0]      first_free;
  logic [SLOT_W-1:0]      second_free;
  logic [1:0][SLOT_W-1:0] alloc_slot;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        lane_hit[l][e] = patch_valid[l] & entry_valid[e] & (entry_idx[e] == patch_idx[l]);
      end
      lane_new[l] = patch_valid[l] & ~|lane_hit[l];
    end
  end

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        second_free = first_free;
        first_free = SLOT_W'(e);
      end
    end
    alloc_slot[0] = first_free;
    alloc_slot[1] = lane_new[0] ? second_free : first_free;
  end

  // ENTRY UPDATE
  // A write-back retires its entry unless a patch for the same record lands in that cycle; the
  // entry then stays, and the fields already written are simply written again.
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            next_valid_next;
  logic [DEPTH-1:0]            prev_valid_next;
  logic [DEPTH-1:0]            idx_take;
  logic [DEPTH-1:0]            next_take;
  logic [DEPTH-1:0]            prev_take;
  logic [DEPTH-1:0][IDX_W-1:0] idx_value;
  logic [DEPTH-1:0][IDX_W-1:0] next_value;
  logic [DEPTH-1:0][IDX_W-1:0] prev_value;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic retire;
      logic drop;
      logic touched;
      retire = rmw_write_done & (rmw_slot == SLOT_W'(e));
      drop = drop_valid & entry_valid[e] & (entry_idx[e] == drop_idx);
      touched = 1'b0;
      idx_take[e] = 1'b0;
      next_take[e] = 1'b0;
      prev_take[e] = 1'b0;
      idx_value[e] = patch_idx[0];
      next_value[e] = patch_ptr[0];
      prev_value[e] = patch_ptr[0];
      next_valid_next[e] = entry_next_valid[e];
      prev_valid_next[e] = entry_prev_valid[e];
      for (int l = 1; l >= 0; l--) begin
        logic alloc;
        alloc = lane_new[l] & (alloc_slot[l] == SLOT_W'(e));
        if (alloc) begin
          idx_take[e] = 1'b1;
          idx_value[e] = patch_idx[l];
          next_valid_next[e] = 1'b0;
          prev_valid_next[e] = 1'b0;
        end
        if (alloc || lane_hit[l][e]) begin
          touched = 1'b1;
          if (patch_prev[l]) begin
            prev_take[e] = 1'b1;
            prev_value[e] = patch_ptr[l];
          end else begin
            next_take[e] = 1'b1;
            next_value[e] = patch_ptr[l];
          end
        end
      end
      next_valid_next[e] = next_valid_next[e] | next_take[e];
      prev_valid_next[e] = prev_valid_next[e] | prev_take[e];
      valid_next[e] = (entry_valid[e] & ~drop & ~retire) | touched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
    entry_next_valid <= next_valid_next;
    entry_prev_valid <= prev_valid_next;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic idx_clk;
    logic next_clk;
    logic prev_clk;
    logic [IDX_W-1:0] idx;
    logic [IDX_W-1:0] next;
    logic [IDX_W-1:0] prev;

    tob_clock_gate u_idx_gate (
      .clk     (clk),
      .enable  (idx_take[e]),
      .scan_en (scan_en),
      .gclk    (idx_clk)
    );

    tob_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_take[e]),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    tob_clock_gate u_prev_gate (
      .clk     (clk),
      .enable  (prev_take[e]),
      .scan_en (scan_en),
      .gclk    (prev_clk)
    );

    always_ff @(posedge idx_clk) begin
      idx <= idx_value[e];
    end

    always_ff @(posedge next_clk) begin
      next <= next_value[e];
    end

    always_ff @(posedge prev_clk) begin
      prev <= prev_value[e];
    end

    assign entry_idx[e] = idx;
    assign entry_next[e] = next;
    assign entry_prev[e] = prev;
  end

  // FREE ENTRIES
  always_comb begin
    free_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_valid[e]) begin
        free_count = free_count + FREE_W'(1);
      end
    end
  end

endmodule
