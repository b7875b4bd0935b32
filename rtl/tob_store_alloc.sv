// Allocation bitmap of one record macro and its short queue of free addresses.
module tob_store_alloc #(
  parameter int FREE_PORTS = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           pop,           // head handed out
  input  logic [FREE_PORTS-1:0]          free_valid,
  input  logic [FREE_PORTS-1:0][7:0]     free_addr,
  output logic [7:0]                     cand_addr,
  output logic                           cand_valid
);

  // FREES, TWO A CYCLE
  // The bitmap has two clear ports. A third free in one cycle waits a cycle in a held slot.
  // The clients free at most two records a cycle on average (the walk one per record read,
  // the ingress one per cycle), so one held slot never overflows.
  logic [FREE_PORTS:0]       request_valid;
  logic [FREE_PORTS:0][7:0]  request_addr;
  logic                      held_valid;
  logic [7:0]                held_addr;
  logic [1:0]                clear_valid;
  logic [1:0][7:0]           clear_addr;
  logic                      spill_valid;
  logic [7:0]                spill_addr;
  logic                      overflow;

  always_comb begin
    request_valid = {free_valid, held_valid};
    request_addr = {free_addr, held_addr};
    clear_valid = '0;
    clear_addr = '0;
    spill_valid = 1'b0;
    spill_addr = '0;
    overflow = 1'b0;
    for (int r = FREE_PORTS; r >= 0; r--) begin
      if (request_valid[r]) begin
        overflow = overflow | spill_valid;
        spill_valid = clear_valid[1];
        spill_addr = clear_addr[1];
        clear_valid[1] = clear_valid[0];
        clear_addr[1] = clear_addr[0];
        clear_valid[0] = 1'b1;
        clear_addr[0] = request_addr[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= spill_valid;
    end
    held_addr <= spill_addr;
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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!overflow);
    end
  end
`endif

  // BITMAP, ONE BIT PER ADDRESS
  logic [255:0] allocated;
  logic [15:0]  group_open;                            // group held a clear bit one cycle ago
  logic         pushed;

  // FREE QUEUE, HEAD IN SLOT 0
  logic [1:0]       fifo_count;
  logic [1:0][7:0]  fifo_addr;

  // SEARCH
  // The group flags are a cycle old, so a search runs at most every other cycle: the group
  // picked then still holds a clear bit, because only the search sets bits.
  logic [3:0]  group_pick;
  logic        group_found;
  logic [15:0] group_word;
  logic [3:0]  bit_pick;
  logic        push;
  logic [7:0]  push_addr;

  always_comb begin
    group_pick = '0;
    group_found = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_open[g]) begin
        group_pick = 4'(g);
        group_found = 1'b1;
      end
    end
  end

  assign group_word = allocated[group_pick * 16 +: 16];

  always_comb begin
    bit_pick = '0;
    for (int b = 15; b >= 0; b--) begin
      if (!group_word[b]) begin
        bit_pick = 4'(b);
      end
    end
  end

  assign push = group_found & ~pushed & ((fifo_count != 2'd2) | pop);
  assign push_addr = {group_pick, bit_pick};

  // BITMAP UPDATE
  // Set and clears are decoded by group and by bit, and the bit flops take the product. Reset
  // clears every bit through the first clear port.
  logic [15:0]      set_group;
  logic [15:0]      set_bit;
  logic [1:0][15:0] clear_group;
  logic [1:0][15:0] clear_bit;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      set_group[k] = push & (group_pick == 4'(k));
      set_bit[k] = bit_pick == 4'(k);
      for (int p = 0; p < 2; p++) begin
        clear_group[p][k] = clear_valid[p] & (clear_addr[p][7:4] == 4'(k));
        clear_bit[p][k] = clear_addr[p][3:0] == 4'(k);
      end
      clear_group[0][k] = clear_group[0][k] | rst;
      clear_bit[0][k] = clear_bit[0][k] | rst;
    end
  end

  // A group changes only on a set or clear that names it, so each group has a clock gate of its own.
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic        group_clk;
    logic [15:0] bits;

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (set_group[g] | clear_group[0][g] | clear_group[1][g]),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int b = 0; b < 16; b++) begin
        logic set;
        logic clear;
        set = set_group[g] & set_bit[b];
        clear = (clear_group[0][g] & clear_bit[0][b]) | (clear_group[1][g] & clear_bit[1][b]);
        bits[b] <= (bits[b] | set) & ~clear;
      end
    end

    assign allocated[g * 16 +: 16] = bits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_open <= '0;
      pushed <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_open[g] <= ~&allocated[g * 16 +: 16];
      end
      pushed <= push;
    end
  end

  // FREE QUEUE UPDATE
  logic [1:0] count_after_pop;

  assign count_after_pop = fifo_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= count_after_pop + {1'b0, push};
    end
    if (pop) begin
      fifo_addr[0] <= fifo_addr[1];
    end
    if (push) begin
      fifo_addr[count_after_pop[0]] <= push_addr;
    end
  end

  assign cand_addr = fifo_addr[0];
  assign cand_valid = fifo_count != 2'd0;

endmodule
