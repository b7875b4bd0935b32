// Copy of a cancel's record, brought up to date with the previous event's results and checked.
module tob_ingress_cancel
  import tob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // C2: MERGED RECORD FROM THE STORE
  input  record_t               read_data,
  input  logic                  read_live,

  // C3: REQUEST AND THE PREVIOUS EVENT'S STORE OPERATIONS
  input  logic                  check_valid,
  input  logic [IDX_W-1:0]      check_idx,
  input  logic [ID_W-1:0]       check_id,
  input  logic [INSTR_W-1:0]    check_instr,
  input  logic                  check_dir,
  input  logic                  wr_valid,
  input  logic [IDX_W-1:0]      wr_idx,
  input  record_t               wr_record,
  input  logic [1:0]            patch_valid,
  input  logic [1:0]            patch_prev,
  input  logic [1:0][IDX_W-1:0] patch_idx,
  input  logic [1:0][IDX_W-1:0] patch_ptr,
  input  logic                  live_clear_valid,
  input  logic [IDX_W-1:0]      live_clear_idx,

  // C4: CHECKED RECORD
  output logic                  cancel_ok,
  output logic [IDX_W-1:0]      cancel_idx,
  output logic [IDX_W-1:0]      cancel_level_head,
  output logic [IDX_W-1:0]      cancel_prev,
  output logic [IDX_W-1:0]      cancel_next
);

  // C2 CAPTURE
  record_t record_q;
  logic    live_q;

  always_ff @(posedge clk) begin
    record_q <= read_data;
    live_q <= read_live;
  end

  // C3 PATCH
  // The store read in C1 saw the operations of every event up to two slots back. The event
  // just ahead has its results in this cycle, so they are applied here.
  record_t record;
  logic    live;
  logic    match;

  always_comb begin
    record = record_q;
    live = live_q;
    if (wr_valid && (wr_idx == check_idx)) begin
      record = wr_record;
      live = 1'b1;
    end
    for (int l = 0; l < 2; l++) begin
      if (patch_valid[l] && (patch_idx[l] == check_idx)) begin
        if (patch_prev[l]) begin
          record.prev = patch_ptr[l];
        end else begin
          record.next = patch_ptr[l];
        end
      end
    end
    if (live_clear_valid && (live_clear_idx == check_idx)) begin
      live = 1'b0;
    end
    match = live & (record.client_id == check_id) & (record.instrument == check_instr) & (record.direction == check_dir);
  end

  // C4 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_ok <= 1'b0;
    end else begin
      cancel_ok <= check_valid & match;
    end
    cancel_idx <= check_idx;
    cancel_level_head <= record.level_head;
    cancel_prev <= record.prev;
    cancel_next <= record.next;
  end

endmodule
