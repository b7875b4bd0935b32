package tob_ref_pkg;
  import tob_pkg::*;

  localparam int STORE_SLACK = 32;               // occupancy band in which store full depends on free timing
  localparam int REUSE_SLACK = 8;                // outputs a walked record may lead its observed release by

  typedef enum int {
    ORDER_REJECTED,
    ORDER_RESTING,
    ORDER_DEAD,                                  // cancelled level head, still linked
    ORDER_PARKED,
    ORDER_PARKED_DEAD,
    ORDER_FLIGHT,                                // walked or about to be, output not yet seen
    ORDER_FREED
  } order_state_t;

  // RANDOM NUMBERS
  // Own generator so that both simulators and gate runs see the same stimulus.
  class tob_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ORDERS AND LEVELS
  class tob_order;
    int           serial = 0;
    logic [6:0]   instrument;
    logic         direction;
    logic         side;
    logic         kind;
    logic [31:0]  client_id;
    logic [31:0]  quantity;
    logic [31:0]  limit;
    logic [31:0]  trigger;
    int           index = -1;                    // from the ack
    int           seen_index = -1;               // from an output seen before the ack
    order_state_t state = ORDER_REJECTED;
    longint       free_pos = -1;                 // output ordinal after which the record may be free
    longint       out_pos = -1;
    bit           is_head = 0;
    bit           acked = 0;
    bit           released = 0;
    bit           rejected = 0;
    logic [3:0]   ack_code;
    longint       accept_cycle = -1;
  endclass

  class tob_level;
    logic [31:0] price;
    tob_order    head;
    tob_order    orders[$];                      // live orders, time order
  endclass

  class tob_instrument;
    bit          last_valid = 0;
    logic [31:0] last = 0;
    bit          halted = 0;
    logic [31:0] lower;
    logic [31:0] upper;
    tob_level    rising[$];                      // ascending triggers
    tob_level    falling[$];                     // descending triggers
    tob_level    pending[$];

    function new();
      lower = 32'h0;
      upper = 32'hFFFF_FFFF;
    endfunction
  endclass

  // EXPECTED OUTPUTS
  class tob_ack_expect;
    logic [3:0]  code;
    int          index;                          // -1 when the design picks it
    tob_order    order;                          // the request
    logic [6:0]  instrument;
    logic        direction;
    logic [31:0] client_id;
    longint      accept_cycle;
  endclass

  class tob_release_expect;
    tob_order    order;
    logic [31:0] sequence_number;
  endclass

  // REFERENCE MODEL
  class tob_ref;
    tob_instrument     instruments[INSTRUMENTS];
    tob_ack_expect     acks[$];
    tob_ack_expect     rejects[$];
    tob_release_expect releases[$];
    tob_order          by_index[int];
    tob_order          flight[$];
    int                held_firm;
    logic [31:0]       next_sequence;
    longint            out_pos;
    longint            obs_pos;
    int                serial = 0;
    string             error = "";
    longint            cycle = 0;

    // counters the register port shows
    int unsigned       accepted_events;
    int unsigned       released_count;
    int unsigned       rejected_count;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (instruments[i])
        instruments[i] = new();
      acks.delete();
      rejects.delete();
      releases.delete();
      by_index.delete();
      flight.delete();
      held_firm = 0;
      next_sequence = 0;
      out_pos = 0;
      obs_pos = 0;
      accepted_events = 0;
      released_count = 0;
      rejected_count = 0;
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    function string describe(tob_order order);
      if (order == null)
        return "none";
      return $sformatf("order#%0d(id=%h instr=%0d dir=%0d side=%0d kind=%0d trig=%0d limit=%0d idx=%0d)",
                       order.serial, order.client_id, order.instrument, order.direction, order.side,
                       order.kind, order.trigger, order.limit, order.index);
    endfunction

    // OCCUPANCY
    function int held_all();
      return held_firm + flight.size();
    endfunction

    function int live_records();
      int count;
      count = 0;
      foreach (instruments[i]) begin
        foreach (instruments[i].rising[j])
          count += instruments[i].rising[j].orders.size();
        foreach (instruments[i].falling[j])
          count += instruments[i].falling[j].orders.size();
        foreach (instruments[i].pending[j])
          count += instruments[i].pending[j].orders.size();
      end
      return count + releases.size() + rejects.size();
    endfunction

    function void release_record(tob_order order);
      order.state = ORDER_FREED;
      if (order.index >= 0 && by_index.exists(order.index) && by_index[order.index] == order)
        by_index.delete(order.index);
    endfunction

    function void retire_flight();
      while (flight.size() > 0 && flight[0].free_pos < obs_pos) begin
        release_record(flight[0]);
        void'(flight.pop_front());
      end
    endfunction

    function void observe_output();
      obs_pos++;
      retire_flight();
    endfunction

    // ACK EXPECTATIONS
    function tob_ack_expect push_ack(logic [3:0] code, int index, tob_order order, logic [6:0] instrument,
                                     logic direction, logic [31:0] client_id);
      tob_ack_expect expect_ack;
      expect_ack = new();
      expect_ack.code = code;
      expect_ack.index = index;
      expect_ack.order = order;
      expect_ack.instrument = instrument;
      expect_ack.direction = direction;
      expect_ack.client_id = client_id;
      expect_ack.accept_cycle = cycle;
      acks.push_back(expect_ack);
      return expect_ack;
    endfunction

    // GATE
    function void emit(tob_order order);
      tob_instrument inst;
      bit reject;
      inst = instruments[order.instrument];
      reject = order.kind && (order.side == 1'b0 ? order.limit > inst.upper : order.limit < inst.lower);
      order.state = ORDER_FLIGHT;
      order.out_pos = out_pos;
      order.free_pos = out_pos;
      out_pos++;
      if (reject) begin
        tob_ack_expect expect_ack;
        expect_ack = new();
        expect_ack.code = ACK_BAND_REJECT;
        expect_ack.index = -1;
        expect_ack.order = order;
        expect_ack.instrument = order.instrument;
        expect_ack.direction = order.direction;
        expect_ack.client_id = order.client_id;
        expect_ack.accept_cycle = cycle;
        rejects.push_back(expect_ack);
      end else begin
        tob_release_expect expect_release;
        expect_release = new();
        expect_release.order = order;
        expect_release.sequence_number = next_sequence;
        next_sequence++;
        releases.push_back(expect_release);
      end
    endfunction

    // WALK AND PARK
    function void walk(tob_level levels[$]);
      foreach (levels[i]) begin
        tob_level level;
        level = levels[i];
        foreach (level.orders[j])
          emit(level.orders[j]);
        if (!level.orders[0].is_head) begin
          level.head.state = ORDER_FLIGHT;
          level.head.free_pos = out_pos - 1;
          flight.push_back(level.head);
          held_firm--;
        end
        foreach (level.orders[j]) begin
          if (level.orders[j].is_head)
            level.orders[j].free_pos = out_pos - 1;
          flight.push_back(level.orders[j]);
          held_firm--;
        end
      end
      flight.sort(x) with (x.free_pos);
    endfunction

    function void work_item(logic [6:0] instrument, tob_level levels[$]);
      tob_instrument inst;
      inst = instruments[instrument];
      if (levels.size() == 0)
        return;
      if (inst.halted) begin
        foreach (levels[i]) begin
          levels[i].head.state = levels[i].head.state == ORDER_DEAD ? ORDER_PARKED_DEAD : ORDER_PARKED;
          foreach (levels[i].orders[j])
            levels[i].orders[j].state = ORDER_PARKED;
          inst.pending.push_back(levels[i]);
        end
      end else begin
        walk(levels);
      end
    endfunction

    // GATEWAY
    function tob_order gw_accept(logic [159:0] data);
      logic [1:0]  op;
      tob_order    order;
      op = data[GW_OP_HI:GW_OP_LO];
      accepted_events++;
      order = new();
      serial++;
      order.serial = serial;
      order.accept_cycle = cycle;
      order.instrument = data[GW_INSTR_HI:GW_INSTR_LO];
      order.direction = data[GW_DIR];
      order.side = data[GW_SIDE];
      order.kind = data[GW_KIND];
      order.client_id = data[GW_ID_HI:GW_ID_LO];
      order.quantity = data[GW_QTY_HI:GW_QTY_LO];
      order.limit = data[GW_LIMIT_HI:GW_LIMIT_LO];
      order.trigger = data[GW_TRIGGER_HI:GW_TRIGGER_LO];
      if (op[1])
        void'(push_ack(ACK_BAD_OP, 0, order, order.instrument, order.direction, order.client_id));
      else if (op == GW_OP_CANCEL)
        cancel(int'(data[GW_INDEX_HI:GW_INDEX_LO]), order);
      else
        entry(order);
      return order;
    endfunction

    function void entry(tob_order order);
      tob_instrument inst;
      bit touched;
      inst = instruments[order.instrument];
      if (order.quantity == 0 || order.quantity >= 32'h0100_0000) begin
        void'(push_ack(ACK_BAD_QUANTITY, 0, order, order.instrument, order.direction, order.client_id));
        return;
      end
      if (!inst.last_valid) begin
        void'(push_ack(ACK_NO_PRINT, 0, order, order.instrument, order.direction, order.client_id));
        return;
      end
      if (held_firm >= RECORDS) begin
        void'(push_ack(ACK_STORE_FULL, 0, order, order.instrument, order.direction, order.client_id));
        return;
      end
      if (held_all() >= RECORDS - STORE_SLACK && held_all() != held_firm)
        fail($sformatf("bench: entry %s accepted with the store near full (%0d held, %0d of them in flight)",
                       describe(order), held_all(), flight.size()));
      touched = order.direction == 1'b0 ? order.trigger <= inst.last : order.trigger >= inst.last;
      if (touched) begin
        tob_level level;
        tob_level item[$];
        level = new();
        level.price = order.trigger;
        level.head = order;
        level.orders.push_back(order);
        order.is_head = 1;
        order.state = ORDER_RESTING;
        held_firm++;
        void'(push_ack(ACK_TRIGGERED, -1, order, order.instrument, order.direction, order.client_id));
        item.push_back(level);
        work_item(order.instrument, item);
        return;
      end
      if (order.direction == 1'b0)
        place(inst.rising, order, 1'b0);
      else
        place(inst.falling, order, 1'b1);
    endfunction

    function void place(ref tob_level ladder[$], input tob_order order, input logic direction);
      int position;
      tob_level level;
      foreach (ladder[i]) begin
        if (ladder[i].price == order.trigger) begin
          ladder[i].orders.push_back(order);
          order.state = ORDER_RESTING;
          held_firm++;
          void'(push_ack(ACK_RESTING, -1, order, order.instrument, order.direction, order.client_id));
          return;
        end
      end
      if (ladder.size() >= LEVELS) begin
        void'(push_ack(ACK_LADDER_FULL, 0, order, order.instrument, order.direction, order.client_id));
        return;
      end
      position = ladder.size();
      foreach (ladder[i]) begin
        if (direction == 1'b0 ? order.trigger < ladder[i].price : order.trigger > ladder[i].price) begin
          position = i;
          break;
        end
      end
      level = new();
      level.price = order.trigger;
      level.head = order;
      level.orders.push_back(order);
      order.is_head = 1;
      order.state = ORDER_RESTING;
      held_firm++;
      ladder.insert(position, level);
      void'(push_ack(ACK_RESTING, -1, order, order.instrument, order.direction, order.client_id));
    endfunction

    function void cancel(int index, tob_order request);
      tob_order target;
      tob_instrument inst;
      bit done;
      done = 0;
      inst = instruments[request.instrument];
      if (by_index.exists(index)) begin
        target = by_index[index];
        done = target.state == ORDER_RESTING && target.client_id == request.client_id &&
               target.instrument == request.instrument && target.direction == request.direction &&
               target.trigger == request.trigger;
      end
      if (done) begin
        if (request.direction == 1'b0)
          unlink(inst.rising, target);
        else
          unlink(inst.falling, target);
      end
      void'(push_ack(done ? ACK_CANCELLED : ACK_CANCEL_UNKNOWN, index, request, request.instrument,
                     request.direction, request.client_id));
    endfunction

    function void unlink(ref tob_level ladder[$], input tob_order target);
      foreach (ladder[i]) begin
        if (ladder[i].price == target.trigger) begin
          tob_level level;
          int found[$];
          level = ladder[i];
          found = level.orders.find_first_index(x) with (x == target);
          if (found.size() == 0) begin
            fail($sformatf("model: %s not found in its level", describe(target)));
            return;
          end
          level.orders.delete(found[0]);
          if (level.orders.size() == 0) begin
            ladder.delete(i);
            release_record(target);
            held_firm--;
            if (level.head != target) begin
              release_record(level.head);
              held_firm--;
            end
          end else if (target.is_head) begin
            target.state = ORDER_DEAD;
          end else begin
            release_record(target);
            held_firm--;
          end
          return;
        end
      end
      fail($sformatf("model: no level for %s", describe(target)));
    endfunction

    // MARKET DATA
    function void print_accept(logic [63:0] data);
      logic [6:0] instrument;
      logic [31:0] price;
      tob_instrument inst;
      tob_level crossed[$];
      accepted_events++;
      instrument = data[MD_PRINT_INSTR_HI:MD_PRINT_INSTR_LO];
      price = data[31:0];
      inst = instruments[instrument];
      if (!inst.last_valid) begin
        inst.last_valid = 1;
        inst.last = price;
        return;
      end
      if (price > inst.last) begin
        while (inst.rising.size() > 0 && inst.rising[0].price <= price)
          crossed.push_back(inst.rising.pop_front());
      end else if (price < inst.last) begin
        while (inst.falling.size() > 0 && inst.falling[0].price >= price)
          crossed.push_back(inst.falling.pop_front());
      end
      inst.last = price;
      work_item(instrument, crossed);
    endfunction

    function void state_accept(logic [95:0] data);
      logic [6:0] instrument;
      tob_instrument inst;
      accepted_events++;
      instrument = data[MD_STATE_INSTR_HI:MD_STATE_INSTR_LO];
      inst = instruments[instrument];
      case (data[MD_STATE_OP_HI:MD_STATE_OP_LO])
        MD_STATE_HALT: inst.halted = 1;
        MD_STATE_RESUME: begin
          if (inst.halted) begin
            tob_level parked[$];
            parked = inst.pending;
            inst.pending.delete();
            inst.halted = 0;
            foreach (parked[i]) begin
              if (parked[i].head.state == ORDER_PARKED_DEAD)
                parked[i].head.state = ORDER_DEAD;
              foreach (parked[i].orders[j])
                parked[i].orders[j].state = ORDER_RESTING;
            end
            if (parked.size() > 0)
              walk(parked);
          end
        end
        MD_STATE_BAND: begin
          inst.lower = data[63:32];
          inst.upper = data[31:0];
        end
        default: ;
      endcase
    endfunction

    // INDEX BOOKKEEPING
    function void take_index(tob_order order, int index, string where);
      if (index < 0 || index >= RECORDS) begin
        fail($sformatf("%s: index %0d out of range for %s", where, index, describe(order)));
        return;
      end
      if (by_index.exists(index) && by_index[index] != order) begin
        tob_order holder;
        holder = by_index[index];
        if (holder.state == ORDER_FLIGHT && holder.free_pos < obs_pos + REUSE_SLACK) begin
          by_index.delete(index);
        end else begin
          fail($sformatf("%s: index %0d handed to %s while held by %s (state %s)", where, index,
                         describe(order), describe(holder), holder.state.name()));
          return;
        end
      end
      if (order.index >= 0 && order.index != index) begin
        fail($sformatf("%s: %s took index %0d, the only free record was %0d", where, describe(order), index,
                       order.index));
        return;
      end
      order.index = index;
      if (order.seen_index >= 0 && order.seen_index != index)
        fail($sformatf("%s: %s was released with index %0d", where, describe(order), order.seen_index));
      if (order.state inside {ORDER_RESTING, ORDER_DEAD, ORDER_PARKED, ORDER_PARKED_DEAD} ||
          (order.state == ORDER_FLIGHT && order.free_pos >= obs_pos))
        by_index[index] = order;
    endfunction

    // The test knows the index when only one record is free, so a cancel may follow the entry at once.
    function void pin_index(tob_order order, int index);
      if (by_index.exists(index) && by_index[index] != order)
        fail($sformatf("bench: index %0d pinned for %s is held by %s", index, describe(order),
                       describe(by_index[index])));
      order.index = index;
      if (order.state == ORDER_RESTING)
        by_index[index] = order;
    endfunction

    function void output_index(tob_order order, int index, string where);
      if (order.index >= 0) begin
        if (order.index != index)
          fail($sformatf("%s: index %0d, expected %0d for %s", where, index, order.index, describe(order)));
      end else begin
        order.seen_index = index;
      end
    endfunction

    // OUTPUT CHECKS
    function tob_ack_expect check_ack(logic [63:0] data);
      logic [3:0] code;
      logic [9:0] index;
      tob_ack_expect expect_ack;
      string where;
      code = data[ACK_CODE_HI:ACK_CODE_LO];
      index = data[ACK_INDEX_HI:ACK_INDEX_LO];
      where = $sformatf("cycle %0d ack code %0d idx %0d instr %0d dir %0d id %h", cycle, code, index,
                        data[ACK_INSTR_HI:ACK_INSTR_LO], data[ACK_DIR], data[ACK_ID_HI:ACK_ID_LO]);
      if (data[9:0] != 0)
        fail($sformatf("%s: bits 9:0 not zero", where));
      if (code == ACK_BAND_REJECT) begin
        if (rejects.size() == 0) begin
          fail($sformatf("%s: band reject not expected", where));
          return null;
        end
        expect_ack = rejects.pop_front();
        expect_ack.order.rejected = 1;
        rejected_count++;
        observe_output();
      end else begin
        if (acks.size() == 0) begin
          fail($sformatf("%s: no gateway transfer awaits an ack", where));
          return null;
        end
        expect_ack = acks.pop_front();
        expect_ack.order.acked = 1;
        expect_ack.order.ack_code = code;
      end
      if (code != expect_ack.code) begin
        fail($sformatf("%s: code %0d expected for %s, accepted in cycle %0d", where, expect_ack.code,
                       describe(expect_ack.order), expect_ack.accept_cycle));
        return expect_ack;
      end
      if (data[ACK_INSTR_HI:ACK_INSTR_LO] != expect_ack.instrument || data[ACK_DIR] != expect_ack.direction ||
          data[ACK_ID_HI:ACK_ID_LO] != expect_ack.client_id)
        fail($sformatf("%s: instrument, direction or id differ from %0d/%0d/%h", where, expect_ack.instrument,
                       expect_ack.direction, expect_ack.client_id));
      if (code == ACK_BAND_REJECT)
        output_index(expect_ack.order, int'(index), where);
      else if (expect_ack.index < 0)
        take_index(expect_ack.order, int'(index), where);
      else if (index != expect_ack.index[9:0])
        fail($sformatf("%s: index expected %0d", where, expect_ack.index));
      return expect_ack;
    endfunction

    function tob_release_expect check_release(logic [159:0] data);
      tob_release_expect expect_release;
      tob_order order;
      logic [31:0] limit;
      string where;
      where = $sformatf("cycle %0d release seq %0d id %h instr %0d idx %0d", cycle, data[MC_SEQ_HI:MC_SEQ_LO],
                        data[MC_ID_HI:MC_ID_LO], data[MC_INSTR_HI:MC_INSTR_LO], data[MC_INDEX_HI:MC_INDEX_LO]);
      if (releases.size() == 0) begin
        fail($sformatf("%s: no release expected", where));
        return null;
      end
      expect_release = releases.pop_front();
      order = expect_release.order;
      order.released = 1;
      released_count++;
      observe_output();
      if (data[MC_SEQ_HI:MC_SEQ_LO] != expect_release.sequence_number) begin
        fail($sformatf("%s: sequence number, expected %0d", where, expect_release.sequence_number));
        return expect_release;
      end
      if (data[MC_ID_HI:MC_ID_LO] != order.client_id) begin
        int later[$];
        later = releases.find_first_index(x) with (x.order.client_id == data[MC_ID_HI:MC_ID_LO]);
        if (later.size() > 0)
          fail($sformatf("%s: out of order, expected %s first (this one is due %0d releases later)", where,
                         describe(order), later[0] + 1));
        else
          fail($sformatf("%s: expected %s", where, describe(order)));
        return expect_release;
      end
      limit = order.kind ? order.limit : 32'h0;
      if (data[MC_QTY_HI:MC_QTY_LO] != order.quantity[23:0] || data[MC_LIMIT_HI:MC_LIMIT_LO] != limit ||
          data[MC_INSTR_HI:MC_INSTR_LO] != order.instrument || data[MC_SIDE] != order.side ||
          data[MC_TYPE] != order.kind || data[MC_DIR] != order.direction || data[19:0] != 0)
        fail($sformatf("%s: fields differ from %s (qty %0d limit %0d side %0d type %0d dir %0d)", where,
                       describe(order), data[MC_QTY_HI:MC_QTY_LO], data[MC_LIMIT_HI:MC_LIMIT_LO], data[MC_SIDE],
                       data[MC_TYPE], data[MC_DIR]));
      output_index(order, int'(data[MC_INDEX_HI:MC_INDEX_LO]), where);
      return expect_release;
    endfunction

    function bit idle();
      return acks.size() == 0 && rejects.size() == 0 && releases.size() == 0;
    endfunction
  endclass

endpackage
