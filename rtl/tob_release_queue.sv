// Ring of work items waiting behind the active one.
module tob_release_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5,
  parameter int COUNT_W = 3                      // holds 0 to DEPTH
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   slots [DEPTH];
  logic [COUNT_W-1:0] read_ptr;
  logic [COUNT_W-1:0] write_ptr;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == COUNT_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= (write_ptr == COUNT_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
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

  // A push into a full ring would overwrite the oldest waiting item. The sequencer's stop flag leaves exactly
  // enough room, so this must never fire.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
    end
  end
`endif

  // STORAGE
  // A slot loads only on a push, so each slot has a clock gate of its own.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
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
    head = slots[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == COUNT_W'(i)) begin
        head = slots[i];
      end
    end
  end

endmodule
