// Magnitude and equality compare of one level price against the event price, as one shared tree.
module tob_ladder_compare
  import tob_pkg::*;
(
  input  logic [PRICE_W-1:0] level_price,
  input  logic [PRICE_W-1:0] event_price,
  output logic               lower,              // level_price < event_price
  output logic               higher,             // level_price > event_price
  output logic               equal
);

  localparam int STEPS = $clog2(PRICE_W);

  logic [STEPS:0][PRICE_W-1:0] above;
  logic [STEPS:0][PRICE_W-1:0] below;
  logic [STEPS:0][PRICE_W-1:0] same;

  // BIT TERMS
  assign above[0] = level_price & ~event_price;
  assign below[0] = ~level_price & event_price;
  assign same[0] = ~(level_price ^ event_price);

  // PAIRWISE MERGE, UPPER HALF DECIDES
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int GROUPS = PRICE_W >> (s + 1);

    for (genvar i = 0; i < GROUPS; i++) begin : g_group
      assign above[s+1][i] = above[s][2*i+1] | (same[s][2*i+1] & above[s][2*i]);
      assign below[s+1][i] = below[s][2*i+1] | (same[s][2*i+1] & below[s][2*i]);
      assign same[s+1][i] = same[s][2*i+1] & same[s][2*i];
    end

    assign above[s+1][PRICE_W-1:GROUPS] = '0;
    assign below[s+1][PRICE_W-1:GROUPS] = '0;
    assign same[s+1][PRICE_W-1:GROUPS] = '0;
  end

  assign lower = below[STEPS][0];
  assign higher = above[STEPS][0];
  assign equal = same[STEPS][0];

endmodule
