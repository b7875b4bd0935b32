// Last print of every instrument in flip-flops, one clock-gated row per instrument.
module tob_ingress_last_print
  import tob_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [INSTR_W-1:0] read_instr,
  output logic               read_valid,
  output logic [PRICE_W-1:0] read_price,
  input  logic               write_enable,
  input  logic [INSTR_W-1:0] write_instr,
  input  logic [PRICE_W-1:0] write_price
);

  logic [INSTRUMENTS-1:0]              row_valid;
  logic [INSTRUMENTS-1:0][PRICE_W-1:0] row_price;

  // ROWS
  // The gate also opens in reset so that the valid bits clear.
  for (genvar row = 0; row < INSTRUMENTS; row++) begin : g_row
    logic row_clk;
    logic row_enable;
    logic valid;
    logic [PRICE_W-1:0] price;

    assign row_enable = rst | (write_enable & (write_instr == INSTR_W'(row)));

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_enable),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
      end
      price <= write_price;
    end

    assign row_valid[row] = valid;
    assign row_price[row] = price;
  end

  // READ
  assign read_valid = row_valid[read_instr];
  assign read_price = row_price[read_instr];

endmodule
