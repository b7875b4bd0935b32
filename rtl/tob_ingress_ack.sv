// Ack queue of the ingress, merged with the gate's band rejects into the gateway ack port.
module tob_ingress_ack
  import tob_pkg::*;
#(
  parameter int DEPTH = 6,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              push,
  input  logic [53:0]       push_data,            // ack bits 63:10, the rest are zero
  output logic [FREE_W-1:0] free_count,
  input  logic              gate_ack_valid,
  output logic              gate_ack_ready,
  input  logic [63:0]       gate_ack_data,
  output logic              gw_ack_valid,
  input  logic              gw_ack_ready,
  output logic [63:0]       gw_ack_data
);

  logic [DEPTH-1:0][53:0] entry;
  logic [POINTER_W-1:0]   head;
  logic [POINTER_W-1:0]   tail;
  logic [FREE_W-1:0]      count;

  // HEAD ENTRY
  // The depth need not be a power of two, so the head is picked by compare and never reads past
  // the last entry.
  logic [53:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head == POINTER_W'(e)) begin
        head_entry = entry[e];
      end
    end
  end

  // OUTPUT REGISTER AND MERGE
  logic load;
  logic queue_ready;
  logic take_queue;
  logic take_gate;
  logic prefer_gate;

  assign load = ~gw_ack_valid | gw_ack_ready;
  assign queue_ready = count != '0;
  assign gate_ack_ready = load & (~queue_ready | prefer_gate);
  assign take_gate = gate_ack_valid & gate_ack_ready;
  assign take_queue = load & queue_ready & ~take_gate;

  always_ff @(posedge clk) begin
    if (rst) begin
      gw_ack_valid <= 1'b0;
      prefer_gate <= 1'b0;
    end else begin
      if (load) begin
        gw_ack_valid <= take_gate | take_queue;
      end
      if (take_gate) begin
        prefer_gate <= 1'b0;
      end else if (take_queue) begin
        prefer_gate <= 1'b1;
      end
    end
    if (take_gate) begin
      gw_ack_data <= gate_ack_data;
    end else if (take_queue) begin
      gw_ack_data <= {head_entry, 10'd0};
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (take_queue) begin
        head <= (head == POINTER_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + FREE_W'(push) - FREE_W'(take_queue);
    end
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  assign free_count = FREE_W'(DEPTH) - count;

endmodule
