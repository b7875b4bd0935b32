// One record macro with its port arbiter.
module tob_store_bank
  import tob_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  // READ CLIENTS, CANCEL FIRST
  input  logic             cancel_req,
  input  logic [7:0]       cancel_addr,
  input  logic             walk_req,
  input  logic [7:0]       walk_addr,

  // QUEUED WORK: PATCH WRITE-BACK, WHOLE RECORD, PATCH READ
  input  logic             rmw_write_req,
  input  logic             rmw_next_valid,
  input  logic [IDX_W-1:0] rmw_next,
  input  logic             rmw_prev_valid,
  input  logic [IDX_W-1:0] rmw_prev,
  output logic             rmw_write_done,
  input  logic             write_req,
  input  logic [7:0]       write_addr,
  input  record_t          write_record,
  output logic             write_done,
  input  logic             rmw_read_req,
  input  logic [7:0]       rmw_read_addr,
  output logic             rmw_read_done,

  // WORD ACCESSED IN THE PREVIOUS CYCLE
  output logic [7:0]       read_addr,
  output record_t          read_data
);

  // MACRO
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  record_t      macro_wdata;
  logic [127:0] macro_rdata;

  tob_sram_256x128 u_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce),
    .we      (macro_we),
    .addr    (macro_addr),
    .wdata   (macro_wdata),
    .rdata   (macro_rdata)
  );

  assign read_data = record_t'(macro_rdata);

  // PORT
  // A patched word goes back in the cycle its read returns. When a read client takes the port
  // in that cycle, the patch stays queued and its read is issued again later.
  logic port_free;

  assign port_free = ~cancel_req & ~walk_req;
  assign rmw_write_done = port_free & rmw_write_req;
  assign write_done = port_free & ~rmw_write_req & write_req;
  assign rmw_read_done = port_free & ~rmw_write_req & ~write_req & rmw_read_req;

  always_comb begin
    macro_ce = cancel_req | walk_req | rmw_write_done | write_done | rmw_read_done;
    macro_we = rmw_write_done | write_done;
    if (cancel_req) begin
      macro_addr = cancel_addr;
    end else if (walk_req) begin
      macro_addr = walk_addr;
    end else if (rmw_write_req) begin
      macro_addr = read_addr;
    end else if (write_req) begin
      macro_addr = write_addr;
    end else begin
      macro_addr = rmw_read_addr;
    end
  end

  always_comb begin
    macro_wdata = write_record;
    if (rmw_write_req) begin
      macro_wdata = read_data;
      if (rmw_next_valid) begin
        macro_wdata.next = rmw_next;
      end
      if (rmw_prev_valid) begin
        macro_wdata.prev = rmw_prev;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= macro_addr;
  end

endmodule
