// Release gate: halted flags, band check, order conversion and sequence numbers.
module tob_gate
  import tob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // RECORDS FROM THE SEQUENCER
  input  logic                   gate_in_valid,
  input  record_t                gate_in_rec,
  input  logic [IDX_W-1:0]       gate_in_idx,
  input  bands_t                 gate_in_bands,
  output logic                   gate_in_ready,
  output logic                   gate_drained,

  // HALTED FLAGS
  input  logic                   halt_set_valid,
  input  logic [INSTR_W-1:0]     halt_set_instr,
  input  logic                   halt_clear_valid,
  input  logic [INSTR_W-1:0]     halt_clear_instr,
  output logic [INSTRUMENTS-1:0] halted,

  // OUTPUTS
  output logic                   mc_release_valid,
  input  logic                   mc_release_ready,
  output logic [159:0]           mc_release_data,
  output logic                   gate_ack_valid,
  input  logic                   gate_ack_ready,
  output logic [63:0]            gate_ack_data,
  output logic [SEQ_W-1:0]       seq_next,
  output logic [31:0]            release_count
);

  localparam int OUT_DEPTH = 4;

  typedef struct packed {
    logic [ID_W-1:0]    client_id;
    logic [QTY_W-1:0]   quantity;
    logic [PRICE_W-1:0] limit;
    logic [INSTR_W-1:0] instrument;
    logic               side;
    logic               kind;
    logic               direction;
    logic [IDX_W-1:0]   idx;
    bands_t             bands;
  } capture_t;

  typedef struct packed {
    logic [ID_W-1:0]    client_id;
    logic [QTY_W-1:0]   quantity;
    logic [PRICE_W-1:0] limit;
    logic [INSTR_W-1:0] instrument;
    logic               side;
    logic               kind;
    logic               direction;
    logic [IDX_W-1:0]   idx;
  } release_t;

  typedef struct packed {
    logic [IDX_W-1:0]   idx;
    logic [INSTR_W-1:0] instrument;
    logic               direction;
    logic [ID_W-1:0]    client_id;
  } reject_t;

  localparam int RELEASE_W = ID_W + QTY_W + PRICE_W + INSTR_W + 3 + IDX_W;
  localparam int REJECT_W = IDX_W + INSTR_W + 1 + ID_W;

  // HALTED FLAGS
  logic halted_clk;

  tob_clock_gate u_halted_clock_gate (
    .clk     (clk),
    .enable  (rst | halt_set_valid | halt_clear_valid),
    .scan_en (scan_en),
    .gclk    (halted_clk)
  );

  always_ff @(posedge halted_clk) begin
    if (rst) begin
      halted <= '0;
    end else begin
      if (halt_set_valid) begin
        halted[halt_set_instr] <= 1'b1;
      end
      if (halt_clear_valid) begin
        halted[halt_clear_instr] <= 1'b0;
      end
    end
  end

  // CAPTURE STAGE
  logic     capture_clk;
  logic     capture_valid;
  capture_t capture;

  tob_clock_gate u_capture_clock_gate (
    .clk     (clk),
    .enable  (gate_in_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= gate_in_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture.client_id <= gate_in_rec.client_id;
    capture.quantity <= gate_in_rec.quantity;
    capture.limit <= gate_in_rec.limit;
    capture.instrument <= gate_in_rec.instrument;
    capture.side <= gate_in_rec.side;
    capture.kind <= gate_in_rec.kind;
    capture.direction <= gate_in_rec.direction;
    capture.idx <= gate_in_idx;
    capture.bands <= gate_in_bands;
  end

  // Pointers stay with the sequencer.
  logic unused_links;

  assign unused_links = ^{gate_in_rec.next, gate_in_rec.prev, gate_in_rec.level_head};

  // CHECK STAGE
  logic     band_reject;
  logic     release_push;
  logic     reject_push;
  release_t release_entry;
  reject_t  reject_entry;

  always_comb begin
    if (capture.side) begin
      band_reject = capture.kind & (capture.limit < capture.bands.lower);
    end else begin
      band_reject = capture.kind & (capture.limit > capture.bands.upper);
    end
  end

  assign release_push = capture_valid & ~band_reject;
  assign reject_push = capture_valid & band_reject;

  always_comb begin
    release_entry.client_id = capture.client_id;
    release_entry.quantity = capture.quantity;
    release_entry.limit = capture.kind ? capture.limit : '0;
    release_entry.instrument = capture.instrument;
    release_entry.side = capture.side;
    release_entry.kind = capture.kind;
    release_entry.direction = capture.direction;
    release_entry.idx = capture.idx;
  end

  always_comb begin
    reject_entry.idx = capture.idx;
    reject_entry.instrument = capture.instrument;
    reject_entry.direction = capture.direction;
    reject_entry.client_id = capture.client_id;
  end

  // OUTPUT QUEUES
  localparam int OUT_COUNT_W = 3;

  logic [OUT_COUNT_W-1:0] release_queued;
  logic [OUT_COUNT_W-1:0] reject_queued;
  release_t               release_head;
  reject_t                reject_head;

  tob_gate_fifo #(
    .WIDTH   (RELEASE_W),
    .DEPTH   (OUT_DEPTH),
    .COUNT_W (OUT_COUNT_W)
  ) u_release_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (release_push),
    .push_data (release_entry),
    .pop       (mc_release_ready),
    .valid     (mc_release_valid),
    .head      (release_head),
    .count     (release_queued)
  );

  tob_gate_fifo #(
    .WIDTH   (REJECT_W),
    .DEPTH   (OUT_DEPTH),
    .COUNT_W (OUT_COUNT_W)
  ) u_reject_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (reject_push),
    .push_data (reject_entry),
    .pop       (gate_ack_ready),
    .valid     (gate_ack_valid),
    .head      (reject_head),
    .count     (reject_queued)
  );

  assign mc_release_data = {seq_next, release_head, 20'd0};
  assign gate_ack_data = {ACK_BAND_REJECT, reject_head, 10'd0};

  // SEQUENCE NUMBER
  // The number is stamped as the release leaves, so it counts releases too.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_next <= '0;
    end else if (mc_release_valid & mc_release_ready) begin
      seq_next <= seq_next + 1'b1;
    end
  end

  assign release_count = seq_next;

  // CREDIT
  // A high ready promises room for a record in the next cycle, whatever the
  // outputs do, and counts the record that may arrive in this one. Each queue
  // must hold everything in flight, because a record's queue is known only
  // after the check.
  assign gate_in_ready = capture_valid ? ((release_queued <= 3'd1) & (reject_queued <= 3'd1))
                                       : ((release_queued <= 3'd2) & (reject_queued <= 3'd2));
  assign gate_drained = ~capture_valid & ~mc_release_valid & ~gate_ack_valid;

endmodule
