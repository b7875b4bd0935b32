`timescale 1ns/1ps

module tob_xcheck_tb;
  import tob_pkg::*;

  localparam real CLK_PERIOD = 1.298;
  localparam real CFG_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 400;            // init sweep of 256 cycles and some margin

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // PORTS
  logic                   gw_order_valid = 1'b0;
  logic                   gw_order_ready;
  logic [159:0]           gw_order_data = '0;
  logic                   gw_ack_valid;
  logic                   gw_ack_ready = 1'b1;
  logic [63:0]            gw_ack_data;
  logic                   md_print_valid = 1'b0;
  logic                   md_print_ready;
  logic [63:0]            md_print_data = '0;
  logic                   md_state_valid = 1'b0;
  logic                   md_state_ready;
  logic [95:0]            md_state_data = '0;
  logic                   mc_release_valid;
  logic                   mc_release_ready = 1'b1;
  logic [159:0]           mc_release_data;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  snipefly_tob dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .gw_order_valid   (gw_order_valid),
    .gw_order_ready   (gw_order_ready),
    .gw_order_data    (gw_order_data),
    .gw_ack_valid     (gw_ack_valid),
    .gw_ack_ready     (gw_ack_ready),
    .gw_ack_data      (gw_ack_data),
    .md_print_valid   (md_print_valid),
    .md_print_ready   (md_print_ready),
    .md_print_data    (md_print_data),
    .md_state_valid   (md_state_valid),
    .md_state_ready   (md_state_ready),
    .md_state_data    (md_state_data),
    .mc_release_valid (mc_release_valid),
    .mc_release_ready (mc_release_ready),
    .mc_release_data  (mc_release_data),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHECKS
  // Each domain's outputs are judged from four of its own cycles after its first reset, which covers the
  // synchronizer and the synchronous clear.
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;

  // In a netlist each scan_out is the last flip-flop of a real chain, which may hold data without a reset, so
  // +netlist leaves the scan outputs out. The RTL ties them low.
  logic [SCAN_CHAINS-1:0] scan_judged;

  initial scan_judged = $test$plusargs("netlist") ? '0 : '1;
  int errors = 0;
  string phase = "power-up";

  always @(negedge clk) begin
    if (core_armed && $isunknown({gw_order_ready, gw_ack_valid, md_print_ready, md_state_ready, mc_release_valid,
                                  scan_out[SCAN_CHAINS-2:0] & scan_judged[SCAN_CHAINS-2:0]})) begin
      errors++;
      if (errors <= 10)
        $display("X at %0.3f ns (%s): gw_order_ready %b gw_ack_valid %b md_print_ready %b md_state_ready %b mc_release_valid %b scan_out %b",
                 $realtime, phase, gw_order_ready, gw_ack_valid, md_print_ready, md_state_ready, mc_release_valid, scan_out);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed && $isunknown({reg_ack, scan_out[SCAN_CHAINS-1] & scan_judged[SCAN_CHAINS-1]})) begin
      errors++;
      if (errors <= 10)
        $display("X at %0.3f ns (%s): reg_ack %b scan_out[%0d] %b", $realtime, phase, reg_ack, SCAN_CHAINS - 1, scan_out[SCAN_CHAINS-1]);
    end
  end

  // TRAFFIC
  // One transfer on each input link and one register read, so that state from before the reset is used.
  task automatic offer(ref logic valid, const ref logic ready);
    int waited;
    @(posedge clk);
    #0.1 valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ready !== 1'b1 && waited < 1000);
    #0.1 valid = 1'b0;
    if (waited >= 1000) begin
      errors++;
      $display("%s: a transfer was not taken", phase);
    end
  endtask

  task automatic traffic();
    md_print_data = 64'h0000_0005_0000_0100;
    offer(md_print_valid, md_print_ready);
    gw_order_data = '0;
    gw_order_data[GW_INSTR_HI:GW_INSTR_LO] = 7'd5;
    gw_order_data[GW_ID_HI:GW_ID_LO] = 32'd77;
    gw_order_data[GW_QTY_HI:GW_QTY_LO] = 32'd10;
    gw_order_data[GW_TRIGGER_HI:GW_TRIGGER_LO] = 32'h200;
    offer(gw_order_valid, gw_order_ready);
    md_print_data = 64'h0000_0005_0000_0300;
    offer(md_print_valid, md_print_ready);
    md_state_data = '0;
    md_state_data[MD_STATE_OP_HI:MD_STATE_OP_LO] = MD_STATE_HALT;
    md_state_data[MD_STATE_INSTR_HI:MD_STATE_INSTR_LO] = 7'd9;
    offer(md_state_valid, md_state_ready);
  endtask

  task automatic register_read(input logic [15:0] address);
    int waited;
    @(posedge cfg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
    #0.1;
    reg_addr = address;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    #0.1 reg_req = 1'b0;
    if (waited >= 200) begin
      errors++;
      $display("%s: register read %h was not acknowledged", phase, address);
    end
  endtask

  task automatic settle();
    fork
      traffic();
      register_read(REG_STATE_BASE);
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("%s: checked up to %0.1f ns", phase, $realtime);
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  task automatic pulse_core();
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic pulse_cfg();
    @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
  endtask

  initial begin : main
    fork
      begin
        repeat (4) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        cfg_armed = 1'b1;
      end
    join
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    settle();

    phase = "rst_n alone";
    pulse_core();
    settle();

    phase = "cfg_rst_n alone";
    pulse_cfg();
    settle();

    phase = "both";
    fork
      pulse_core();
      pulse_cfg();
    join
    settle();

    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("unknown control output or a stuck handshake");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
