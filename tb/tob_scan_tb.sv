`timescale 1ns/1ps

module tob_scan_tb;
  import tob_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 200;                  // bits checked beyond the longest chain

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // PORTS
  logic                   gw_order_ready;
  logic                   gw_ack_valid;
  logic [63:0]            gw_ack_data;
  logic                   md_print_ready;
  logic                   md_state_ready;
  logic                   mc_release_valid;
  logic [159:0]           mc_release_data;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  snipefly_tob dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (1'b1),
    .gw_order_valid   (1'b0),
    .gw_order_ready   (gw_order_ready),
    .gw_order_data    (160'd0),
    .gw_ack_valid     (gw_ack_valid),
    .gw_ack_ready     (1'b1),
    .gw_ack_data      (gw_ack_data),
    .md_print_valid   (1'b0),
    .md_print_ready   (md_print_ready),
    .md_print_data    (64'd0),
    .md_state_valid   (1'b0),
    .md_state_ready   (md_state_ready),
    .md_state_data    (96'd0),
    .mc_release_valid (mc_release_valid),
    .mc_release_ready (1'b1),
    .mc_release_data  (mc_release_data),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAIN DESCRIPTION
  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];

  function automatic void read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    bit seen [SCAN_CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain description %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= SCAN_CHAINS) $fatal(1, "chain %0d is out of range", chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      seen[chain] = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index] || length[chain_index] < 1) $fatal(1, "chain %0d is not described", chain_index);
    end
  endfunction

  // PATTERN
  // One 32-bit Galois LFSR per chain, each from its own seed.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  // SHIFT AND CHECK
  // scan_in changes and scan_out is sampled on the falling edge, half a period from either rising edge.
  initial begin
    string path;
    int cycles;
    int errors;
    int checked;
    logic [31:0] state [SCAN_CHAINS];
    logic [SCAN_CHAINS-1:0] pattern [$];
    logic expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    cycles = 0;
    foreach (length[chain]) begin
      if (length[chain] > cycles) cycles = length[chain];
      state[chain] = 32'h1 + 32'h9E37_79B9 * chain;
      $display("chain %0d: %0d flops, %s", chain, length[chain], inverted[chain] ? "inverted" : "not inverted");
    end
    cycles += MARGIN;

    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (cycle < length[chain]) continue;
        expected = pattern[cycle - length[chain]][chain] ^ inverted[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH chain %0d, shift %0d: scan_out %b, expected %b (bit %0d shifted in)",
                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
        end
      end
      foreach (state[chain]) begin
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      pattern.push_back(scan_in);
    end

    $display("shifted %0d cycles, checked %0d bits, %0d mismatches", cycles, checked, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan_out bits differ from the shifted pattern", errors);
    end
    $finish;
  end

endmodule
