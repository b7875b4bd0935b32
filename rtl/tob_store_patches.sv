// Pointer patches of one record macro waiting for their read-modify-write.
module tob_store_patches
  import tob_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int SLOT_W = $clog2(DEPTH),
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // PATCH LANES AND NEW RECORDS OF THIS MACRO
  input  logic [1:0]            patch_valid,
  input  logic [1:0][7:0]       patch_addr,
  input  logic [1:0]            patch_prev,
  input  logic [1:0][IDX_W-1:0] patch_ptr,
  input  logic                  drop_valid,           // a whole record replaces this one
  input  logic [7:0]            drop_addr,

  // FORWARDING TO THE WALK AND CANCEL READS
  input  logic [1:0]            read_valid,           // the read went to this macro
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0]            fwd_next_valid,
  output logic [1:0][IDX_W-1:0] fwd_next,
  output logic [1:0]            fwd_prev_valid,
  output logic [1:0][IDX_W-1:0] fwd_prev,

  // READ-MODIFY-WRITE, ONE AT A TIME
  output logic                  rmw_read_valid,
  output logic [7:0]            rmw_read_addr,
  input  logic                  rmw_read_done,
  output logic                  rmw_write_valid,
  output logic                  rmw_next_valid,
  output logic [IDX_W-1:0]      rmw_next,
  output logic                  rmw_prev_valid,
  output logic [IDX_W-1:0]      rmw_prev,
  input  logic                  rmw_write_done,

  output logic [FREE_W-1:0]     free_count
);

  // ENTRIES
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_next_valid;
  logic [DEPTH-1:0]            entry_prev_valid;
  logic [DEPTH-1:0][7:0]       entry_addr;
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
        if (read_valid[r] && entry_valid[e] && (entry_addr[e] == read_addr[r])) begin
          fwd_next_valid[r] = fwd_next_valid[r] | entry_next_valid[e];
          fwd_next[r] = fwd_next[r] | entry_next[e];
          fwd_prev_valid[r] = fwd_prev_valid[r] | entry_prev_valid[e];
          fwd_prev[r] = fwd_prev[r] | entry_prev[e];
        end
      end
    end
  end

  // READ PICK
  // The write-back of the previous read takes the port, so no read is offered in that cycle.
  logic              rmw_pending;
  logic [SLOT_W-1:0] rmw_slot;
  logic [SLOT_W-1:0] pick_slot;

  always_comb begin
    pick_slot = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_valid[e]) begin
        pick_slot = SLOT_W'(e);
      end
    end
    rmw_read_valid = |entry_valid & ~rmw_pending;
  end

  always_comb begin
    rmw_read_addr = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pick_slot == SLOT_W'(e)) begin
        rmw_read_addr = entry_addr[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_pending <= 1'b0;
    end else begin
      rmw_pending <= rmw_read_done;
    end
    if (rmw_read_done) begin
      rmw_slot <= pick_slot;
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
        lane_hit[l][e] = patch_valid[l] & entry_valid[e] & (entry_addr[e] == patch_addr[l]);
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
  logic [DEPTH-1:0]            addr_take;
  logic [DEPTH-1:0]            next_take;
  logic [DEPTH-1:0]            prev_take;
  logic [DEPTH-1:0][7:0]       addr_value;
  logic [DEPTH-1:0][IDX_W-1:0] next_value;
  logic [DEPTH-1:0][IDX_W-1:0] prev_value;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic retire;
      logic drop;
      logic touched;
      retire = rmw_write_done & (rmw_slot == SLOT_W'(e));
      drop = drop_valid & entry_valid[e] & (entry_addr[e] == drop_addr);
      touched = 1'b0;
      addr_take[e] = 1'b0;
      next_take[e] = 1'b0;
      prev_take[e] = 1'b0;
      addr_value[e] = patch_addr[0];
      next_value[e] = patch_ptr[0];
      prev_value[e] = patch_ptr[0];
      next_valid_next[e] = entry_next_valid[e];
      prev_valid_next[e] = entry_prev_valid[e];
      for (int l = 1; l >= 0; l--) begin
        logic alloc;
        alloc = lane_new[l] & (alloc_slot[l] == SLOT_W'(e));
        if (alloc) begin
          addr_take[e] = 1'b1;
          addr_value[e] = patch_addr[l];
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
    logic addr_clk;
    logic next_clk;
    logic prev_clk;
    logic [7:0]       addr;
    logic [IDX_W-1:0] next;
    logic [IDX_W-1:0] prev;

    tob_clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (addr_take[e]),
      .scan_en (scan_en),
      .gclk    (addr_clk)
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

    always_ff @(posedge addr_clk) begin
      addr <= addr_value[e];
    end

    always_ff @(posedge next_clk) begin
      next <= next_value[e];
    end

    always_ff @(posedge prev_clk) begin
      prev <= prev_value[e];
    end

    assign entry_addr[e] = addr;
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
