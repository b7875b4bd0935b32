// CORE RESET ACROSS A HELD WRITE
localparam int HELD_WRITE_HOLD = 14;              // cfg_clk cycles the request stays up past reg_ack
localparam int HELD_WRITE_GUARD = 4;              // clk cycles around each reset edge where either value passes

// A write whose request is held past its acknowledge, cut by a 4-cycle core reset that starts 2 clk cycles
// later at each step, from the request rising to past its fall. After the init sweep the register must read
// the written value when reg_req fell after rst_n rose, and its reset value when reg_req fell before rst_n fell.
// Either value passes when the fall lies within the reset or the guard band around it. The guard band ahead of
// the reset also spans one cfg_clk period, since the block may register the fall only at the next cfg_clk edge.
task automatic held_write_reset_sweep(logic [15:0] address, string name);
  logic [31:0] data;
  logic [31:0] value;
  longint      start;
  int          length;
  int          steps;
  int          held;
  int          cleared;
  int          either;
  bit          done;
  realtime     guard;
  realtime     request_fall;
  realtime     reset_fall;
  realtime     reset_rise;

  // undisturbed transfer
  value = rng.next() | 32'h1;
  fork
    reg_access(1'b1, address, value, data, done, HELD_WRITE_HOLD);
    begin
      wait (req_raised);
      start = cycle;
      wait (!req_raised);
      length = int'(cycle - start);
    end
  join
  if (!done)
    fail($sformatf("held %s write not done", name));
  check_reg(address, value, $sformatf("%s after a held write", name));

  guard = HELD_WRITE_GUARD * period_ns;
  steps = (length + int'(cfg_period_ns / period_ns) + 2 * HELD_WRITE_GUARD + 24) / 2;
  held = 0;
  cleared = 0;
  either = 0;
  $display("held %s write: request up %0d cycles, core reset swept over %0d steps", name, length, steps);

  for (int step = 0; step < steps; step++) begin
    value = rng.next() | 32'h1;
    fork
      reg_access(1'b1, address, value, data, done, HELD_WRITE_HOLD);
      begin
        wait (req_raised);
        wait (!req_raised);
        request_fall = $realtime;
      end
      begin
        while (!req_raised)
          @(posedge clk);
        repeat (2 * step) @(posedge clk);
        fork
          pulse_core_reset(4);
          begin
            wait (rst_n === 1'b0);
            reset_fall = $realtime;
            wait (rst_n === 1'b1);
            reset_rise = $realtime;
          end
        join
      end
    join
    if (!done)
      fail($sformatf("held %s write not done across a core reset %0d cycles after the request", name, 2 * step));
    wait_run();
    reg_read(address, data);

    if (request_fall >= reset_rise + guard) begin
      held++;
      if (data !== value)
        fail($sformatf("%s read %h, written %h, core reset %0d cycles in, reg_req fell %.1f cycles after rst_n rose",
                       name, data, value, 2 * step, (request_fall - reset_rise) / period_ns));
    end else if (request_fall + cfg_period_ns + guard <= reset_fall) begin
      cleared++;
      if (data !== 32'h0)
        fail($sformatf("%s read %h, written %h, core reset %0d cycles in, reg_req fell %.1f cycles before rst_n fell",
                       name, data, value, 2 * step, (reset_fall - request_fall) / period_ns));
    end else begin
      either++;
      if (data !== value && data !== 32'h0)
        fail($sformatf("%s read %h, written %h, core reset %0d cycles in, reg_req fell in the reset",
                       name, data, value, 2 * step));
    end
    if (address == REG_SCRATCH) begin
      scratch_allowed.delete();
      scratch_allowed.push_back(data);
    end
  end

  $display("held %s write: %0d steps with the request held across the reset, %0d with it fallen before, %0d within",
           name, held, cleared, either);
  if (held == 0 || cleared == 0)
    fail($sformatf("bench: the core reset sweep of the held %s write missed a class (%0d held, %0d fallen)", name,
                   held, cleared));
endtask
