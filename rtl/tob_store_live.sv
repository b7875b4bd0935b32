// Live bit of every record, the count of set bits and one read per record macro.
module tob_store_live
  import tob_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           write_valid,     // set or clear from the ingress
  input  logic [IDX_W-1:0]               write_idx,
  input  logic                           write_value,
  input  logic                           clear_valid,     // clear from the sequencer
  input  logic [IDX_W-1:0]               clear_idx,
  input  logic [STORE_MACROS-1:0][7:0]   read_addr,
  output logic [STORE_MACROS-1:0]        read_live,
  output logic [IDX_W:0]                 live_count
);

  // BITS BY MACRO AND ADDRESS
  logic [STORE_MACROS-1:0][255:0] live;

  // DECODE
  // A record index splits into a row (macro and address bits 7:4) and a column (address bits
  // 3:0). Reset clears every bit through the clear port, which wins over the write port.
  logic [63:0] write_row;
  logic [15:0] write_col;
  logic [63:0] clear_row;
  logic [15:0] clear_col;

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      write_row[r] = write_valid & ({write_idx[1:0], write_idx[9:6]} == 6'(r));
      clear_row[r] = rst | (clear_valid & ({clear_idx[1:0], clear_idx[9:6]} == 6'(r)));
    end
    for (int c = 0; c < 16; c++) begin
      write_col[c] = write_idx[5:2] == 4'(c);
      clear_col[c] = rst | (clear_idx[5:2] == 4'(c));
    end
  end

  // UPDATE
  // A row changes only on a write or clear that names it, so each row has a clock gate of its own.
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic [15:0] bits;

    tob_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_row[row] | clear_row[row]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < 16; c++) begin
        if (clear_row[row] && clear_col[c]) begin
          bits[c] <= 1'b0;
        end else if (write_row[row] && write_col[c]) begin
          bits[c] <= write_value;
        end
      end
    end

    assign live[row / 16][(row % 16) * 16 +: 16] = bits;
  end

  // Sets only reach records that are free and clears only live ones (the cancel checks the
  // bit, the walk clears what it releases), so the count follows the requests.
  logic count_up;
  logic count_down;

  assign count_up = write_valid & write_value;
  assign count_down = write_valid & ~write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
    end else begin
      live_count <= live_count + (IDX_W + 1)'(count_up) - (IDX_W + 1)'(count_down) - (IDX_W + 1)'(clear_valid);
    end
  end

  // READS
  always_comb begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      read_live[m] = live[m][read_addr[m]];
    end
  end

endmodule
