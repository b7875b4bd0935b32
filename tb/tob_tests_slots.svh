// SLOTS AND THE ACK MERGE

// Ack-port pacing and watch
bit          ack_paced;                          // gw_ack_ready high in one cycle of three
longint      paced_ack_cycle[$];
logic [63:0] paced_ack_data[$];
longint      paced_release_cycle[$];
logic [6:0]  paced_release_instrument[$];

initial ack_paced = 0;

// The pacer drives gw_ack_ready a quarter period after the edge, over the core cycle's own choice, and
// notes the transfers of the coming edge, when valid and data are settled.
always begin : ack_pacer
  bit ready;
  @(cycle_done);
  if (ack_paced) begin
    #(period_ns / 4.0);
    ready = cycle % 3 == 2;
    gw_ack_ready = ready;
    if (gw_ack_valid === 1'b1 && ready) begin
      paced_ack_cycle.push_back(cycle + 1);
      paced_ack_data.push_back(gw_ack_data);
    end
    if (mc_release_valid === 1'b1 && mc_release_ready === 1'b1) begin
      paced_release_cycle.push_back(cycle + 1);
      paced_release_instrument.push_back(mc_release_data[MC_INSTR_HI:MC_INSTR_LO]);
    end
  end
end

// Slots from the first to the last of a run of gateway transfers
function automatic int slots_taken(int first_tag, int last_tag);
  return int'((order_of(last_tag).accept_cycle - order_of(first_tag).accept_cycle) / 2) + 1;
endfunction

// Empty both ladders of an instrument and leave its last print at BASE_PRICE. A print of 0 crosses every
// falling level and a print of 0xFFFFFFFF every rising one.
function automatic void clear_instrument(int instrument);
  if (model.instruments[instrument].halted)
    send_state(MD_STATE_RESUME, instrument);
  send_state(MD_STATE_BAND, instrument, 0, 32'hFFFF_FFFF);
  send_print(instrument, 32'h0);
  send_print(instrument, 32'hFFFF_FFFF);
  send_print(instrument, BASE_PRICE);
endfunction

// TOUCHED ENTRIES AT FULL RATE
// A touched entry needs no row, only a record and a one-order work item, so 200 of them back to back must
// take 200 slots.
task automatic touched_slots();
  int t[$];
  int instrument;
  int slots;
  tob_order order;

  for (int i = 0; i < INSTRUMENTS; i++)
    if (!model.instruments[i].last_valid)
      send_print(i, home_price[i]);
  wait_quiet();
  ack_ready_pct = 100;
  release_ready_pct = 100;

  for (int k = 0; k < 200; k++) begin
    do
      instrument = rng.below(INSTRUMENTS);
    while (model.instruments[instrument].halted);
    t.push_back(send_entry(instrument, 1, 0, 0, 100, 0, 32'hFFFF_FFFF));
  end
  wait_quiet();
  foreach (t[k]) begin
    order = order_of(t[k]);
    if (order.ack_code != ACK_TRIGGERED || !order.released) begin
      fail($sformatf("touched entry %0d: ack code %0d, %s", k, order.ack_code,
                     order.released ? "released" : "not released"));
      return;
    end
  end
  slots = slots_taken(t[0], t[t.size() - 1]);
  $display("touched entries: %0d entries in %0d slots", t.size(), slots);
  if (slots != t.size())
    fail($sformatf("%0d touched entries took %0d slots", t.size(), slots));
endtask

// ENTRIES INTO A NEARLY FULL STORE
// Every record holds a resting order, and 120 followers in one record macro are cancelled, so every new
// record of the next 120 entries goes to that macro and none of them may lose a slot. Most appends go to
// levels whose tail lies in another macro. Only every eighth entry appends to a level whose tail lies in
// the free macro, since the old tail's patch makes three accesses of that macro for one entry, and such
// entries in a row would exceed its two accesses a slot and may legitimately cost slots.
task automatic store_entry_slots();
  int t[$];
  int instrument;
  int slots;
  int pick;
  int serial;
  bit direction;
  tob_order order;
  tob_order targets[$];
  tob_order picked[$];
  tob_level tails[$];
  tob_level near_tails[$];
  tob_level ladder[$];
  int planned[int];
  string lost;

  for (int i = 0; i < INSTRUMENTS - 1; i++)
    clear_instrument(i);
  wait_quiet();
  ack_ready_pct = 100;
  release_ready_pct = 100;
  tick(100);

  // one level of four or five orders on each ladder
  for (int k = 0; k < RECORDS - model.held_firm; k++) begin
    direction = k % 2;
    t.push_back(send_entry((k / 2) % (INSTRUMENTS - 1), direction, rng.below(2), 0, random_quantity(), 0,
                           direction ? BASE_PRICE - 10 : BASE_PRICE + 10));
  end
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "filling the store for the entry slots");
  wait_quiet();
  if (model.held_firm != RECORDS)
    fail($sformatf("store holds %0d records after the fill, %0d expected", model.held_firm, RECORDS));

  serial = 0;
  for (int macro = 0; macro < STORE_MACROS; macro++) begin
    // 120 followers of this macro cancelled, picked at random
    targets.delete();
    for (int i = 0; i < INSTRUMENTS - 1; i++)
      for (int d = 0; d < 2; d++) begin
        ladder = d ? model.instruments[i].falling : model.instruments[i].rising;
        foreach (ladder[j])
          foreach (ladder[j].orders[k])
            if (!ladder[j].orders[k].is_head && ladder[j].orders[k].index % STORE_MACROS == macro)
              targets.push_back(ladder[j].orders[k]);
      end
    if (targets.size() < 120)
      fail($sformatf("only %0d followers in record macro %0d", targets.size(), macro));
    picked.delete();
    repeat (120) begin
      pick = rng.below(targets.size());
      picked.push_back(targets[pick]);
      targets.delete(pick);
    end
    t.delete();
    foreach (picked[k])
      t.push_back(send_cancel_of(picked[k]));
    foreach (t[k])
      expect_code(t[k], ACK_CANCELLED, $sformatf("cancel of a follower in record macro %0d", macro));
    wait_quiet();
    tick(200);

    // levels by the macro of their tail, each appended to once at most
    tails.delete();
    near_tails.delete();
    for (int i = 0; i < INSTRUMENTS - 1; i++)
      for (int d = 0; d < 2; d++) begin
        ladder = d ? model.instruments[i].falling : model.instruments[i].rising;
        foreach (ladder[j])
          if (ladder[j].orders[ladder[j].orders.size() - 1].index % STORE_MACROS == macro)
            near_tails.push_back(ladder[j]);
          else
            tails.push_back(ladder[j]);
      end

    // appends and new levels, each new level at a price of its own
    t.delete();
    planned.delete();
    for (int k = 0; k < 120; k++) begin
      if (k % 8 == 4 && near_tails.size() > 0) begin
        pick = rng.below(near_tails.size());
        order = near_tails[pick].orders[0];
        t.push_back(send_entry(order.instrument, order.direction, rng.below(2), 0, random_quantity(), 0,
                               near_tails[pick].price));
        near_tails.delete(pick);
      end else if (rng.chance(50) && tails.size() > 0) begin
        pick = rng.below(tails.size());
        order = tails[pick].orders[0];
        t.push_back(send_entry(order.instrument, order.direction, rng.below(2), 0, random_quantity(), 0,
                               tails[pick].price));
        tails.delete(pick);
      end else begin
        do begin
          instrument = rng.below(INSTRUMENTS - 1);
          direction = rng.below(2);
          ladder = direction ? model.instruments[instrument].falling : model.instruments[instrument].rising;
        end while (ladder.size() + planned[2 * instrument + direction] >= LEVELS);
        planned[2 * instrument + direction]++;
        serial++;
        t.push_back(send_entry(instrument, direction, rng.below(2), 0, random_quantity(), 0,
                               direction ? BASE_PRICE - 10 - 10 * serial : BASE_PRICE + 10 + 10 * serial));
      end
    end
    foreach (t[k]) begin
      wait_tag(t[k], order);
      if (order.ack_code != ACK_RESTING)
        fail($sformatf("entry %0d with record macro %0d free: ack code %0d", k, macro, order.ack_code));
      if (order.index % STORE_MACROS != macro)
        fail($sformatf("entry %0d with only record macro %0d free took record %0d", k, macro, order.index));
    end
    slots = slots_taken(t[0], t[t.size() - 1]);
    $display("entries into record macro %0d: %0d entries in %0d slots", macro, t.size(), slots);
    if (slots != t.size())
      lost = {lost, $sformatf(" %0d entries with only record macro %0d free took %0d slots,", t.size(), macro,
                              slots)};
    wait_quiet();
  end
  if (lost != "")
    fail({"entries into a nearly full store lost slots:", lost.substr(0, lost.len() - 2)});

  for (int i = 0; i < INSTRUMENTS - 1; i++) begin
    send_print(i, BASE_PRICE + 10 * (serial + 2));
    send_print(i, BASE_PRICE - 10 * (serial + 2));
  end
  wait_quiet();
  if (model.live_records() != 0)
    fail($sformatf("entry slot rounds left %0d live records", model.live_records()));
endtask

// BAND REJECTS BEHIND GATEWAY ACKS
// The gateway keeps the ack queue full while gw_ack_ready is high in one cycle of three, and a print
// crosses a level of seven LIT buys above the band and three MIT orders. Band rejects and queued acks
// take turns, so every reject leaves in bounded time.
task automatic band_reject_turns(int instrument);
  int t[$];
  int between;
  int most_between;
  int queued;
  int bound;
  int last_reject;
  longint print_cycle;
  longint last_out;
  bit reject_pattern[10] = '{1, 1, 0, 1, 1, 1, 0, 1, 1, 0};
  tob_order o[$];
  tob_order order;

  for (int i = 0; i < 5; i++)
    clear_instrument(instrument + i);
  wait_quiet();
  release_ready_pct = 100;
  send_state(MD_STATE_BAND, instrument, 0, BASE_PRICE + 1000);
  foreach (reject_pattern[k])
    if (reject_pattern[k])
      t.push_back(send_entry(instrument, 0, 0, 1, 10 + k, BASE_PRICE + 2000 + k, BASE_PRICE + 10));
    else
      t.push_back(send_mit(instrument, 0, BASE_PRICE + 10));
  foreach (t[k]) begin
    wait_tag(t[k], order);
    if (order.ack_code != ACK_RESTING)
      fail($sformatf("order %0d of the band-reject level: ack code %0d", k, order.ack_code));
    o.push_back(order);
  end
  wait_quiet();

  // resting entries on four other instruments in every slot, the ack port ready one cycle in three
  paced_ack_cycle.delete();
  paced_ack_data.delete();
  paced_release_cycle.delete();
  paced_release_instrument.delete();
  ack_paced = 1;
  t.delete();
  for (int k = 0; k < 100; k++)
    t.push_back(send_entry(instrument + 1 + k % 4, 0, k % 2, 0, 100, 0, BASE_PRICE + 10));
  tick(60);
  send_print(instrument, BASE_PRICE + 10);
  while (print_queue.size() > 0 || print_busy)
    tick();
  print_cycle = last_print_cycle;

  // first output by C10, then 7 rejects and a queued ack before each at one ack per 3 cycles, 20 cycles margin
  bound = 10 + 3 * 2 * 7 + 20;
  while (cycle < print_cycle + bound + 3 && o.find_first_index(x) with (!x.released && !x.rejected).size() > 0)
    tick();
  last_out = print_cycle;
  foreach (paced_ack_data[k])
    if (paced_ack_data[k][ACK_CODE_HI:ACK_CODE_LO] == ACK_BAND_REJECT &&
        paced_ack_data[k][ACK_INSTR_HI:ACK_INSTR_LO] == instrument)
      last_out = paced_ack_cycle[k];
  foreach (paced_release_cycle[k])
    if (paced_release_instrument[k] == instrument && paced_release_cycle[k] > last_out)
      last_out = paced_release_cycle[k];
  if (o.find_first_index(x) with (!x.released && !x.rejected).size() > 0) begin
    fail($sformatf("band rejects behind queued acks: %0d of 7 rejects and %0d of 3 releases out %0d cycles %s",
                   o.find_index(x) with (x.rejected).size(), o.find_index(x) with (x.released).size(),
                   cycle - print_cycle, "after the print"));
    return;
  end
  $display("band rejects behind queued acks: 7 rejects and 3 releases out %0d cycles after the print (bound %0d)",
           last_out - print_cycle, bound);
  if (last_out - print_cycle > bound)
    fail($sformatf("band rejects behind queued acks: last of them out %0d cycles after the print, bound %0d",
                   last_out - print_cycle, bound));

  // at most one queued ack between two rejects
  last_reject = -1;
  most_between = 0;
  queued = 0;
  between = 0;
  foreach (paced_ack_data[k]) begin
    if (paced_ack_data[k][ACK_CODE_HI:ACK_CODE_LO] == ACK_BAND_REJECT) begin
      if (last_reject >= 0 && between > most_between)
        most_between = between;
      if (last_reject >= 0)
        queued += between;
      last_reject = k;
      between = 0;
    end else begin
      between++;
    end
  end
  $display("band rejects behind queued acks: %0d queued acks between the rejects, at most %0d in one gap", queued,
           most_between);
  if (most_between > 1)
    fail($sformatf("%0d queued acks left between two band rejects", most_between));
  if (queued == 0)
    fail("no queued ack left between the band rejects, so nothing met the merge");
  foreach (o[k])
    if (o[k].rejected != reject_pattern[k])
      fail($sformatf("order %0d of the band-reject level %s rejected", k, o[k].rejected ? "was" : "not"));

  wait_sent();
  ack_paced = 0;
  wait_quiet();
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "entry beside the band rejects");
  for (int i = 0; i < 5; i++)
    clear_instrument(instrument + i);
  wait_quiet();
endtask
