// Output queue: a head register that drives the port, and a short ring behind it.
module tob_gate_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,                       // head plus DEPTH - 1 ring slots
  parameter int COUNT_W = 3                      // holds 0 to DEPTH
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               valid,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  localparam int RING = DEPTH - 1;

  logic [WIDTH-1:0]   slots [RING];
  logic [WIDTH-1:0]   ring_head;
  logic [COUNT_W-1:0] ring_count;
  logic [COUNT_W-1:0] read_ptr;
  logic [COUNT_W-1:0] write_ptr;
  logic               ring_empty;
  logic               head_free;
  logic               bypass;
  logic               ring_pop;
  logic               ring_push;
  logic               take;

  // The port's ready arrives late, so it steers only the head register and
  // the pointers. A push is written into the ring slot under the write
  // pointer whether or not it bypasses to the head, and the pointer moves
  // only when it does not.
  assign take = pop & valid;
  assign ring_empty = ring_count == '0;
  assign head_free = ~valid | take;
  assign bypass = head_free & ring_empty;
  assign ring_pop = head_free & ~ring_empty;
  assign ring_push = push & ~bypass;

  // HEAD
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      head <= '0;
    end else if (head_free) begin
      valid <= push | ~ring_empty;
      if (~ring_empty) begin
        head <= ring_head;
      end else if (push) begin
        head <= push_data;
      end
    end
  end

  // RING
  // A slot loads only on a push, so each slot has a clock gate of its own.
  for (genvar i = 0; i < RING; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_ptr == COUNT_W'(i))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= push_data;
    end

    assign slots[i] = data;
  end

  always_comb begin
    ring_head = slots[0];
    for (int i = 1; i < RING; i++) begin
      if (read_ptr == COUNT_W'(i)) begin
        ring_head = slots[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      ring_count <= '0;
    end else begin
      if (ring_pop) begin
        read_ptr <= (read_ptr == COUNT_W'(RING - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (ring_push) begin
        write_ptr <= (write_ptr == COUNT_W'(RING - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (ring_push & ~ring_pop) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_pop & ~ring_push) begin
        ring_count <= ring_count - 1'b1;
      end
    end
  end

  assign count = ring_count + {{(COUNT_W - 1){1'b0}}, valid};

endmodule
