// Single-port 256x128 memory behind the kit's macro.
module tob_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLOCK GATE
  // The macro's clock pin costs the same energy on every edge, accessed or not, so the macro is clocked only in
  // cycles with an access. Its read data then holds in idle cycles, where it is never used.
  logic macro_clk;

  tob_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
