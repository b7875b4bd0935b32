// One record macro with its coalescing operation queue, read forwarding and port arbiter.
module tob_store_bank
  import tob_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int ENTRY_W = $clog2(DEPTH),
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // READ CLIENTS, CANCEL FIRST
  input  logic                  cancel_req,
  input  logic [7:0]            cancel_addr,
  input  logic                  walk_req,
  input  logic [7:0]            walk_addr,
  output record_t               read_data,      // word read in the previous cycle, merged with the queue

  // QUEUE INSERTS, LANE 0 MAY CARRY A WHOLE RECORD
  input  logic [1:0]            insert_valid,
  input  logic [1:0][7:0]       insert_addr,
  input  logic                  insert_full,
  input  logic [1:0]            insert_prev,    // prev field patch, else next field patch
  input  record_t               insert_record,
  input  logic [1:0][IDX_W-1:0] insert_pointer,
  output logic [FREE_W-1:0]     free_count
);

  // MACRO
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  record_t      macro_wdata;
  logic [127:0] macro_rdata;

  tob_sram_256x128 u_macro (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // QUEUE ENTRIES
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_full;
  logic [DEPTH-1:0]      entry_next_valid;
  logic [DEPTH-1:0]      entry_prev_valid;
  logic [DEPTH-1:0][7:0] entry_addr;
  record_t [DEPTH-1:0]   entry_data;

  logic [7:0]            read_addr_q;
  logic                  rmw_pending;          // read of a patched record returns now
  logic [ENTRY_W-1:0]    rmw_entry;

  // FORWARDING
  logic [DEPTH-1:0] read_hit;
  logic             hit_full;
  logic             hit_next;
  logic             hit_prev;
  record_t          hit_data;
  record_t          stored;

  assign stored = record_t'(macro_rdata);

  always_comb begin
    hit_full = 1'b0;
    hit_next = 1'b0;
    hit_prev = 1'b0;
    hit_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_hit[e] = entry_valid[e] & (entry_addr[e] == read_addr_q);
      hit_full = hit_full | (read_hit[e] & entry_full[e]);
      hit_next = hit_next | (read_hit[e] & entry_next_valid[e]);
      hit_prev = hit_prev | (read_hit[e] & entry_prev_valid[e]);
      hit_data = hit_data | (read_hit[e] ? entry_data[e] : '0);
    end
  end

  always_comb begin
    read_data = hit_full ? hit_data : stored;
    if (hit_next) begin
      read_data.next = hit_data.next;
    end
    if (hit_prev) begin
      read_data.prev = hit_data.prev;
    end
  end

  // QUEUE PICK
  logic [DEPTH-1:0]   write_ready;
  logic [DEPTH-1:0]   read_ready;
  logic               any_write;
  logic               any_read;
  logic [ENTRY_W-1:0] write_pick;
  logic [ENTRY_W-1:0] read_pick;
  logic               port_free;
  logic               do_rmw_write;
  logic               do_write;
  logic               do_read;

  always_comb begin
    write_pick = '0;
    read_pick = '0;
    any_write = 1'b0;
    any_read = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      write_ready[e] = entry_valid[e] & entry_full[e] & ~(rmw_pending & (rmw_entry == ENTRY_W'(e)));
      read_ready[e] = entry_valid[e] & ~entry_full[e] & ~(rmw_pending & (rmw_entry == ENTRY_W'(e)));
      if (write_ready[e]) begin
        write_pick = ENTRY_W'(e);
        any_write = 1'b1;
      end
      if (read_ready[e]) begin
        read_pick = ENTRY_W'(e);
        any_read = 1'b1;
      end
    end
  end

  // A patched record is written in the cycle its read returns when the port is free, else it
  // turns into a whole-record entry and waits like any other write.
  assign port_free = ~cancel_req & ~walk_req;
  assign do_rmw_write = rmw_pending & port_free;
  assign do_write = ~rmw_pending & port_free & any_write;
  assign do_read = ~rmw_pending & port_free & ~any_write & any_read;

  // MACRO PORT
  always_comb begin
    macro_ce = cancel_req | walk_req | do_rmw_write | do_write | do_read;
    macro_we = do_rmw_write | do_write;
    if (cancel_req) begin
      macro_addr = cancel_addr;
    end else if (walk_req) begin
      macro_addr = walk_addr;
    end else if (do_rmw_write) begin
      macro_addr = entry_addr[rmw_entry];
    end else if (do_write) begin
      macro_addr = entry_addr[write_pick];
    end else begin
      macro_addr = entry_addr[read_pick];
    end
    macro_wdata = do_rmw_write ? read_data : entry_data[write_pick];
  end

  always_ff @(posedge clk) begin
    read_addr_q <= macro_addr;
    if (rst) begin
      rmw_pending <= 1'b0;
    end else begin
      rmw_pending <= do_read;
    end
    rmw_entry <= read_pick;
  end

  // INSERT LANES
  logic [1:0][DEPTH-1:0]   lane_hit;
  logic [1:0]              lane_new;
  logic [ENTRY_W-1:0]      first_free;
  logic [ENTRY_W-1:0]      second_free;
  logic [1:0][ENTRY_W-1:0] alloc_slot;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        lane_hit[l][e] = insert_valid[l] & entry_valid[e] & (entry_addr[e] == insert_addr[l]);
      end
      lane_new[l] = insert_valid[l] & ~|lane_hit[l];
    end
  end

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        second_free = first_free;
        first_free = ENTRY_W'(e);
      end
    end
    alloc_slot[0] = first_free;
    alloc_slot[1] = lane_new[0] ? second_free : first_free;
  end

  // ENTRY UPDATE
  // Record fields other than the two pointers change only with a whole-record insert or when a
  // patched record comes back from the macro, so each field group has its own clock gate.
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0]      full_next;
  logic [DEPTH-1:0]      next_valid_next;
  logic [DEPTH-1:0]      prev_valid_next;
  logic [DEPTH-1:0][7:0] addr_next;
  logic [DEPTH-1:0]      body_enable;
  logic [DEPTH-1:0]      next_enable;
  logic [DEPTH-1:0]      prev_enable;
  record_t [DEPTH-1:0]   data_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic converting;
      logic retire;
      logic alloc;
      converting = rmw_pending & (rmw_entry == ENTRY_W'(e));
      retire = (do_rmw_write & converting) | (do_write & (write_pick == ENTRY_W'(e)));
      valid_next[e] = entry_valid[e] & ~retire;
      full_next[e] = entry_full[e] | converting;
      next_valid_next[e] = entry_next_valid[e] | converting;
      prev_valid_next[e] = entry_prev_valid[e] | converting;
      addr_next[e] = entry_addr[e];
      body_enable[e] = converting;
      next_enable[e] = converting;
      prev_enable[e] = converting;
      data_next[e] = read_data;
      for (int l = 0; l < 2; l++) begin
        alloc = lane_new[l] & (alloc_slot[l] == ENTRY_W'(e));
        if (alloc) begin
          addr_next[e] = insert_addr[l];
          full_next[e] = 1'b0;
          next_valid_next[e] = 1'b0;
          prev_valid_next[e] = 1'b0;
        end
        if (alloc | lane_hit[l][e]) begin
          valid_next[e] = 1'b1;
          if ((l == 0) && insert_full) begin
            full_next[e] = 1'b1;
            next_valid_next[e] = 1'b1;
            prev_valid_next[e] = 1'b1;
            body_enable[e] = 1'b1;
            next_enable[e] = 1'b1;
            prev_enable[e] = 1'b1;
            data_next[e] = insert_record;
          end else if (insert_prev[l]) begin
            prev_valid_next[e] = 1'b1;
            prev_enable[e] = 1'b1;
            data_next[e].prev = insert_pointer[l];
          end else begin
            next_valid_next[e] = 1'b1;
            next_enable[e] = 1'b1;
            data_next[e].next = insert_pointer[l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
    entry_full <= full_next;
    entry_next_valid <= next_valid_next;
    entry_prev_valid <= prev_valid_next;
    entry_addr <= addr_next;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic body_clk;
    logic next_clk;
    logic prev_clk;
    logic [ID_W-1:0]    client_id;
    logic [QTY_W-1:0]   quantity;
    logic [PRICE_W-1:0] limit;
    logic [IDX_W-1:0]   level_head;
    logic [INSTR_W-1:0] instrument;
    logic               side;
    logic               kind;
    logic               direction;
    logic [IDX_W-1:0] next;
    logic [IDX_W-1:0] prev;

    tob_clock_gate u_body_gate (
      .clk     (clk),
      .enable  (body_enable[e]),
      .scan_en (scan_en),
      .gclk    (body_clk)
    );

    tob_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_enable[e]),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    tob_clock_gate u_prev_gate (
      .clk     (clk),
      .enable  (prev_enable[e]),
      .scan_en (scan_en),
      .gclk    (prev_clk)
    );

    always_ff @(posedge body_clk) begin
      client_id <= data_next[e].client_id;
      quantity <= data_next[e].quantity;
      limit <= data_next[e].limit;
      level_head <= data_next[e].level_head;
      instrument <= data_next[e].instrument;
      side <= data_next[e].side;
      kind <= data_next[e].kind;
      direction <= data_next[e].direction;
    end

    always_ff @(posedge next_clk) begin
      next <= data_next[e].next;
    end

    always_ff @(posedge prev_clk) begin
      prev <= data_next[e].prev;
    end

    always_comb begin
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

  // FREE ENTRIES
  always_comb begin
    free_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_count = free_count + FREE_W'(~entry_valid[e]);
    end
  end

endmodule
