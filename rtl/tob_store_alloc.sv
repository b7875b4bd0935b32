// Allocation bitmap of one record macro and its short queue of free addresses.
module tob_store_alloc #(
  parameter int FREE_PORTS = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           pop,           // head handed out
  input  logic [FREE_PORTS-1:0]          free_valid,
  input  logic [FREE_PORTS-1:0][7:0]     free_addr,
  output logic [7:0]                     cand_addr,
  output logic                           cand_valid
);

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
  logic [255:0] set_mask;
  logic [255:0] clear_mask;
  logic [255:0] allocated_next;

  always_comb begin
    set_mask = '0;
    set_mask[push_addr] = push;
    clear_mask = '0;
    for (int p = 0; p < FREE_PORTS; p++) begin
      clear_mask[free_addr[p]] = clear_mask[free_addr[p]] | free_valid[p];
    end
    allocated_next = (allocated | set_mask) & ~clear_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      group_open <= '0;
      pushed <= 1'b0;
    end else begin
      allocated <= allocated_next;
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
