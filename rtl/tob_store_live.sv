// Live bit of every record and the count of set bits.
module tob_store_live
  import tob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  set_valid,
  input  logic [IDX_W-1:0]      set_idx,
  input  logic [1:0]            clear_valid,
  input  logic [1:0][IDX_W-1:0] clear_idx,
  input  logic [1:0][IDX_W-1:0] read_idx,
  output logic [1:0]            read_live,
  output logic [IDX_W:0]        live_count
);

  logic [RECORDS-1:0] live;
  logic [RECORDS-1:0] set_mask;
  logic [RECORDS-1:0] clear_mask;

  // Sets only reach records that are free and clears only live ones (the cancel checks the
  // bit, the walk clears what it releases), so the count follows the requests.
  always_comb begin
    set_mask = '0;
    set_mask[set_idx] = set_valid;
    clear_mask = '0;
    for (int p = 0; p < 2; p++) begin
      clear_mask[clear_idx[p]] = clear_mask[clear_idx[p]] | clear_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      live_count <= '0;
    end else begin
      live <= (live | set_mask) & ~clear_mask;
      live_count <= live_count + (IDX_W + 1)'(set_valid) - (IDX_W + 1)'(clear_valid[0]) - (IDX_W + 1)'(clear_valid[1]);
    end
  end

  assign read_live[0] = live[read_idx[0]];
  assign read_live[1] = live[read_idx[1]];

endmodule
