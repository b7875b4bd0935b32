// Instrument-state memory with its init sweep and port arbiter.
module tob_state_port
  import tob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  output logic                  init_done,

  // CORE CLIENT
  input  logic                  st_req,
  input  logic                  st_we,
  input  logic [ROW_ADDR_W-1:0] st_addr,
  input  logic [63:0]           st_wdata,
  output logic [63:0]           st_rdata,

  // REGISTER CLIENT
  input  logic                  reg_st_req,
  input  logic [ROW_ADDR_W-1:0] reg_st_addr,
  output logic                  reg_st_ack,
  output logic [63:0]           reg_st_rdata
);

  localparam logic [63:0] BANDS_OPEN = 64'h0000_0000_FFFF_FFFF;

  logic                  sweeping;
  logic [ROW_ADDR_W-1:0] sweep_addr;
  logic                  sweep_write;
  logic                  reg_read;
  logic                  reg_read_q;
  logic                  reg_busy;
  logic                  mem_ce;
  logic                  mem_we;
  logic [ROW_ADDR_W-1:0] mem_addr;
  logic [63:0]           mem_wdata;
  logic [63:0]           mem_rdata;

  // ARBITRATION
  // The core never waits, so its read-modify-writes stay back to back. The
  // register client is held off from its read until its acknowledge has gone.
  assign sweep_write = sweeping & ~st_req;
  assign reg_busy = reg_read_q | reg_st_ack;
  assign reg_read = reg_st_req & ~st_req & ~sweeping & ~reg_busy;

  always_comb begin
    mem_ce = st_req | sweep_write | reg_read;
    mem_we = st_we;
    mem_addr = st_addr;
    mem_wdata = st_wdata;
    if (~st_req) begin
      mem_we = sweep_write;
      mem_addr = sweeping ? sweep_addr : reg_st_addr;
      mem_wdata = sweep_addr[0] ? 64'd0 : BANDS_OPEN;
    end
  end

  tob_sram_256x64 u_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  assign st_rdata = mem_rdata;

  // INIT SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_write) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign init_done = ~sweeping;

  // REGISTER READ
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_q <= 1'b0;
      reg_st_ack <= 1'b0;
    end else begin
      reg_read_q <= reg_read;
      reg_st_ack <= reg_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_st_rdata <= '0;
    end else if (reg_read_q) begin
      reg_st_rdata <= mem_rdata;
    end
  end

endmodule
