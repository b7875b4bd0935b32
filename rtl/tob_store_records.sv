// Whole new records on their way into the record macros, shared by the four macros.
module tob_store_records
  import tob_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int SLOT_W = $clog2(DEPTH),
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // NEW RECORD AND POINTER PATCHES
  input  logic                  write_valid,
  input  logic [IDX_W-1:0]      write_idx,
  input  record_t               write_record,
  input  logic [1:0]            patch_valid,
  input  logic [1:0][IDX_W-1:0] patch_idx,
  input  logic [1:0]            patch_prev,
  input  logic [1:0][IDX_W-1:0] patch_ptr,
  output logic [1:0]            patch_taken,    // the record waits here and takes the patch

  // READS, WALK AND CANCEL
  input  logic [1:0][IDX_W-1:0] read_idx,
  output logic [1:0]            read_hit,
  output record_t [1:0]         read_data,

  // DRAIN
  output logic                  drain_valid,
  output logic [IDX_W-1:0]      drain_idx,
  output record_t               drain_record,
  input  logic                  drain_done,
  output logic [FREE_W-1:0]     free_count
);

  // ENTRIES
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][IDX_W-1:0]   entry_idx;
  record_t [DEPTH-1:0]           entry_data;

  // WRITE AND PATCH MATCHES
  logic [DEPTH-1:0]      write_hit;
  logic [1:0][DEPTH-1:0] patch_hit;
  logic                  write_new;
  logic [SLOT_W-1:0]     write_slot;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_hit[e] = write_valid & entry_valid[e] & (entry_idx[e] == write_idx);
      for (int l = 0; l < 2; l++) begin
        patch_hit[l][e] = patch_valid[l] & entry_valid[e] & (entry_idx[e] == patch_idx[l]);
      end
    end
    patch_taken[0] = |patch_hit[0];
    patch_taken[1] = |patch_hit[1];
    write_new = write_valid & ~|write_hit;
  end

  always_comb begin
    write_slot = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        write_slot = SLOT_W'(e);
      end
    end
  end

  // DRAIN PICK, ROTATING
  // The pick moves on every cycle, so a record whose macro stays busy does not hold up the others.
  logic [SLOT_W-1:0] drain_pointer;
  logic [SLOT_W-1:0] drain_slot;

  always_comb begin
    drain_slot = drain_pointer;
    drain_valid = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      logic [SLOT_W-1:0] slot;
      slot = SLOT_W'((32'(drain_pointer) + k) % DEPTH);
      if (entry_valid[slot]) begin
        drain_slot = slot;
        drain_valid = 1'b1;
      end
    end
  end

  // The depth need not be a power of two, so the entry is picked by compare and never read past the end.
  always_comb begin
    drain_idx = '0;
    drain_record = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (drain_slot == SLOT_W'(e)) begin
        drain_idx = entry_idx[e];
        drain_record = entry_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pointer <= '0;
    end else if (drain_valid) begin
      drain_pointer <= SLOT_W'((32'(drain_slot) + 1) % DEPTH);
    end
  end

  // ENTRY UPDATE
  logic [DEPTH-1:0] write_take;
  logic [DEPTH-1:0] next_take;
  logic [DEPTH-1:0] prev_take;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0][IDX_W-1:0] next_value;
  logic [DEPTH-1:0][IDX_W-1:0] prev_value;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic retire;
      write_take[e] = write_hit[e] | (write_new & (write_slot == SLOT_W'(e)));
      next_take[e] = write_take[e];
      prev_take[e] = write_take[e];
      next_value[e] = write_record.next;
      prev_value[e] = write_record.prev;
      for (int l = 1; l >= 0; l--) begin
        if (patch_hit[l][e] && patch_prev[l]) begin
          prev_take[e] = 1'b1;
          prev_value[e] = patch_ptr[l];
        end
        if (patch_hit[l][e] && !patch_prev[l]) begin
          next_take[e] = 1'b1;
          next_value[e] = patch_ptr[l];
        end
      end
      retire = drain_done & (drain_slot == SLOT_W'(e)) & ~next_take[e] & ~prev_take[e];
      valid_next[e] = (entry_valid[e] & ~retire) | write_take[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic body_clk;
    logic next_clk;
    logic prev_clk;
    logic [IDX_W-1:0]   idx;
    logic [ID_W-1:0]    client_id;
    logic [QTY_W-1:0]   quantity;
    logic [PRICE_W-1:0] limit;
    logic [IDX_W-1:0]   level_head;
    logic [INSTR_W-1:0] instrument;
    logic               side;
    logic               kind;
    logic               direction;
    logic [IDX_W-1:0]   next;
    logic [IDX_W-1:0]   prev;

    tob_clock_gate u_body_gate (
      .clk     (clk),
      .enable  (write_take[e]),
      .scan_en (scan_en),
      .gclk    (body_clk)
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

    always_ff @(posedge body_clk) begin
      idx <= write_idx;
      client_id <= write_record.client_id;
      quantity <= write_record.quantity;
      limit <= write_record.limit;
      level_head <= write_record.level_head;
      instrument <= write_record.instrument;
      side <= write_record.side;
      kind <= write_record.kind;
      direction <= write_record.direction;
    end

    always_ff @(posedge next_clk) begin
      next <= next_value[e];
    end

    always_ff @(posedge prev_clk) begin
      prev <= prev_value[e];
    end

    always_comb begin
      entry_idx[e] = idx;
      entry_data[e].client_id = client_id;
      entry_data[e].quantity = quantity;
      entry_data[e].limit = limit;
      entry_data[e].next = next;
      entry_data[e].prev = prev;
      entry_data[e].level_head = level_head;
      entry_data[e].instrument = instrument;
      entry_data[e].side = side;
      entry_data[e].kind = kind;
      entry_data[e].direction = direction;
    end
  end

  // READ FORWARDING
  // A record has at most one entry, so the hits are one-hot.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_hit[r] = 1'b0;
      read_data[r] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[e] && (entry_idx[e] == read_idx[r])) begin
          read_hit[r] = 1'b1;
          read_data[r] = read_data[r] | entry_data[e];
        end
      end
    end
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
