`timescale 1ns/1ps

module tob_tb;
  import tob_pkg::*;
  import tob_ref_pkg::*;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         cfg_period_ns;
  bit          stall;
  longint      watchdog_cycles;
  int          slot_bound;
  longint      trace_from;
  longint      trace_to;

  // CLOCKS AND RESETS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // PORTS
  logic                   gw_order_valid;
  logic                   gw_order_ready;
  logic [159:0]           gw_order_data;
  logic                   gw_ack_valid;
  logic                   gw_ack_ready;
  logic [63:0]            gw_ack_data;
  logic                   md_print_valid;
  logic                   md_print_ready;
  logic [63:0]            md_print_data;
  logic                   md_state_valid;
  logic                   md_state_ready;
  logic [95:0]            md_state_data;
  logic                   mc_release_valid;
  logic                   mc_release_ready;
  logic [159:0]           mc_release_data;
  logic                   reg_req;
  logic                   reg_we;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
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

  // CONSTANTS
  localparam int INIT_LOW_CYCLES = 250;           // readies stay low this long after rst_n rises (sweep of 256)
  localparam int INIT_LIMIT_CYCLES = 600;
  localparam int REG_TIMEOUT = 400;               // cfg_clk cycles
  localparam logic [31:0] ID_EXPECTED = {16'h534E, LEVELS == 16 ? 8'h02 : 8'h01, 8'h00};  // interface, Revisions
  localparam logic [31:0] SCRATCH_RESET = 32'h0;
  localparam logic [31:0] BASE_PRICE = 32'd100000;

  typedef enum int {PHASE_RUN, PHASE_FLUSH, PHASE_HELD, PHASE_INIT} phase_t;

  // BENCH STATE
  tob_ref      model;
  tob_rng      rng;
  longint      cycle;
  longint      cfg_cycle;
  event        cycle_done;
  event        cfg_done;
  phase_t      core_phase;
  longint      fall_cycle;
  longint      rise_cycle;
  longint      last_low_cycle;
  longint      run_start_cycle;
  int          first_cycle_accepts;
  phase_t      cfg_phase;
  longint      cfg_fall_cycle;
  int          core_resets;
  int          cfg_resets;
  bit          finished;

  // DRIVER QUEUES
  typedef struct {
    logic [159:0] data;
    int           tag;
  } gw_item_t;

  gw_item_t     gw_queue[$];
  gw_item_t     gw_current;
  logic [63:0]  print_queue[$];
  logic [95:0]  state_queue[$];
  bit           drop_inputs;
  bit           gw_busy;                          // what the valids will be after this edge
  bit           print_busy;
  bit           state_busy;
  int           next_tag;
  int           pin_tag;                           // gateway transfer whose record index the test knows
  int           pin_value;
  int unsigned  next_client;
  tob_order     tag_order[int];
  tob_order     cancel_pool[$];
  longint       accept_count;
  longint       last_accept_cycle;
  longint       last_print_cycle;
  int           accept_sources[$];                 // 0 gateway, 1 print, 2 state

  // HANDSHAKE HISTORY
  bit           ack_waiting;                       // valid high and not taken at the last edge
  logic [63:0]  ack_waiting_data;
  bit           release_waiting;
  logic [159:0] release_waiting_data;
  bit           ready_last;
  int           gw_passed;                         // slots given to other ports while this one waits
  int           print_passed;
  int           state_passed;
  longint       last_stop_cycle;                   // last cycle with an output ready low
  int           slot_wait_max;
  longint       slot_wait_cycle;
  logic [1:0]   rotation;                          // macro that the next new level or touched entry takes

  // OUTPUT READY POLICY
  int           ack_ready_pct;
  int           release_ready_pct;
  int           input_gap_pct;

  // RANDOM TRAFFIC
  bit           gen_enable;
  int           gen_first;
  int           gen_count;
  int           gen_entry_pct;
  int           gen_cancel_pct;
  int           gen_touched_pct;
  int           gen_equal_pct;
  int           gen_halt_pct;
  int           gen_resume_pct;
  int           gen_store_cap;
  int           gen_spread;
  logic [31:0]  home_price[INSTRUMENTS];          // random traffic centres on these
  int           tick_size[INSTRUMENTS];

  // FIGURES
  bit           measure_events;
  longint       measured_events;
  bit           burst_measure;
  longint       burst_first;
  longint       burst_last;
  longint       burst_count;
  bit           latency_armed;
  bit           latency_wait;
  longint       latency_accept;
  longint       latency_max;

  // REGISTER SIDE
  logic [31:0]  scratch_allowed[$];
  bit           scratch_write_open;
  realtime      scratch_write_fell;                // when the last SCRATCH write's request fell
  logic [31:0]  scratch_write_last;
  logic [31:0]  scratch_write_value;
  bit           req_raised;

  // FAILURE AND END
  string        late_fault;
  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
    $finish;
  endfunction

  task automatic pass();
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d core resets, %0d cfg resets, %0d releases, %0d band rejects, longest slot wait %0d in cycle %0d",
             test_name, core_resets, cfg_resets, model.released_count, model.rejected_count, slot_wait_max,
             slot_wait_cycle);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #3.7;
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_period_ns / 2.0);
    end
  end

  // SETTINGS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.298;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
      cfg_period_ns = 10.0;
    stall = $test$plusargs("stall");
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    if (!$value$plusargs("slot_bound=%d", slot_bound))
      slot_bound = 4;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    model = new();
    rng = new(64'(seed) * 64'd1000003 + 64'd17);

    // every bench variable set here, since gate runs start them random
    cycle = 0;
    cfg_cycle = 0;
    fall_cycle = 0;
    rise_cycle = 0;
    last_low_cycle = 0;
    run_start_cycle = 0;
    first_cycle_accepts = 0;
    cfg_fall_cycle = 0;
    core_resets = 0;
    cfg_resets = 0;
    finished = 0;
    late_fault = "";
    drop_inputs = 0;
    gw_busy = 0;
    print_busy = 0;
    state_busy = 0;
    next_tag = 0;
    pin_tag = -1;
    pin_value = 0;
    accept_count = 0;
    last_accept_cycle = 0;
    last_print_cycle = 0;
    ack_waiting = 0;
    ack_waiting_data = 0;
    release_waiting = 0;
    release_waiting_data = 0;
    ready_last = 0;
    gw_passed = 0;
    print_passed = 0;
    state_passed = 0;
    last_stop_cycle = 0;
    slot_wait_max = 0;
    slot_wait_cycle = 0;
    rotation = 0;
    ack_ready_pct = 0;
    release_ready_pct = 0;
    input_gap_pct = 0;
    gen_enable = 0;
    gen_first = 0;
    gen_count = 0;
    gen_entry_pct = 0;
    gen_cancel_pct = 0;
    gen_touched_pct = 0;
    gen_equal_pct = 0;
    gen_halt_pct = 0;
    gen_resume_pct = 0;
    gen_store_cap = 0;
    gen_spread = 0;
    measure_events = 0;
    measured_events = 0;
    burst_measure = 0;
    burst_first = 0;
    burst_last = 0;
    burst_count = 0;
    latency_armed = 0;
    latency_wait = 0;
    latency_accept = 0;
    latency_max = 0;
    scratch_write_open = 0;
    scratch_write_value = 0;
    req_raised = 0;
    finished = 0;
    core_phase = PHASE_INIT;
    cfg_phase = PHASE_RUN;
    rise_cycle = 0;
    ack_ready_pct = 100;
    release_ready_pct = 100;
    input_gap_pct = 0;
    next_client = 32'h1000_0000;
    scratch_allowed.push_back(SCRATCH_RESET);
    foreach (home_price[i]) begin
      case (rng.below(6))
        0: home_price[i] = 32'h0001_0000 + rng.below(4096);
        1: home_price[i] = 32'hFFFE_0000 + rng.below(4096);
        2: home_price[i] = 32'h7FFF_F000 + rng.below(8192);
        3: home_price[i] = 32'h0100_0000 + (rng.next() & 32'h7FFF_FFFF);
        default: home_price[i] = BASE_PRICE + rng.below(1000);
      endcase
      tick_size[i] = rng.chance(50) ? 10 : 1 + rng.below(97);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(cycle_done);
    fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // CORE CYCLE
  always @(posedge clk) begin : core_cycle
    bit gw_take;
    bit print_take;
    bit state_take;
    bit ack_take;
    bit release_take;
    cycle++;
    model.cycle = cycle;
    gw_take = gw_order_valid && gw_order_ready === 1'b1;
    print_take = md_print_valid && md_print_ready === 1'b1;
    state_take = md_state_valid && md_state_ready === 1'b1;
    ack_take = gw_ack_valid === 1'b1 && gw_ack_ready;
    release_take = mc_release_valid === 1'b1 && mc_release_ready;
    update_core_phase();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: gw %b%b %h print %b%b %h state %b%b %h ack %b%b %h release %b%b %h", cycle,
               gw_order_valid, gw_order_ready, gw_order_data[159:138], md_print_valid, md_print_ready,
               md_print_data[38:0], md_state_valid, md_state_ready, md_state_data[95:87], gw_ack_valid,
               gw_ack_ready, gw_ack_data[63:43], mc_release_valid, mc_release_ready, mc_release_data[159:128]);

    if (core_phase == PHASE_RUN) begin
      if ($isunknown({gw_order_ready, md_print_ready, md_state_ready, gw_ack_valid, mc_release_valid}))
        fail("unknown ready or valid on a port after reset");
      check_handshakes(gw_take, print_take, state_take, ack_take, release_take);
      if (gw_take)
        accept_gw();
      if (print_take)
        accept_print();
      if (state_take)
        accept_state();
      if (ack_take)
        observe_ack();
      if (release_take)
        observe_release();
      if (model.error != "")
        fail(model.error);
    end else if (core_phase != PHASE_FLUSH) begin
      if (gw_order_ready === 1'b1 || md_print_ready === 1'b1 || md_state_ready === 1'b1)
        fail($sformatf("input ready during core reset or init sweep (rst_n rose in cycle %0d)", rise_cycle));
      if (gw_ack_valid === 1'b1 || mc_release_valid === 1'b1)
        fail("output valid during core reset or init sweep");
    end

    if (gen_enable && core_phase == PHASE_RUN)
      generate_traffic();
    drive_inputs(gw_take, print_take, state_take);
    gw_ack_ready <= rng.below(100) < ack_ready_pct;
    mc_release_ready <= rng.below(100) < release_ready_pct;
    -> cycle_done;
  end

  // Output valids hold with stable data, one input ready per two-cycle slot, and no port waits past four slots.
  function automatic void check_handshakes(bit gw_take, bit print_take, bit state_take, bit ack_take,
                                           bit release_take);
    int readies;
    if (ack_waiting && (gw_ack_valid !== 1'b1 || gw_ack_data !== ack_waiting_data))
      fail($sformatf("gw_ack_valid dropped or its data changed before the transfer (was %h)", ack_waiting_data));
    if (release_waiting && (mc_release_valid !== 1'b1 || mc_release_data !== release_waiting_data))
      fail($sformatf("mc_release_valid dropped or its data changed before the transfer (was %h)",
                     release_waiting_data));
    ack_waiting = gw_ack_valid === 1'b1 && !ack_take;
    ack_waiting_data = gw_ack_data;
    release_waiting = mc_release_valid === 1'b1 && !release_take;
    release_waiting_data = mc_release_data;

    readies = int'(gw_order_ready === 1'b1) + int'(md_print_ready === 1'b1) + int'(md_state_ready === 1'b1);
    if (readies > 1)
      fail("more than one input ready in one cycle");
    if (readies > 0 && ready_last)
      fail("input ready in two successive cycles");
    ready_last = readies > 0;

    // The ingress may stop one port while its own queue is full, so the bound holds once outputs flow freely.
    if (gw_ack_ready !== 1'b1 || mc_release_ready !== 1'b1 || cycle - last_stop_cycle < 128) begin
      if (gw_ack_ready !== 1'b1 || mc_release_ready !== 1'b1)
        last_stop_cycle = cycle;
      gw_passed = 0;
      print_passed = 0;
      state_passed = 0;
    end
    gw_passed = gw_order_valid && !gw_take ? gw_passed + int'(print_take || state_take) : 0;
    print_passed = md_print_valid && !print_take ? print_passed + int'(gw_take || state_take) : 0;
    state_passed = md_state_valid && !state_take ? state_passed + int'(gw_take || print_take) : 0;
    if (gw_passed > slot_wait_max || print_passed > slot_wait_max || state_passed > slot_wait_max) begin
      slot_wait_max = gw_passed > print_passed ? gw_passed : print_passed;
      slot_wait_max = state_passed > slot_wait_max ? state_passed : slot_wait_max;
      slot_wait_cycle = cycle;
    end
    if (gw_passed > slot_bound || print_passed > slot_bound || state_passed > slot_bound)
      fail($sformatf("a port with valid held high got no slot within %0d slots (gateway %0d, print %0d, state %0d)",
                     slot_bound, gw_passed, print_passed, state_passed));
  endfunction

  function automatic void update_core_phase();
    if (rst_n !== 1'b1)
      last_low_cycle = cycle;
    case (core_phase)
      PHASE_RUN: begin
        if (rst_n !== 1'b1) begin
          core_phase = PHASE_FLUSH;
          fall_cycle = cycle;
        end
      end
      PHASE_FLUSH, PHASE_HELD: begin
        ack_waiting = 0;
        release_waiting = 0;
        ready_last = 0;
        gw_passed = 0;
        print_passed = 0;
        state_passed = 0;
        if (cycle >= fall_cycle + 4) begin
          if (rst_n === 1'b1) begin
            core_phase = PHASE_INIT;
            rise_cycle = last_low_cycle + 1;
            restart_model();
          end else begin
            core_phase = PHASE_HELD;
          end
        end
      end
      PHASE_INIT: begin
        if (rst_n !== 1'b1) begin
          core_phase = PHASE_FLUSH;
          fall_cycle = cycle;
        end else if (gw_order_ready === 1'b1 || md_print_ready === 1'b1 || md_state_ready === 1'b1) begin
          if (cycle < rise_cycle + INIT_LOW_CYCLES)
            fail($sformatf("input ready %0d cycles after rst_n rose, prior the init sweep can end",
                           cycle - rise_cycle));
          core_phase = PHASE_RUN;
          run_start_cycle = cycle;
          first_cycle_accepts = 0;
        end else if (cycle > rise_cycle + INIT_LIMIT_CYCLES) begin
          fail($sformatf("inputs not ready %0d cycles after rst_n rose", cycle - rise_cycle));
        end
      end
    endcase
  endfunction

  function automatic void restart_model();
    model.reset();
    tag_order.delete();
    cancel_pool.delete();
    latency_wait = 0;
    latency_armed = 0;
    rotation = 0;
  endfunction

  // INPUT ACCEPTANCE
  function automatic void accept_gw();
    tob_order order;
    order = model.gw_accept(gw_order_data);
    if (gw_current.tag >= 0)
      tag_order[gw_current.tag] = order;
    if (pin_tag >= 0 && gw_current.tag == pin_tag) begin
      model.pin_index(order, pin_value);
      pin_tag = -1;
    end
    note_accept(0);
  endfunction

  function automatic void accept_print();
    model.print_accept(md_print_data);
    last_print_cycle = cycle;
    if (latency_armed) begin
      latency_armed = 0;
      latency_wait = 1;
      latency_accept = cycle;
    end
    note_accept(1);
  endfunction

  function automatic void accept_state();
    model.state_accept(md_state_data);
    note_accept(2);
  endfunction

  function automatic void note_accept(int source);
    accept_sources.push_back(source);
    if (accept_sources.size() > 64)
      void'(accept_sources.pop_front());
    accept_count++;
    last_accept_cycle = cycle;
    if (cycle == run_start_cycle)
      first_cycle_accepts++;
    if (measure_events)
      measured_events++;
  endfunction

  // OUTPUT MONITORS
  function automatic void observe_ack();
    tob_ack_expect seen;
    seen = model.check_ack(gw_ack_data);
    if (seen != null && seen.code == gw_ack_data[ACK_CODE_HI:ACK_CODE_LO] &&
        (seen.code == ACK_TRIGGERED || (seen.code == ACK_RESTING && seen.order.is_head)))
      check_rotation(gw_ack_data[ACK_INDEX_LO+1:ACK_INDEX_LO]);
    if (seen != null && seen.code == ACK_RESTING && gw_ack_data[ACK_CODE_HI:ACK_CODE_LO] == ACK_RESTING)
      cancel_pool.push_back(seen.order);
    if (cancel_pool.size() > 3000)
      void'(cancel_pool.pop_front());
  endfunction

  function automatic void observe_release();
    void'(model.check_release(mc_release_data));
    if (burst_measure) begin
      if (burst_count == 0)
        burst_first = cycle;
      burst_last = cycle;
      burst_count++;
    end
    if (latency_wait) begin
      latency_wait = 0;
      if (cycle - latency_accept > latency_max)
        latency_max = cycle - latency_accept;
      $display("latency: print accepted in cycle %0d, first release in cycle %0d (%0d cycles)", latency_accept,
               cycle, cycle - latency_accept);
    end
  endfunction

  // A new level or a touched entry takes its record from the macro after the one that the last of
  // them took. The pointer only skips a macro without a free record, so the check waits while any
  // macro may be short of records.
  function automatic void check_rotation(logic [1:0] macro);
    if (macro != rotation && macros_have_room(16))
      fail($sformatf("new level or touched entry placed in record macro %0d, the rotation points at %0d", macro,
                     rotation));
    rotation = macro + 2'd1;
  endfunction

  function automatic bit macros_have_room(int margin);
    int held[STORE_MACROS];
    int unknown;
    if (model.held_all() + margin <= RECORDS / STORE_MACROS)
      return 1;
    foreach (held[m])
      held[m] = 0;
    foreach (model.by_index[i])
      held[i % STORE_MACROS]++;
    unknown = model.held_all() - model.by_index.size();
    if (unknown < 0)
      unknown = 0;
    foreach (held[m])
      if (held[m] + unknown + margin > RECORDS / STORE_MACROS)
        return 0;
    return 1;
  endfunction

  // INPUT DRIVERS
  task automatic drive_inputs(bit gw_take, bit print_take, bit state_take);
    if (drop_inputs || core_phase == PHASE_FLUSH) begin
      drop_inputs = 0;
      gw_order_valid <= 1'b0;
      md_print_valid <= 1'b0;
      md_state_valid <= 1'b0;
      gw_busy = 0;
      print_busy = 0;
      state_busy = 0;
      return;
    end
    if (gw_take || !gw_order_valid) begin
      if (gw_queue.size() > 0 && rng.below(100) >= input_gap_pct) begin
        gw_current = gw_queue.pop_front();
        gw_order_valid <= 1'b1;
        gw_order_data <= gw_current.data;
        gw_busy = 1;
      end else begin
        gw_order_valid <= 1'b0;
        gw_busy = 0;
        gw_order_data <= {rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      end
    end
    if (print_take || !md_print_valid) begin
      if (print_queue.size() > 0 && rng.below(100) >= input_gap_pct) begin
        md_print_valid <= 1'b1;
        md_print_data <= print_queue.pop_front();
        print_busy = 1;
      end else begin
        md_print_valid <= 1'b0;
        print_busy = 0;
        md_print_data <= {rng.next(), rng.next()};
      end
    end
    if (state_take || !md_state_valid) begin
      if (state_queue.size() > 0 && rng.below(100) >= input_gap_pct) begin
        md_state_valid <= 1'b1;
        md_state_data <= state_queue.pop_front();
        state_busy = 1;
      end else begin
        md_state_valid <= 1'b0;
        state_busy = 0;
        md_state_data <= {rng.next(), rng.next(), rng.next()};
      end
    end
  endtask

  // STIMULUS BUILDERS
  function automatic logic [159:0] order_word(logic [1:0] op, int instrument, bit direction, bit side, bit kind,
                                              int index, logic [31:0] client_id, logic [31:0] quantity,
                                              logic [31:0] limit, logic [31:0] trigger);
    logic [159:0] data;
    data = '0;
    data[9:0] = 10'(rng.next());
    data[GW_OP_HI:GW_OP_LO] = op;
    data[GW_INSTR_HI:GW_INSTR_LO] = 7'(instrument);
    data[GW_DIR] = direction;
    data[GW_SIDE] = side;
    data[GW_KIND] = kind;
    data[GW_INDEX_HI:GW_INDEX_LO] = op == GW_OP_CANCEL ? 10'(index) : 10'(rng.next());
    data[GW_ID_HI:GW_ID_LO] = client_id;
    data[GW_QTY_HI:GW_QTY_LO] = quantity;
    data[GW_LIMIT_HI:GW_LIMIT_LO] = limit;
    data[GW_TRIGGER_HI:GW_TRIGGER_LO] = trigger;
    return data;
  endfunction

  function automatic int push_gw(logic [159:0] data);
    gw_item_t item;
    item.data = data;
    item.tag = next_tag;
    next_tag++;
    gw_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int send_entry(int instrument, bit direction, bit side, bit kind, logic [31:0] quantity,
                                    logic [31:0] limit, logic [31:0] trigger, logic [1:0] op = 2'd0);
    next_client++;
    return push_gw(order_word(op, instrument, direction, side, kind, 0, {rng.next() & 32'hFFFF_0000} |
                              (next_client & 32'hFFFF), quantity, limit, trigger));
  endfunction

  function automatic logic [31:0] random_quantity();
    case (rng.below(4))
      0: return 1 + rng.below(100);
      1: return 32'h00FF_FFFF;
      default: return 1 + (rng.next() % 32'h00FF_FFFF);
    endcase
  endfunction

  function automatic int send_mit(int instrument, bit direction, logic [31:0] trigger);
    return send_entry(instrument, direction, rng.below(2), 1'b0, random_quantity(), rng.next(), trigger);
  endfunction

  function automatic int send_cancel_of(tob_order target);
    return push_gw(order_word(GW_OP_CANCEL, target.instrument, target.direction, rng.below(2), rng.below(2),
                              target.index, target.client_id, rng.next(), rng.next(), target.trigger));
  endfunction

  function automatic int send_cancel(int index, logic [31:0] client_id, int instrument, bit direction,
                                     logic [31:0] trigger);
    return push_gw(order_word(GW_OP_CANCEL, instrument, direction, 1'b0, 1'b0, index, client_id, 0, 0, trigger));
  endfunction

  function automatic void send_print(int instrument, logic [31:0] price);
    logic [63:0] data;
    data = {rng.next(), rng.next()};
    data[MD_PRINT_INSTR_HI:MD_PRINT_INSTR_LO] = 7'(instrument);
    data[31:0] = price;
    print_queue.push_back(data);
  endfunction

  function automatic void send_state(logic [1:0] op, int instrument, logic [31:0] lower = 0,
                                     logic [31:0] upper = 0);
    logic [95:0] data;
    data = {rng.next(), rng.next(), rng.next()};
    data[MD_STATE_OP_HI:MD_STATE_OP_LO] = op;
    data[MD_STATE_INSTR_HI:MD_STATE_INSTR_LO] = 7'(instrument);
    if (op == MD_STATE_BAND) begin
      data[63:32] = lower;
      data[31:0] = upper;
    end
    state_queue.push_back(data);
  endfunction

  // RANDOM TRAFFIC
  function automatic void generate_traffic();
    if (gw_queue.size() == 0)
      generate_gateway();
    if (print_queue.size() == 0)
      generate_print();
    if (state_queue.size() == 0)
      generate_state();
  endfunction

  function automatic int pick_instrument();
    return gen_first + rng.below(gen_count);
  endfunction

  function automatic logic [31:0] reference_price(int instrument);
    if (model.instruments[instrument].last_valid)
      return model.instruments[instrument].last;
    return home_price[instrument];
  endfunction

  function automatic void generate_gateway();
    int instrument;
    int roll;
    bit direction;
    logic [31:0] last;
    logic [31:0] trigger;
    logic [31:0] quantity;
    logic [31:0] offset;
    instrument = pick_instrument();
    last = reference_price(instrument);
    roll = rng.below(100);
    if (roll < gen_cancel_pct && cancel_pool.size() > 0) begin
      tob_order target;
      int pick;
      pick = rng.below(cancel_pool.size());
      target = cancel_pool[pick];
      if (target.state != ORDER_RESTING && rng.chance(80)) begin
        cancel_pool.delete(pick);
        if (cancel_pool.size() == 0)
          return;
        pick = rng.below(cancel_pool.size());
        target = cancel_pool[pick];
      end
      case (rng.below(20))
        0: void'(send_cancel(target.index, target.client_id ^ 32'h1, target.instrument, target.direction,
                             target.trigger));
        1: void'(send_cancel(target.index, target.client_id, target.instrument, target.direction,
                             target.trigger + 1));
        2: void'(send_cancel(target.index, target.client_id, target.instrument, !target.direction,
                             target.trigger));
        3: void'(send_cancel(rng.below(RECORDS), target.client_id, target.instrument, target.direction,
                             target.trigger));
        default: void'(send_cancel_of(target));
      endcase
      return;
    end
    if (roll >= gen_entry_pct + gen_cancel_pct) begin
      case (rng.below(4))
        0: void'(send_entry(instrument, rng.below(2), 0, 0, 100, 0, last, 2'd2 + 2'(rng.below(2))));
        1: void'(send_entry(instrument, rng.below(2), 0, 0, 0, 0, last + 10));
        2: void'(send_entry(instrument, rng.below(2), 0, 0, 32'h0100_0000 + rng.below(1000), 0, last + 10));
        default: void'(send_entry(instrument, rng.below(2), 0, 1, 32'h00FF_FFFF, last, last));
      endcase
      return;
    end
    if (model.held_all() > gen_store_cap) begin
      if (cancel_pool.size() > 0)
        void'(send_cancel_of(cancel_pool[rng.below(cancel_pool.size())]));
      return;
    end
    direction = rng.below(2);
    offset = tick_size[instrument] * (1 + rng.below(gen_spread));
    if (rng.below(100) < gen_touched_pct)
      trigger = direction == 1'b0 ? last - tick_size[instrument] * rng.below(3) :
                                    last + tick_size[instrument] * rng.below(3);
    else
      trigger = direction == 1'b0 ? last + offset : last - offset;
    quantity = random_quantity();
    void'(send_entry(instrument, direction, rng.below(2), rng.below(2), quantity,
                     rng.chance(20) ? rng.next() :
                     last + tick_size[instrument] * (rng.below(2 * gen_spread + 1) - gen_spread), trigger));
  endfunction

  function automatic void generate_print();
    int instrument;
    logic [31:0] last;
    int step;
    instrument = pick_instrument();
    last = reference_price(instrument);
    if (!model.instruments[instrument].last_valid) begin
      send_print(instrument, home_price[instrument] + tick_size[instrument] * rng.below(20));
      return;
    end
    if (rng.below(100) < gen_equal_pct) begin
      send_print(instrument, last);
      return;
    end
    step = tick_size[instrument] * (1 + rng.below(gen_spread / 2 + 1));
    if (rng.chance(5))
      step = step + rng.below(3);
    if (last > home_price[instrument] + 4 * tick_size[instrument] * gen_spread ||
        (last > home_price[instrument] - 4 * tick_size[instrument] * gen_spread && rng.below(2) == 0))
      send_print(instrument, last - step);
    else
      send_print(instrument, last + step);
  endfunction

  function automatic void generate_state();
    int instrument;
    int roll;
    int halted;
    logic [31:0] last;
    instrument = pick_instrument();
    last = reference_price(instrument);
    roll = rng.below(100);
    halted = 0;
    for (int i = gen_first; i < gen_first + gen_count; i++)
      halted += model.instruments[i].halted;
    if (roll < gen_halt_pct && halted < 3) begin
      send_state(MD_STATE_HALT, instrument);
    end else if (roll < gen_halt_pct + gen_resume_pct) begin
      if (halted > 0 && rng.chance(80)) begin
        for (int i = gen_first; i < gen_first + gen_count; i++) begin
          if (model.instruments[i].halted) begin
            instrument = i;
            if (rng.chance(50))
              break;
          end
        end
      end
      send_state(MD_STATE_RESUME, instrument);
    end else if (roll < 90) begin
      if (rng.chance(10))
        send_state(MD_STATE_BAND, instrument, 0, 32'hFFFF_FFFF);
      else
        send_state(MD_STATE_BAND, instrument, last - tick_size[instrument] * (gen_spread + rng.below(gen_spread)),
                   last + tick_size[instrument] * (gen_spread + rng.below(gen_spread)));
    end else begin
      send_state(2'd3, instrument, rng.next(), rng.next());
    end
  endfunction

  task automatic traffic_defaults(int first, int count);
    gen_first = first;
    gen_count = count;
    gen_entry_pct = 60;
    gen_cancel_pct = 32;
    gen_touched_pct = 8;
    gen_equal_pct = 15;
    gen_halt_pct = 4;
    gen_resume_pct = 10;
    gen_store_cap = 700;
    gen_spread = 8;
  endtask

  // WAITS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  // Readies may follow valids, so an idle bench offers a print on the last instrument to see the sweep end.
  task automatic wait_run(int limit = 2000);
    int guard;
    guard = 0;
    while (core_phase != PHASE_RUN) begin
      if (core_phase == PHASE_INIT && print_queue.size() == 0 && !print_busy && gw_queue.size() == 0 &&
          !gw_busy && state_queue.size() == 0 && !state_busy)
        send_print(INSTRUMENTS - 1, BASE_PRICE);
      tick();
      guard++;
      if (guard > limit)
        fail("core did not come out of reset");
    end
  endtask

  task automatic wait_sent(int limit = 20000);
    int guard;
    guard = 0;
    while (gw_queue.size() > 0 || print_queue.size() > 0 || state_queue.size() > 0 || gw_busy || print_busy ||
           state_busy) begin
      tick();
      guard++;
      if (guard > limit)
        fail("inputs not accepted within the time limit");
    end
  endtask

  task automatic wait_quiet(int idle = 24, int limit = 30000);
    int guard;
    int calm;
    guard = 0;
    calm = 0;
    while (calm < idle) begin
      tick();
      guard++;
      if (gw_queue.size() == 0 && print_queue.size() == 0 && state_queue.size() == 0 && !gw_busy &&
          !print_busy && !state_busy && model.idle() && gw_ack_valid !== 1'b1 && mc_release_valid !== 1'b1)
        calm++;
      else
        calm = 0;
      if (guard > limit)
        fail($sformatf("outputs still due after %0d cycles: %0d acks, %0d releases, %0d band rejects", limit,
                       model.acks.size(), model.releases.size(), model.rejects.size()));
    end
  endtask

  task automatic wait_tag(int tag, output tob_order order, input int limit = 5000);
    int guard;
    guard = 0;
    while (!(tag_order.exists(tag) && tag_order[tag].acked)) begin
      tick();
      guard++;
      if (guard > limit)
        fail($sformatf("no ack for gateway transfer %0d", tag));
    end
    order = tag_order[tag];
  endtask

  task automatic wait_accepts(longint count, int limit = 5000);
    int guard;
    guard = 0;
    while (accept_count < count) begin
      tick();
      guard++;
      if (guard > limit)
        fail("event not accepted within the time limit");
    end
  endtask

  // Offer the next event so that it can be accepted no earlier than gap cycles after the last acceptance.
  task automatic space(int gap);
    wait_accepts(accept_count + (gw_queue.size() + print_queue.size() + state_queue.size()) + int'(gw_busy) +
                 int'(print_busy) + int'(state_busy));
    if (gap > 2)
      tick(gap - 2);
  endtask

  // Prints and gateway transfers have no fixed order between them, so a first print is waited for.
  task automatic open_instrument(int instrument, logic [31:0] price = BASE_PRICE);
    send_print(instrument, price);
    wait_sent();
  endtask

  // DIRECTED CHECKS
  task automatic expect_code(int tag, logic [3:0] code, string what);
    tob_order order;
    wait_tag(tag, order);
    if (order.ack_code != code)
      fail($sformatf("%s: ack code %0d, the test expects %0d (%s)", what, order.ack_code, code,
                     model.describe(order)));
  endtask

  function automatic tob_order order_of(int tag);
    if (!tag_order.exists(tag))
      fail($sformatf("gateway transfer %0d not accepted", tag));
    return tag_order[tag];
  endfunction

  task automatic expect_released(int tag, bit released, string what);
    tob_order order;
    wait_tag(tag, order);
    if (order.released != released)
      fail($sformatf("%s: %s %s released", what, model.describe(order), released ? "not" : "was"));
  endtask

  task automatic expect_count(longint prior, longint expected, string what);
    if (model.released_count - prior != expected)
      fail($sformatf("%s: %0d releases, the test expects %0d", what, model.released_count - prior, expected));
  endtask

  // RESETS
  task automatic stop_core_inputs();
    gen_enable = 0;
    gw_queue.delete();
    print_queue.delete();
    state_queue.delete();
    drop_inputs = 1;
  endtask

  task automatic core_reset_edge();
    stop_core_inputs();
    core_resets++;
    scratch_allowed.delete();
    scratch_allowed.push_back(SCRATCH_RESET);
    if (scratch_write_open)
      scratch_allowed.push_back(scratch_write_value);
    // The core sees reg_req up to a cfg_clk cycle and three clk cycles late, so a write whose request fell
    // that shortly before may still be served when the core leaves reset (interface, Resets at the ports).
    else if (scratch_write_fell > 0 && $realtime - scratch_write_fell < cfg_period_ns + 3 * period_ns)
      scratch_allowed.push_back(scratch_write_last);
    rst_n = 1'b0;
  endtask

  task automatic cfg_reset_edge();
    cfg_resets++;
    if (scratch_write_open)
      scratch_allowed.push_back(scratch_write_value);
    cfg_rst_n = 1'b0;
  endtask

  // Reset at a random phase of the core clock, held for exactly the given number of its edges.
  task automatic pulse_core_reset(int cycles = 4);
    real phase;
    phase = 0.15 + 0.7 * real'(rng.below(1000)) / 1000.0;
    @(posedge clk);
    #(phase * period_ns);
    core_reset_edge();
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles = 4);
    real phase;
    phase = 0.15 + 0.7 * real'(rng.below(1000)) / 1000.0;
    @(posedge cfg_clk);
    #(phase * cfg_period_ns);
    cfg_reset_edge();
    #(cycles * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset(4);
      pulse_cfg_reset(4);
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    gw_order_valid = 1'b0;
    md_print_valid = 1'b0;
    md_state_valid = 1'b0;
    gw_order_data = '0;
    md_print_data = '0;
    md_state_data = '0;
    gw_ack_ready = 1'b1;
    mc_release_ready = 1'b1;
    core_phase = PHASE_FLUSH;
    fall_cycle = 0;
    #(8 * cfg_period_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_run();
  endtask

  // CFG DOMAIN MONITOR
  always @(posedge cfg_clk) begin : cfg_cycle_monitor
    cfg_cycle++;
    if (cfg_rst_n !== 1'b1) begin
      if (cfg_phase == PHASE_RUN) begin
        cfg_phase = PHASE_HELD;
        cfg_fall_cycle = cfg_cycle;
      end
      if (cfg_cycle >= cfg_fall_cycle + 4 && cfg_fall_cycle > 0) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack not low during cfg reset");
        if (reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h during cfg reset", reg_rdata));
      end
    end else begin
      cfg_phase = PHASE_RUN;
      if ($isunknown(reg_ack) && cycle > 0)
        fail("reg_ack unknown after cfg reset");
    end
    -> cfg_done;
  end

  // REGISTER REQUESTER
  // The requester belongs to the cfg_clk domain, so cfg_rst_n drops its request.
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit done, input int hold = 0);
    int guard;
    done = 0;
    rdata = 'x;
    guard = 0;
    @(posedge cfg_clk);
    while (cfg_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      guard++;
      if (guard > REG_TIMEOUT)
        fail($sformatf("reg_ack not low prior an access to %h", address));
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    req_raised = 1;
    if (write && address == REG_SCRATCH) begin
      scratch_write_open = 1;
      scratch_write_value = wdata;
    end
    guard = 0;
    do begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        req_raised = 0;
        scratch_write_open = 0;
        return;
      end
      guard++;
      if (guard > REG_TIMEOUT)
        fail($sformatf("no reg_ack for the access to %h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;

    // a requester may keep its request up after the acknowledge, which must then stay up
    for (int i = 0; i < hold; i++) begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        req_raised = 0;
        return;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        fail($sformatf("reg_ack fell or reg_rdata changed while the request to %h was held", address));
    end

    // operands may change once the request drops
    reg_req <= 1'b0;
    reg_we <= rng.below(2);
    reg_addr <= 16'(rng.next());
    reg_wdata <= rng.next();
    req_raised = 0;
    if (write && address == REG_SCRATCH && scratch_write_open) begin
      scratch_allowed.push_back(wdata);
      scratch_write_open = 0;
      scratch_write_fell = $realtime;
      scratch_write_last = wdata;
    end
    guard = 0;
    do begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1)
        return;
      guard++;
      if (guard > REG_TIMEOUT)
        fail($sformatf("reg_ack stuck high after the access to %h", address));
    end while (reg_ack !== 1'b0);
    done = 1;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
    if (!done)
      fail($sformatf("register read of %h cut by a reset", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write of %h cut by a reset", address));
    if (address == REG_SCRATCH) begin
      scratch_allowed.delete();
      scratch_allowed.push_back(data);
    end
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h (%s) read %h, expected %h", address, what, data, expected));
  endtask

  task automatic check_scratch(string what);
    logic [31:0] data;
    bit allowed;
    reg_read(REG_SCRATCH, data);
    allowed = 0;
    foreach (scratch_allowed[i])
      if (data === scratch_allowed[i])
        allowed = 1;
    if (!allowed)
      fail($sformatf("%s: scratch read %h, allowed %p", what, data, scratch_allowed));
    scratch_allowed.delete();
    scratch_allowed.push_back(data);
  endtask

  function automatic logic [15:0] state_address(int instrument, bit word, bit half);
    return REG_STATE_BASE | 16'(instrument << 4) | 16'({word, half, 2'b00});
  endfunction

  task automatic check_counters(string what);
    check_reg(REG_SEQUENCE, model.next_sequence, {what, ", next sequence number"});
    check_reg(REG_EVENTS, model.accepted_events, {what, ", accepted events"});
    check_reg(REG_RELEASES, model.released_count, {what, ", releases"});
    check_reg(REG_LIVE, model.live_records(), {what, ", live records"});
  endtask

  task automatic check_bands(int instrument, string what);
    check_reg(state_address(instrument, 0, 0), model.instruments[instrument].upper, {what, ", upper band"});
    check_reg(state_address(instrument, 0, 1), model.instruments[instrument].lower, {what, ", lower band"});
  endtask

  task automatic check_pending(int instrument, string what);
    logic [31:0] data;
    tob_instrument inst;
    inst = model.instruments[instrument];
    reg_read(state_address(instrument, 1, 0), data);
    if (data[21] !== inst.halted || data[20] !== (inst.pending.size() > 0))
      fail($sformatf("%s: state word 1 of instrument %0d read %h, expected halted %0d pending %0d", what,
                     instrument, data, inst.halted, inst.pending.size() > 0));
    if (inst.pending.size() > 0) begin
      int head;
      int tail;
      head = inst.pending[0].head.index;
      tail = inst.pending[inst.pending.size() - 1].orders[inst.pending[inst.pending.size() - 1].orders.size() - 1].index;
      if (data[19:10] != 10'(head) || data[9:0] != 10'(tail))
        fail($sformatf("%s: state word 1 of instrument %0d read %h, expected pending head %0d tail %0d", what,
                       instrument, data, head, tail));
    end
  endtask

  // TESTS
  `include "tob_tests.svh"
  `include "tob_tests_regreset.svh"
  `include "tob_tests_slots.svh"

  initial begin : main
    #0;
`ifdef TOB_LEVELS
    if (LEVELS != `TOB_LEVELS)
      fail($sformatf("package gives %0d levels, the build asks for %0d", LEVELS, `TOB_LEVELS));
`endif
    power_up();
    case (test_name)
      "basic": begin
        test_basic();
        wait_quiet();
        test_halt();
      end
      "ladder": begin
        test_ladder();
        wait_quiet();
        store_entry_slots();
      end
      "halt": test_halt();
      "spacing": begin
        test_spacing();
        wait_quiet();
        touched_slots();
        band_reject_turns(100);
      end
      "random": test_random();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "workload": test_workload();
      "work_queue": work_queue_room();
      "store": test_store();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    if (model.error != "")
      fail(model.error);
    pass();
  end

endmodule
