// ENTRIES, LEVELS, REJECTS AND CANCELS
task automatic test_basic();
  int t[$];
  int tag;
  tob_order o[$];
  tob_order order;
  longint prior;
  int instrument;

  // entry checks and their order
  instrument = 10;
  expect_code(send_mit(instrument, 0, BASE_PRICE + 50), ACK_NO_PRINT, "entry prior any print");
  expect_code(send_entry(instrument, 0, 0, 0, 0, 0, BASE_PRICE + 50), ACK_BAD_QUANTITY,
              "zero quantity without a print");
  expect_code(send_entry(instrument, 0, 0, 0, 5, 0, BASE_PRICE + 50, 2'd2), ACK_BAD_OP, "op 2");
  expect_code(send_entry(instrument, 1, 1, 1, 0, 0, BASE_PRICE + 50, 2'd3), ACK_BAD_OP, "op 3, zero quantity");
  open_instrument(instrument);
  expect_code(send_entry(instrument, 0, 0, 0, 0, 0, BASE_PRICE + 50), ACK_BAD_QUANTITY, "zero quantity");
  expect_code(send_entry(instrument, 0, 0, 0, 32'h0100_0000, 0, BASE_PRICE + 50), ACK_BAD_QUANTITY,
              "quantity 2^24");
  expect_code(send_entry(instrument, 0, 0, 0, 32'hFFFF_FFFF, 0, BASE_PRICE + 50), ACK_BAD_QUANTITY,
              "quantity 2^32-1");
  expect_code(send_entry(instrument, 0, 0, 1, 32'h00FF_FFFF, BASE_PRICE + 7, BASE_PRICE + 50), ACK_RESTING,
              "quantity 2^24-1");

  // levels on both ladders, inserts at every position and appends
  t.delete();
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 30));
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 70));
  t.push_back(send_entry(instrument, 0, 1, 1, 10, BASE_PRICE - 3, BASE_PRICE + 50));
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 40));
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 30));
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 10));
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 50));
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 30));
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 70));
  t.push_back(send_entry(instrument, 1, 0, 1, 77, BASE_PRICE + 1, BASE_PRICE - 50));
  foreach (t[i])
    expect_code(t[i], ACK_RESTING, "entry into a ladder");

  // touched entries on both sides of the last print
  t.delete();
  t.push_back(send_mit(instrument, 0, BASE_PRICE));
  t.push_back(send_entry(instrument, 0, 1, 1, 3, BASE_PRICE, BASE_PRICE - 20));
  t.push_back(send_mit(instrument, 1, BASE_PRICE));
  t.push_back(send_mit(instrument, 1, BASE_PRICE + 20));
  foreach (t[i])
    expect_code(t[i], ACK_TRIGGERED, "touched entry");
  wait_quiet();
  foreach (t[i])
    expect_released(t[i], 1, "touched entry");

  // equal print crosses nothing, higher print crosses a prefix
  prior = model.released_count;
  send_print(instrument, BASE_PRICE);
  wait_quiet();
  expect_count(prior, 0, "print equal to the last print");
  send_print(instrument, BASE_PRICE + 45);
  wait_quiet();
  expect_count(prior, 4, "print crossing three rising levels");
  send_print(instrument, BASE_PRICE + 45);
  send_print(instrument, BASE_PRICE - 40);
  wait_quiet();
  expect_count(prior, 5, "print crossing one falling level");
  send_print(instrument, BASE_PRICE - 80);
  wait_quiet();
  expect_count(prior, 8, "print crossing the rest of the falling ladder");

  // cancels of head, middle and tail, duplicate and back-to-back cancels
  instrument = 11;
  open_instrument(instrument);
  t.delete();
  for (int i = 0; i < 5; i++)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 100));
  o.delete();
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  expect_code(send_cancel_of(o[2]), ACK_CANCELLED, "cancel of a middle order");
  expect_code(send_cancel_of(o[4]), ACK_CANCELLED, "cancel of the tail");
  expect_code(send_cancel_of(o[0]), ACK_CANCELLED, "cancel of the head");
  expect_code(send_cancel_of(o[0]), ACK_CANCEL_UNKNOWN, "second cancel of the head");
  tag = send_cancel_of(o[1]);
  expect_code(send_cancel_of(o[1]), ACK_CANCEL_UNKNOWN, "cancel right after a cancel of the same order");
  expect_code(tag, ACK_CANCELLED, "first of two back-to-back cancels");
  expect_code(send_cancel(o[3].index, o[3].client_id ^ 32'h8000, instrument, 0, BASE_PRICE + 100),
              ACK_CANCEL_UNKNOWN, "cancel with a wrong client id");
  expect_code(send_cancel(o[3].index, o[3].client_id, instrument, 0, BASE_PRICE + 110), ACK_CANCEL_UNKNOWN,
              "cancel with a wrong trigger");
  expect_code(send_cancel(o[3].index, o[3].client_id, instrument, 1, BASE_PRICE + 100), ACK_CANCEL_UNKNOWN,
              "cancel with a wrong direction");
  expect_code(send_cancel(o[3].index, o[3].client_id, instrument + 1, 0, BASE_PRICE + 100), ACK_CANCEL_UNKNOWN,
              "cancel with a wrong instrument");
  expect_code(send_cancel(o[3].index ^ 1, o[3].client_id, instrument, 0, BASE_PRICE + 100), ACK_CANCEL_UNKNOWN,
              "cancel with a wrong index");
  t.push_back(send_mit(instrument, 0, BASE_PRICE + 100));
  prior = model.released_count;
  send_print(instrument, BASE_PRICE + 100);
  wait_quiet();
  expect_count(prior, 2, "crossing a level with a dead head");
  expect_released(t[3], 1, "last live order of the level");
  expect_released(t[5], 1, "order appended behind a dead head");
  expect_code(send_cancel_of(o[3]), ACK_CANCEL_UNKNOWN, "cancel of a crossed order");

  // neighbour cancels two cycles apart: A-B-C-D loses B then C, so the chain must become A-D
  instrument = 12;
  open_instrument(instrument);
  t.delete();
  for (int i = 0; i < 4; i++)
    t.push_back(send_mit(instrument, 1, BASE_PRICE - 60));
  o.delete();
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  tag = send_cancel_of(o[1]);
  expect_code(send_cancel_of(o[2]), ACK_CANCELLED, "cancel of C right after B");
  expect_code(tag, ACK_CANCELLED, "cancel of B");
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 60));
  expect_code(t[4], ACK_RESTING, "append behind A-D");
  tag = send_cancel_of(o[3]);
  expect_code(tag, ACK_CANCELLED, "cancel of the tail D after the unlink");
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 60);
  wait_quiet();
  expect_count(prior, 2, "A and E of the neighbour cancel level");

  // repeated cancel of head A of {A, B} must leave B live
  t.delete();
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 100));
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 100));
  o.delete();
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  tag = send_cancel_of(o[0]);
  void'(send_cancel_of(o[0]));
  expect_code(tag, ACK_CANCELLED, "cancel of head A");
  expect_code(tag + 1, ACK_CANCEL_UNKNOWN, "repeated cancel of head A");
  expect_code(send_cancel_of(o[1]), ACK_CANCELLED, "cancel of B after A");
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 100));
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 200);
  wait_quiet();
  expect_count(prior, 1, "new level at the price of a deleted one");
  expect_released(t[2], 1, "order of the new level");

  // cancel in the slot right after the print that crosses its level: too late, all four leave
  instrument = 24;
  open_instrument(instrument);
  o.delete();
  t.delete();
  for (int i = 0; i < 4; i++)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 40));
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  wait_quiet();
  prior = model.released_count;
  send_state(2'd3, instrument);
  wait_sent();
  void'(send_entry(instrument, 0, 0, 0, 1, 0, BASE_PRICE, 2'd2));
  send_print(instrument, BASE_PRICE + 40);
  tag = send_cancel_of(o[0]);
  expect_code(tag, ACK_CANCEL_UNKNOWN, "cancel right after the crossing print");
  if (order_of(tag).accept_cycle - last_print_cycle != 2)
    fail($sformatf("cancel accepted %0d cycles after the print", order_of(tag).accept_cycle - last_print_cycle));
  wait_quiet();
  expect_count(prior, 4, "level crossed just ahead of a cancel");

  // neighbour cancels C then D: the tail moves back to B, and E joins behind B
  instrument = 25;
  open_instrument(instrument);
  o.delete();
  t.delete();
  for (int i = 0; i < 4; i++)
    t.push_back(send_mit(instrument, 1, BASE_PRICE - 40));
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  tag = send_cancel_of(o[2]);
  expect_code(send_cancel_of(o[3]), ACK_CANCELLED, "cancel of the tail D right after C");
  expect_code(tag, ACK_CANCELLED, "cancel of C");
  t.push_back(send_mit(instrument, 1, BASE_PRICE - 40));
  expect_code(t[4], ACK_RESTING, "append behind B");
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 50);
  wait_quiet();
  expect_count(prior, 3, "A, B and E");

  // append behind a record being cancelled: A, B, C, D lose C, then E joins and D goes in the next slot
  o.delete();
  t.delete();
  for (int i = 0; i < 4; i++)
    t.push_back(send_mit(instrument, 0, BASE_PRICE - 30));
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  expect_code(send_cancel_of(o[2]), ACK_CANCELLED, "cancel of C");
  for (int gap = 2; gap <= 6; gap += 2) begin
    tag = send_mit(instrument, 0, BASE_PRICE - 30);
    if (gap > 2)
      space(gap - 2);
    void'(send_cancel_of(o[3]));
    expect_code(tag, ACK_RESTING, "E behind D");
    expect_code(tag + 1, ACK_CANCELLED, $sformatf("cancel of D %0d cycles after E", gap));
    wait_tag(tag, order);
    o[2] = o[3];
    o[3] = order;
  end
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 25);
  wait_quiet();
  expect_count(prior, 3, "A, B and the last E");

  // R4: a crossed level's head must stay allocated until its tail is walked
  r4_sequence(13, 0);
  r4_sequence(14, 1);

  compare_sweep();
  compare_bits(40);
  compare_bits(41, 1);
endtask

// Levels and prints that first differ from each other at every bit position, on both ladders.
task automatic compare_sweep();
  logic [31:0] price;
  logic [31:0] levels[$];
  longint prior;
  int instrument;
  for (int group = 0; group < 4; group++) begin
    for (int direction = 0; direction < 2; direction++) begin
      instrument = 16 + 2 * group + direction;
      open_instrument(instrument, direction ? 32'hFFFF_FFFF : 32'h0000_0001);
      levels.delete();
      for (int k = 8 * group; k < 8 * group + 8; k++) begin
        price = {1'b1, 31'(rng.next())};
        if (direction)
          price = {1'b0, 31'(rng.next())} | 32'h100;
        if (k == 31)
          price[30:0] = 31'(rng.next()) | 31'h100;
        levels.push_back(price);
        levels.push_back(price ^ (32'h1 << k));
      end
      foreach (levels[i])
        void'(send_entry(instrument, direction, rng.below(2), rng.below(2), random_quantity(), rng.next(),
                         levels[i]));
      foreach (levels[i])
        if (i % 3 == 0)
          void'(send_mit(instrument, direction, levels[i]));
      wait_quiet();
      prior = model.released_count;
      levels.sort();
      if (direction)
        levels.reverse();
      for (int i = 0; i < levels.size(); i += 3) begin
        send_print(instrument, levels[i] ^ (32'h1 << rng.below(32)));
        send_print(instrument, levels[i]);
      end
      send_print(instrument, direction ? 32'h0 : 32'hFFFF_FFFF);
      wait_quiet();
      if (model.released_count - prior < 16)
        fail($sformatf("compare sweep on instrument %0d released %0d orders", instrument,
                       model.released_count - prior));
    end
  end
endtask

task automatic r4_sequence(int instrument, bit halted);
  int t[$];
  int tag;
  tob_order o[$];
  tob_order order;
  longint prior;
  open_instrument(instrument);
  for (int i = 0; i < 10; i++)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 20));
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  wait_quiet();
  prior = model.released_count;
  if (halted)
    send_state(MD_STATE_HALT, instrument);
  else
    release_ready_pct = 0;
  wait_sent();
  send_print(instrument, BASE_PRICE + 30);
  send_print(instrument, BASE_PRICE + 10);
  wait_sent();
  tag = send_mit(instrument, 0, BASE_PRICE + 20);
  expect_code(tag, ACK_RESTING, "R4 entry at the crossed price");
  for (int i = 1; i < 10; i++)
    expect_code(send_cancel_of(o[i]), ACK_CANCEL_UNKNOWN, "R4 cancel of an order of the crossed level");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 20), ACK_RESTING, "R4 append to the new level");
  tick(50);
  if (halted)
    send_state(MD_STATE_RESUME, instrument);
  release_ready_pct = 100;
  wait_quiet();
  expect_count(prior, 10, "R4 crossed level");
  send_print(instrument, BASE_PRICE + 25);
  wait_quiet();
  expect_count(prior, 12, "R4 new level");
  expect_released(tag, 1, "R4 head of the new level");
endtask

// FULL LADDER AND FULL STORE
task automatic test_ladder();
  int t[$];
  int tag;
  int instrument;
  int needed;
  longint prior;
  tob_order order;
  tob_order victim;
  tob_order head;
  tob_order filler[$];
  tob_order o[$];
  tob_level level;
  int free_index;
  int duplicates;

  // R7 on the rising ladder: fill every level, odd ones first so that later ones land inside
  instrument = 20;
  open_instrument(instrument);
  for (int i = 1; i <= LEVELS; i += 2)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 10 * i));
  for (int i = LEVELS; i >= 2; i -= 2)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 10 * i));
  for (int i = 1; i <= LEVELS; i += 3)
    t.push_back(send_mit(instrument, 0, BASE_PRICE + 10 * i));
  foreach (t[i])
    expect_code(t[i], ACK_RESTING, "filling the rising ladder");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 10 * LEVELS + 10), ACK_LADDER_FULL, "R7 insert above");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 15), ACK_LADDER_FULL, "R7 insert inside");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 5), ACK_LADDER_FULL, "R7 insert below");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 10 * LEVELS), ACK_RESTING, "R7 append to the top level");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 10), ACK_RESTING, "R7 append to the bottom level");
  expect_code(send_mit(instrument, 0, BASE_PRICE), ACK_TRIGGERED, "touched entry with a full ladder");
  expect_code(send_mit(instrument, 1, BASE_PRICE - 10), ACK_RESTING, "other ladder of a full one");
  wait_quiet();
  prior = model.released_count;
  send_print(instrument, BASE_PRICE + 10 * LEVELS + 100);
  wait_quiet();
  expect_count(prior, t.size() + 2, "R7 crossing the whole full ladder");

  // R7 on the falling ladder, then a partial cross frees room
  t.delete();
  for (int i = LEVELS; i >= 1; i--)
    t.push_back(send_mit(instrument, 1, BASE_PRICE - 10 * i));
  foreach (t[i])
    expect_code(t[i], ACK_RESTING, "filling the falling ladder");
  expect_code(send_mit(instrument, 1, BASE_PRICE - 5), ACK_LADDER_FULL, "R7 falling insert above");
  expect_code(send_mit(instrument, 1, BASE_PRICE - 55), ACK_LADDER_FULL, "R7 falling insert inside");
  expect_code(send_mit(instrument, 1, BASE_PRICE - 10 * LEVELS - 5), ACK_LADDER_FULL, "R7 falling insert below");
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 45);
  wait_quiet();
  expect_count(prior, 5, "partial cross of the falling ladder");
  expect_code(send_mit(instrument, 1, BASE_PRICE - 55), ACK_RESTING, "insert after a partial cross");
  prior = model.released_count;
  send_print(instrument, BASE_PRICE - 10 * LEVELS - 100);
  wait_quiet();
  expect_count(prior, LEVELS - 3, "crossing the rest of the falling ladder");

  // store full: fill every record with resting orders on four instruments
  for (int i = 30; i < 34; i++)
    send_print(i, BASE_PRICE);
  wait_quiet();
  needed = RECORDS - model.held_firm;
  filler.delete();
  t.delete();
  for (int i = 0; i < needed; i++) begin
    if (i == needed - STORE_SLACK) begin
      foreach (t[j])
        expect_code(t[j], ACK_RESTING, "filling the store");
      wait_quiet();
      t.delete();
    end
    tag = send_mit(30 + (i / LEVELS) % 4, 0, BASE_PRICE + 10 + 10 * (i % LEVELS));
    if (i >= needed - STORE_SLACK) begin
      expect_code(tag, ACK_RESTING, "last records of the store");
      tick(300);
    end else begin
      t.push_back(tag);
    end
  end
  wait_quiet();
  if (model.held_firm != RECORDS)
    fail($sformatf("store fill left %0d records held", model.held_firm));
  expect_code(send_mit(31, 0, BASE_PRICE + 5), ACK_STORE_FULL, "entry into a new level, store full");
  expect_code(send_mit(31, 0, BASE_PRICE + 10), ACK_STORE_FULL, "append, store full");
  expect_code(send_mit(31, 0, BASE_PRICE), ACK_STORE_FULL, "touched entry, store full");
  expect_code(send_mit(40, 0, BASE_PRICE + 10), ACK_NO_PRINT, "no print comes prior store full");
  expect_code(send_entry(31, 0, 0, 0, 0, 0, BASE_PRICE + 10), ACK_BAD_QUANTITY,
              "bad quantity comes prior store full");
  expect_code(send_mit(30, 0, BASE_PRICE + 10 * LEVELS + 50), ACK_STORE_FULL,
              "store full comes prior ladder full");

  // R3: the only free record goes to the next entry, and the old cancel must not touch it
  victim = null;
  foreach (cancel_pool[i]) begin
    if (victim == null && cancel_pool[i].state == ORDER_RESTING && cancel_pool[i].instrument == 32 &&
        !cancel_pool[i].is_head)
      victim = cancel_pool[i];
  end
  expect_code(send_cancel_of(victim), ACK_CANCELLED, "cancel in a full store");
  free_index = victim.index;
  tick(300);
  tag = send_mit(33, 0, BASE_PRICE + 10);
  wait_tag(tag, order);
  if (order.ack_code != ACK_RESTING || order.index != free_index)
    fail($sformatf("entry after one cancel in a full store got code %0d index %0d, expected index %0d",
                   order.ack_code, order.index, free_index));
  expect_code(send_cancel_of(victim), ACK_CANCEL_UNKNOWN, "R3 cancel of a reused index");
  expect_code(send_mit(33, 0, BASE_PRICE + 10), ACK_STORE_FULL, "store full again");

  // with one record free the test knows the next index, so a cancel can follow its entry in the next slot
  expect_code(send_cancel_of(order), ACK_CANCELLED, "cancel of the reused record");
  tick(300);
  pinned_entry(33, BASE_PRICE + 10, free_index, 2, ACK_CANCELLED, order);
  tick(300);
  tag = send_mit(33, 0, BASE_PRICE + 10);
  wait_tag(tag, order);
  if (order.ack_code != ACK_RESTING || order.index != free_index)
    fail($sformatf("entry into the last free record got code %0d index %0d", order.ack_code, order.index));

  // append behind a record being cancelled: A, B, C, D lose C, E takes C's index behind D, D goes
  level = null;
  foreach (model.instruments[32].rising[i])
    if (level == null && model.instruments[32].rising[i].orders.size() >= 6)
      level = model.instruments[32].rising[i];
  if (level == null)
    fail("no level of six orders in the full store");
  o.delete();
  for (int i = level.orders.size() - 4; i < level.orders.size(); i++)
    o.push_back(level.orders[i]);
  expect_code(send_cancel_of(o[2]), ACK_CANCELLED, "cancel of C");
  tick(300);
  pin_tag = send_mit(32, 0, level.price);
  pin_value = o[2].index;
  tag = pin_tag;
  expect_code(send_cancel_of(o[3]), ACK_CANCELLED, "cancel of D right after E joined behind it");
  if (order_of(tag + 1).accept_cycle - order_of(tag).accept_cycle != 2)
    fail("cancel of D not in the slot right after E");
  expect_code(tag, ACK_RESTING, "E behind D");
  if (level.orders.size() < 3 || level.orders[level.orders.size() - 1] != order_of(tag) ||
      level.orders[level.orders.size() - 2] != o[1] || level.orders[level.orders.size() - 3] != o[0])
    fail("level does not end in A, B, E");
  tick(300);
  pinned_entry(33, BASE_PRICE + 10, o[3].index, 4, ACK_CANCELLED, order);
  tick(300);
  tag = send_mit(33, 0, BASE_PRICE + 10);
  wait_tag(tag, order);
  if (order.ack_code != ACK_RESTING || order.index != o[3].index)
    fail($sformatf("entry into the last free record got code %0d index %0d", order.ack_code, order.index));

  // a cancelled head keeps its record, a cancelled follower frees one
  head = null;
  foreach (cancel_pool[i]) begin
    if (head == null && cancel_pool[i].state == ORDER_RESTING && cancel_pool[i].instrument == 31 &&
        cancel_pool[i].is_head)
      head = cancel_pool[i];
  end
  expect_code(send_cancel_of(head), ACK_CANCELLED, "cancel of a level head in a full store");
  tick(300);
  expect_code(send_mit(33, 0, BASE_PRICE + 20), ACK_STORE_FULL, "dead head still holds its record");
  expect_code(send_cancel_of(order), ACK_CANCELLED, "cancel of the reused record");
  tick(300);
  expect_code(send_mit(31, 0, head.trigger), ACK_RESTING, "append behind a dead head");
  t.delete();

  // back-to-back cancels of one order over the whole index range, upper half included
  wait_quiet();
  duplicates = 0;
  foreach (cancel_pool[i]) begin
    if (cancel_pool[i].state == ORDER_RESTING && duplicates < 24 && rng.chance(10) &&
        (cancel_pool[i].index >= RECORDS / 2) == (duplicates % 2 == 0)) begin
      tag = send_cancel_of(cancel_pool[i]);
      void'(send_cancel_of(cancel_pool[i]));
      t.push_back(tag);
      duplicates++;
    end
  end
  foreach (t[i]) begin
    expect_code(t[i], ACK_CANCELLED, "first of two back-to-back cancels");
    expect_code(t[i] + 1, ACK_CANCEL_UNKNOWN, "second of two back-to-back cancels");
  end

  // cross everything and count
  wait_quiet();
  prior = model.released_count;
  for (int i = 30; i < 34; i++)
    send_print(i, BASE_PRICE + 10 * LEVELS + 10);
  wait_quiet(24, 60000);
  if (model.released_count - prior != RECORDS - 1 - duplicates)
    fail($sformatf("full store crossing released %0d orders, expected %0d", model.released_count - prior,
                   RECORDS - 1 - duplicates));
  for (int i = 34; i < 38; i++)
    send_print(i, BASE_PRICE);
  wait_quiet();
  t.delete();
  for (int i = 0; i < 64; i++)
    t.push_back(send_mit(34 + i % 4, 0, BASE_PRICE + 10 + 10 * (i % 8)));
  foreach (t[i])
    expect_code(t[i], ACK_RESTING, "entries after the store drained");

  wait_quiet();
  deepest_walk(44);
endtask

// Band rejects that pile up behind a stalled ack port, the first ones since the core reset.
task automatic reject_burst(int instrument);
  int t[$];
  open_instrument(instrument);
  send_state(MD_STATE_BAND, instrument, BASE_PRICE - 100, BASE_PRICE + 100);
  for (int i = 0; i < 9; i++)
    t.push_back(send_entry(instrument, 0, i % 2, 1, 1 + i, i % 2 ? BASE_PRICE - 101 - i : BASE_PRICE + 101 + i,
                           BASE_PRICE + 10 * (1 + i % 3)));
  void'(send_entry(instrument, 0, 0, 0, 77, 0, BASE_PRICE + 10));
  wait_quiet();
  ack_ready_pct = 0;
  send_print(instrument, BASE_PRICE + 50);
  wait_sent();
  tick(40);
  void'(send_entry(instrument, 0, 0, 0, 0, 0, BASE_PRICE + 10));
  tick(10);
  ack_ready_pct = 100;
  wait_quiet();
  foreach (t[i])
    if (!order_of(t[i]).rejected)
      fail($sformatf("band reject burst: %s not rejected", model.describe(order_of(t[i]))));
endtask

// Entry into the only free record, then a cancel of that index the given number of cycles later.
task automatic pinned_entry(int instrument, logic [31:0] trigger, int index, int spacing, logic [3:0] code,
                            output tob_order order);
  int tag;
  int cancel;
  logic [31:0] client;
  client = rng.next();
  pin_tag = push_gw(order_word(GW_OP_ENTRY, instrument, 0, 1'b0, 1'b0, 0, client, 5, 0, trigger));
  pin_value = index;
  tag = pin_tag;
  if (spacing > 2)
    space(spacing - 2);
  cancel = send_cancel(index, client, instrument, 0, trigger);
  wait_tag(cancel, order);
  order = order_of(tag);
  expect_code(tag, ACK_RESTING, "entry into the only free record");
  expect_code(cancel, code, $sformatf("cancel %0d cycles after the entry of its record", spacing));
  if (order_of(cancel).accept_cycle - order.accept_cycle != spacing)
    fail($sformatf("cancel accepted %0d cycles after its entry, the test wants %0d",
                   order_of(cancel).accept_cycle - order.accept_cycle, spacing));
endtask

// HALT, PARK, RESUME AND BANDS
task automatic test_halt();
  int t[$];
  int tag;
  int touched;
  int instrument;
  longint prior;
  tob_order order;
  tob_order o[$];

  reject_burst(2);
  instrument = 4;
  send_print(instrument, BASE_PRICE);
  open_instrument(5);
  for (int level = 1; level <= 4; level++)
    for (int i = 0; i < 3; i++)
      t.push_back(send_entry(instrument, 0, i % 2, i != 1, 10 + i, BASE_PRICE + 5 * level + i,
                             BASE_PRICE + 10 * level));
  t.push_back(send_mit(5, 0, BASE_PRICE + 10));
  o.delete();
  foreach (t[i]) begin
    wait_tag(t[i], order);
    o.push_back(order);
  end
  check_pending(instrument, "prior the halt");

  // park two prints and a touched entry, cancels of parked orders are too late
  expect_code(send_cancel_of(o[3]), ACK_CANCELLED, "cancel of a head prior the halt");
  wait_quiet();
  prior = model.released_count;
  send_state(MD_STATE_HALT, instrument);
  wait_sent();
  send_print(instrument, BASE_PRICE + 25);
  wait_sent();
  touched = send_entry(instrument, 0, 0, 1, 99, BASE_PRICE + 12, BASE_PRICE + 20);
  wait_sent();
  send_print(instrument, BASE_PRICE + 35);
  wait_sent();
  expect_code(touched, ACK_TRIGGERED, "touched entry while halted");
  expect_code(send_cancel_of(o[0]), ACK_CANCEL_UNKNOWN, "cancel of a parked order");
  expect_code(send_cancel_of(o[4]), ACK_CANCEL_UNKNOWN, "cancel of a parked order behind a dead head");
  expect_code(send_mit(instrument, 0, BASE_PRICE + 60), ACK_RESTING, "entry while halted");
  send_print(5, BASE_PRICE + 10);
  wait_quiet();
  expect_count(prior, 1, "only the instrument that is not halted releases");
  check_pending(instrument, "parked levels");
  check_counters("while parked");

  // band update while halted, then resume followed at once by more crossings
  send_state(MD_STATE_BAND, instrument, BASE_PRICE + 6, BASE_PRICE + 16);
  send_state(MD_STATE_RESUME, instrument);
  wait_sent();
  send_print(instrument, BASE_PRICE + 70);
  void'(send_mit(instrument, 0, BASE_PRICE + 70));
  wait_quiet();
  expect_count(prior, 1 + 11, "replay and the later crossing");
  check_pending(instrument, "after resume");
  check_bands(instrument, "after band update");

  // halt with nothing parked, halt twice, resume twice
  send_state(MD_STATE_HALT, instrument);
  send_state(MD_STATE_HALT, instrument);
  wait_quiet();
  check_pending(instrument, "halted, nothing parked");
  send_state(MD_STATE_RESUME, instrument);
  send_state(MD_STATE_RESUME, instrument);
  wait_quiet();
  check_pending(instrument, "resumed twice");

  // band rejects at and beyond both band edges
  instrument = 6;
  open_instrument(instrument);
  send_state(MD_STATE_BAND, instrument, BASE_PRICE - 100, BASE_PRICE + 100);
  t.delete();
  t.push_back(send_entry(instrument, 0, 0, 1, 1, BASE_PRICE + 100, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 0, 1, 2, BASE_PRICE + 101, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 1, 1, 3, BASE_PRICE - 100, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 1, 1, 4, BASE_PRICE - 101, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 0, 0, 5, 32'hFFFF_FFFF, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 1, 0, 6, 32'h0, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 1, 1, 7, BASE_PRICE + 1000, BASE_PRICE + 10));
  t.push_back(send_entry(instrument, 0, 0, 1, 8, BASE_PRICE - 1000, BASE_PRICE + 10));
  wait_quiet();
  prior = model.released_count;
  send_print(instrument, BASE_PRICE + 10);
  tag = send_entry(instrument, 1, 0, 1, 9, BASE_PRICE + 200, BASE_PRICE + 10);
  wait_quiet();
  expect_count(prior, 6, "band check");
  foreach (t[i])
    expect_released(t[i], !(i == 1 || i == 3), "band check");
  if (!order_of(tag).rejected)
    fail("touched LIT above the band was not rejected");

  // replay of several levels over several prints with a halted neighbour instrument
  instrument = 7;
  send_print(instrument, BASE_PRICE);
  open_instrument(8);
  t.delete();
  for (int i = 0; i < 6; i++) begin
    t.push_back(send_mit(instrument, 1, BASE_PRICE - 10 - 10 * i));
    t.push_back(send_mit(instrument, 1, BASE_PRICE - 10 - 10 * i));
    t.push_back(send_mit(8, 1, BASE_PRICE - 10 - 10 * i));
  end
  wait_quiet();
  prior = model.released_count;
  send_state(MD_STATE_HALT, instrument);
  send_state(MD_STATE_HALT, 8);
  wait_sent();
  for (int i = 0; i < 3; i++) begin
    send_print(instrument, BASE_PRICE - 15 - 20 * i);
    send_print(8, BASE_PRICE - 15 - 20 * i);
  end
  wait_quiet();
  expect_count(prior, 0, "two halted instruments");
  check_pending(instrument, "three parked prints");
  send_state(MD_STATE_RESUME, 8);
  send_print(instrument, BASE_PRICE - 200);
  send_state(MD_STATE_RESUME, instrument);
  send_print(8, BASE_PRICE - 200);
  wait_quiet();
  expect_count(prior, 18, "replay of two instruments");
  check_counters("after replays");

  deep_park(90);
endtask

// Ports offered together after an idle gap are served in turn from the port served last.
task automatic round_robin_order();
  int expected[$];
  int seen[$];
  open_instrument(61);
  for (int gap = 1; gap <= 9; gap += 4) begin
    void'(send_entry(61, 0, 0, 0, 1, 0, BASE_PRICE, 2'd2));
    wait_sent();
    tick(gap);
    send_print(61, BASE_PRICE);
    send_state(2'd3, 61);
    wait_sent();
    send_state(2'd3, 61);
    wait_sent();
    tick(gap);
    void'(send_entry(61, 0, 0, 0, 1, 0, BASE_PRICE, 2'd3));
    send_print(61, BASE_PRICE);
    wait_sent();
    send_print(61, BASE_PRICE);
    wait_sent();
    tick(gap);
    void'(send_entry(61, 0, 0, 0, 1, 0, BASE_PRICE, 2'd2));
    send_state(2'd3, 61);
    wait_sent();
    expected = '{0, 1, 2, 2, 0, 1, 1, 2, 0};
    seen = accept_sources[accept_sources.size() - 9:accept_sources.size() - 1];
    if (seen != expected)
      fail($sformatf("ports served in the order %p after idle gaps of %0d cycles, round robin gives %p", seen, gap,
                     expected));
  end
  wait_quiet();
endtask

// BACK-TO-BACK EVENTS ON ONE ROW, RELEASE BACKPRESSURE
task automatic test_spacing();
  int t[$];
  int instrument;
  int other;
  int gaps[4];
  logic [31:0] base;
  tob_order p[$];
  tob_order order;

  round_robin_order();

  instrument = 3;
  other = 9;
  gaps = '{2, 3, 4, 6};
  foreach (gaps[g]) begin
    int gap;
    gap = gaps[g];
    base = BASE_PRICE + 1000 * gap;
    send_print(instrument, base);
    open_instrument(other, base);
    t.delete();
    t.push_back(send_mit(instrument, 0, base + 50));
    t.push_back(send_mit(instrument, 0, base + 60));
    t.push_back(send_mit(instrument, 0, base + 70));
    t.push_back(send_mit(instrument, 1, base - 50));
    p.delete();
    foreach (t[i]) begin
      wait_tag(t[i], order);
      p.push_back(order);
    end
    wait_quiet();

    // one row, each event offered gap cycles after the last was accepted
    space(gap);
    void'(send_mit(instrument, 0, base + 30));
    space(gap);
    void'(send_cancel_of(p[1]));
    space(gap);
    void'(send_mit(instrument, 0, base + 60));
    space(gap);
    void'(send_mit(instrument, 0, base + 30));
    space(gap);
    send_print(instrument, base + 35);
    space(gap);
    void'(send_mit(instrument, 0, base + 40));
    space(gap);
    void'(send_cancel_of(p[0]));
    space(gap);
    send_print(instrument, base + 55);
    space(gap);
    void'(send_mit(instrument, 0, base + 70));
    space(gap);
    send_state(MD_STATE_BAND, instrument, base - 10, base + 10);
    space(gap);
    send_print(instrument, base + 100);
    space(gap);
    void'(send_mit(instrument, 0, base + 120));
    space(gap);
    send_print(instrument, base + 130);

    // A-B-A over the two ladders of one instrument and over two instruments
    space(gap);
    void'(send_mit(instrument, 0, base + 200));
    space(gap);
    void'(send_mit(instrument, 1, base + 90));
    space(gap);
    void'(send_mit(instrument, 0, base + 200));
    space(gap);
    send_print(instrument, base + 80);
    space(gap);
    void'(send_mit(instrument, 0, base + 190));
    space(gap);
    void'(send_mit(other, 0, base + 190));
    space(gap);
    send_print(instrument, base + 195);
    space(gap);
    send_print(other, base + 195);
    space(gap);
    send_print(instrument, base + 300);
    space(gap);
    send_state(MD_STATE_HALT, instrument);
    space(gap);
    void'(send_mit(instrument, 1, base + 250));
    space(gap);
    send_print(instrument, base + 240);
    space(gap);
    send_state(MD_STATE_RESUME, instrument);
    space(gap);
    send_print(instrument, base + 100);
    wait_quiet();
  end

  // same row from all three ports at once
  for (int i = 0; i < 40; i++) begin
    void'(send_mit(instrument, i % 2, BASE_PRICE + 5000 + (i % 2 ? -10 : 10) * (1 + i % 5)));
    send_print(instrument, BASE_PRICE + 5000 + 10 * ((i * 7) % 11) - 50);
    send_state(MD_STATE_BAND, instrument, BASE_PRICE, BASE_PRICE + 10000);
  end
  wait_quiet();

  // release backpressure, first random then held low long enough to fill every queue
  traffic_defaults(40, 4);
  gen_touched_pct = 20;
  gen_enable = 1;
  release_ready_pct = 30;
  ack_ready_pct = 60;
  tick(3000);
  release_ready_pct = 0;
  tick(600);
  release_ready_pct = 100;
  ack_ready_pct = 0;
  tick(400);
  ack_ready_pct = 100;
  tick(1000);
  gen_enable = 0;
  wait_quiet();

  // many levels crossed while the east port stalls
  open_instrument(50);
  for (int i = 0; i < 120; i++)
    void'(send_mit(50, 0, BASE_PRICE + 10 * (1 + i % LEVELS)));
  wait_quiet();
  release_ready_pct = 40;
  send_print(50, BASE_PRICE + 10 * LEVELS);
  wait_quiet();
  release_ready_pct = 100;

  // state port conflicts: saturated stream on two instruments
  traffic_defaults(60, 2);
  gen_halt_pct = 10;
  gen_resume_pct = 20;
  gen_enable = 1;
  tick(3000);
  gen_enable = 0;
  wait_quiet();

  work_queue_room();
endtask

// RANDOM TRAFFIC
task automatic test_random();
  traffic_defaults(0, 12);
  if (stall) begin
    input_gap_pct = 30;
    ack_ready_pct = 70;
    release_ready_pct = 60;
  end
  gen_enable = 1;
  for (int round = 0; round < 6; round++) begin
    tick(2500);
    if (round == 1) begin
      gen_first = 0;
      gen_count = INSTRUMENTS;
    end
    if (round == 3) begin
      gen_first = rng.below(INSTRUMENTS - 8);
      gen_count = 8;
    end
    if (stall && round == 3)
      release_ready_pct = 20;
  end
  gen_enable = 0;
  input_gap_pct = 0;
  ack_ready_pct = 100;
  release_ready_pct = 100;
  wait_quiet();
  check_counters("after random traffic");
endtask

// REGISTER PORT
task automatic test_regs();
  logic [31:0] data;
  logic [31:0] value;
  logic [31:0] prior;
  logic [31:0] after;
  logic [31:0] patterns[5];
  logic [15:0] unmapped[7];
  int instruments[5];
  int t[$];

  patterns = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0, 32'h0000_0001, 32'h8000_0000};
  unmapped = '{16'h001C, 16'h0019, 16'h001A, 16'h0FFC, 16'h1800, 16'h1001, 16'hFFFC};
  instruments = '{0, 1, 63, 64, 127};

  check_reg(REG_ID, ID_VALUE, "ID");
  check_reg(REG_ID, ID_EXPECTED, "ID against the interface");
  reg_read(REG_STATUS, data);
  if (data[0] !== 1'b1)
    fail($sformatf("status read %h, init not done", data));
  if (data[31:1] !== 31'h0)
    fail($sformatf("status read %h, bits 31 to 1 not zero", data));
  check_counters("after reset");
  check_scratch("scratch after reset");

  // scratch and read-only registers
  foreach (patterns[i]) begin
    value = patterns[i];
    reg_write(REG_SCRATCH, value);
    check_reg(REG_SCRATCH, value, "scratch");
  end
  for (int i = 0; i < 4; i++) begin
    value = rng.next();
    reg_write(REG_SCRATCH, value);
    check_reg(REG_SCRATCH, value, "scratch");
  end
  reg_write(REG_ID, 32'h0);
  check_reg(REG_ID, ID_VALUE, "ID after a write");
  reg_write(REG_STATUS, 32'h0);
  reg_write(REG_SEQUENCE, 32'h55);
  reg_write(REG_EVENTS, 32'h55);
  reg_write(REG_RELEASES, 32'h55);
  reg_write(REG_LIVE, 32'h55);
  check_counters("after writes to read-only registers");
  check_reg(REG_SCRATCH, value, "scratch after other writes");
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hDEAD_BEEF);
    check_reg(unmapped[i], 32'h0, "unmapped address");
  end
  check_reg(REG_SCRATCH, value, "scratch after unmapped writes");

  // requests held after the acknowledge, back to back, operands changed once they drop
  for (int hold = 1; hold <= 8; hold++) begin
    bit done;
    value = rng.next();
    reg_access(1'b1, REG_SCRATCH, value, data, done, hold);
    if (!done)
      fail("held scratch write not done");
    reg_access(1'b0, REG_SCRATCH, 32'h0, data, done, 9 - hold);
    if (!done || data !== value)
      fail($sformatf("scratch read %h after a write of %h with the request held %0d cycles", data, value, hold));
    reg_access(1'b0, REG_ID, 32'h0, data, done, hold % 3);
    if (!done || data !== ID_VALUE)
      fail($sformatf("ID read %h after held requests", data));
  end
  check_reg(REG_SCRATCH, value, "scratch after held requests");

  // state words after reset
  foreach (instruments[i]) begin
    check_bands(instruments[i], "bands after reset");
    check_pending(instruments[i], "word 1 after reset");
    check_reg(state_address(instruments[i], 1, 1), 32'h0, "upper half of word 1");
  end

  // counters follow traffic
  send_print(7, BASE_PRICE);
  open_instrument(9);
  for (int i = 0; i < 12; i++)
    t.push_back(send_mit(7 + 2 * (i % 2), i % 3 == 0, i % 3 == 0 ? BASE_PRICE - 10 * (1 + i % 4) :
                         BASE_PRICE + 10 * (1 + i % 4)));
  void'(send_mit(7, 0, BASE_PRICE));
  wait_quiet();
  check_counters("after entries");
  send_print(7, BASE_PRICE + 25);
  send_print(9, BASE_PRICE - 100);
  wait_quiet();
  check_counters("after crossings");

  // bands and word 1 through halt, park and resume
  send_state(MD_STATE_BAND, 7, BASE_PRICE - 500, BASE_PRICE + 500);
  send_state(MD_STATE_BAND, 127, 32'h1234_5678, 32'h9ABC_DEF0);
  wait_quiet();
  check_bands(7, "band update");
  check_bands(127, "band update of the last instrument");
  send_state(MD_STATE_HALT, 7);
  wait_sent();
  void'(send_mit(7, 0, BASE_PRICE + 60));
  void'(send_mit(7, 0, BASE_PRICE + 60));
  wait_quiet();
  check_pending(7, "halted");
  open_instrument(7, BASE_PRICE + 100);
  void'(send_mit(7, 1, BASE_PRICE + 200));
  wait_quiet();
  check_pending(7, "halted with parked levels");
  check_counters("parked");
  send_state(MD_STATE_RESUME, 7);
  wait_quiet();
  check_pending(7, "resumed");
  check_counters("replayed");

  // state word read against a band update in flight: either value, then the new one
  for (int delay = 0; delay < 24; delay++) begin
    prior = model.instruments[9].upper;
    after = BASE_PRICE + 1000 + delay;
    fork
      begin
        tick(delay);
        send_state(MD_STATE_BAND, 9, BASE_PRICE - 1000 - delay, after);
      end
      begin
        reg_read(state_address(9, 0, 0), data);
      end
    join
    if (data !== prior && data !== after)
      fail($sformatf("upper band read %h during an update from %h to %h", data, prior, after));
    wait_quiet();
    check_bands(9, "after a band update raced by a read");
  end

  // reads of a quiet instrument's words while traffic keeps the state port busy
  traffic_defaults(20, 8);
  gen_enable = 1;
  for (int i = 0; i < 12; i++) begin
    check_bands(127, "under traffic");
    check_pending(64, "under traffic");
    reg_write(REG_SCRATCH, rng.next());
    check_scratch("scratch under traffic");
  end
  gen_enable = 0;
  wait_quiet();
  check_counters("after traffic");

  held_write_reset_sweep(REG_SCRATCH, "SCRATCH");
endtask

// RESETS
task automatic reset_sequence_core(int rounds);
  for (int round = 0; round < rounds; round++) begin
    traffic_defaults(0, 16);
    stall = rng.chance(50);
    input_gap_pct = stall ? 20 : 0;
    release_ready_pct = stall ? 50 : 100;
    gen_enable = 1;
    tick(300 + rng.below(2000));
    pulse_core_reset(4);
    release_ready_pct = 100;
    input_gap_pct = 0;
    first_access_after_reset();
  end
endtask

// Present an event on every input while the init sweep runs, so the first ready cycle takes one.
task automatic first_access_after_reset();
  logic [31:0] data;
  int tag;
  while (core_phase != PHASE_INIT)
    tick();
  send_print(1, BASE_PRICE);
  tag = send_mit(1, 0, BASE_PRICE + 10);
  send_state(MD_STATE_BAND, 1, 0, BASE_PRICE + 10);
  fork
    wait_run();
    begin
      @(posedge cfg_clk);
      reg_read(REG_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("ID read %h right after a core reset", data));
      if (data !== ID_EXPECTED)
        fail($sformatf("ID read %h right after a core reset, the interface gives %h", data, ID_EXPECTED));
    end
  join
  if (first_cycle_accepts == 0)
    fail("no event accepted in the first ready cycle after reset");
  wait_quiet();
  reject_burst(2);
  check_counters("after reset");
  check_scratch("scratch after reset");
endtask

// A register write cut by a reset that starts in every cycle of its transfer.
task automatic reset_sweep(bit core, bit cfg);
  logic [31:0] data;
  logic [31:0] value;
  longint length;
  int steps;
  bit done;
  value = rng.next();
  reg_write(REG_SCRATCH, value);
  length = cycle;
  check_reg(REG_SCRATCH, value, "scratch prior the sweep");
  steps = cfg ? int'(real'(cycle - length) * period_ns / cfg_period_ns) + 3 : int'(cycle - length) + 4;
  $display("reset sweep core=%0d cfg=%0d over %0d steps", core, cfg, steps);
  for (int step = 0; step < steps; step++) begin
    value = rng.next();
    fork
      reg_access(1'b1, REG_SCRATCH, value, data, done);
      begin
        while (!req_raised)
          @(posedge clk);
        if (cfg)
          repeat (step) @(posedge cfg_clk);
        else
          repeat (step) @(posedge clk);
        if (core && cfg)
          pulse_both_resets();
        else if (core)
          pulse_core_reset(4);
        else
          pulse_cfg_reset(4);
      end
    join
    if (core)
      wait_run();
    check_reg(REG_ID, ID_VALUE, "ID after a reset in a transfer");
    check_scratch($sformatf("scratch written across a reset %0d cycles into the transfer", step));
    if (core) begin
      traffic_defaults(0, 8);
      gen_enable = 1;
      tick(100 + rng.below(200));
      gen_enable = 0;
    end
  end
  gen_enable = 0;
endtask

task automatic test_reset_core();
  reset_sequence_core(3);
  reset_sweep(1, 0);
  traffic_defaults(0, 16);
  gen_enable = 1;
  tick(1000);
  gen_enable = 0;
endtask

task automatic test_reset_cfg();
  logic [31:0] data;
  traffic_defaults(0, 16);
  gen_enable = 1;
  for (int round = 0; round < 4; round++) begin
    reg_write(REG_SCRATCH, rng.next());
    fork
      pulse_cfg_reset(4);
      begin
        while (cfg_rst_n === 1'b1)
          @(posedge cfg_clk);
        while (cfg_rst_n !== 1'b1)
          @(posedge cfg_clk);
        reg_read(REG_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("ID read %h right after a cfg reset", data));
        if (data !== ID_EXPECTED)
          fail($sformatf("ID read %h right after a cfg reset, the interface gives %h", data, ID_EXPECTED));
      end
    join
    check_scratch("scratch after a cfg reset");
    tick(200 + rng.below(500));
  end
  reset_sweep(0, 1);
  gen_enable = 0;
  wait_quiet();
  check_counters("after cfg resets");
endtask

task automatic test_reset_both();
  logic [31:0] data;
  for (int round = 0; round < 3; round++) begin
    traffic_defaults(0, 16);
    gen_enable = 1;
    reg_write(REG_SCRATCH, rng.next());
    tick(300 + rng.below(1500));
    pulse_both_resets();
    first_access_after_reset();
  end
  reset_sweep(1, 1);
  traffic_defaults(0, 16);
  gen_enable = 1;
  tick(1000);
  gen_enable = 0;
endtask

// SUSTAINED WORKLOAD
task automatic test_workload();
  int t[$];
  int tag;
  tob_order order;
  tob_order o[$];
  longint start;
  int orders;

  // release burst right after reset
  orders = 320;
  open_instrument(1);
  for (int i = 0; i < orders; i++)
    t.push_back(send_entry(1, 0, i % 2, i % 3 == 0, 100 + i, BASE_PRICE + i, BASE_PRICE + 10 * (1 + i % 8)));
  wait_quiet();
  burst_measure = 1;
  burst_count = 0;
  send_print(1, BASE_PRICE + 100);
  wait_quiet();
  burst_measure = 0;
  if (burst_count != orders)
    fail($sformatf("burst released %0d of %0d orders", burst_count, orders));
  $display("FIGURE releases_per_kcycle %0d", burst_count * 1000 / (burst_last - burst_first + 1));
  if (burst_last - burst_first + 1 != burst_count)
    fail($sformatf("burst of %0d releases took %0d cycles, one a cycle expected", burst_count,
                   burst_last - burst_first + 1));

  // sustained phase on many instruments with every input offered in every cycle
  traffic_defaults(0, 100);
  for (int i = 0; i < 100; i++)
    send_print(i, home_price[i]);
  wait_quiet();
  gen_halt_pct = 2;
  gen_resume_pct = 8;
  gen_enable = 1;
  tick(1000);
  start = cycle;
  measured_events = 0;
  measure_events = 1;
  tick(6000);
  measure_events = 0;
  $display("FIGURE events_per_kcycle %0d", measured_events * 1000 / (cycle - start));
  if (measured_events * 2 < cycle - start)
    fail($sformatf("sustained phase lost slots: %0d events in %0d cycles with all outputs ready", measured_events,
                   cycle - start));
  gen_enable = 0;
  wait_quiet();
  for (int i = 0; i < 100; i++)
    if (model.instruments[i].halted)
      send_state(MD_STATE_RESUME, i);
  wait_quiet();

  // uncontended crossings, one at a time
  for (int trial = 0; trial < 12; trial++) begin
    int instrument;
    bit direction;
    instrument = 100 + trial;
    direction = trial % 2;
    open_instrument(instrument);
    t.delete();
    for (int i = 0; i < 1 + trial % 4; i++)
      t.push_back(send_entry(instrument, direction, i % 2, trial % 3 == 1, 50, BASE_PRICE,
                             direction ? BASE_PRICE - 10 * (1 + i % 2) : BASE_PRICE + 10 * (1 + i % 2)));

    // a dead head in front of the first level costs the walk one record, unlinked records cost nothing
    if (trial >= 8) begin
      for (int i = 0; i < 3; i++)
        t.push_back(send_mit(instrument, direction, direction ? BASE_PRICE - 10 : BASE_PRICE + 10));
      for (int i = 0; i < t.size(); i++) begin
        wait_tag(t[i], order);
        if (order.trigger == (direction ? BASE_PRICE - 10 : BASE_PRICE + 10) && i < t.size() - 1)
          void'(send_cancel_of(order));
      end
    end
    wait_quiet();
    latency_armed = 1;
    send_print(instrument, direction ? BASE_PRICE - 100 : BASE_PRICE + 100);
    wait_quiet();
    if (latency_armed || latency_wait)
      fail($sformatf("latency trial %0d released nothing", trial));
    if (latency_max > 10)
      fail($sformatf("latency trial %0d: first release %0d cycles after the print", trial, latency_max));
  end
  $display("FIGURE print_to_release_cycles %0d", latency_max);
  check_counters("after the workload");
endtask

// WORK QUEUE ROOM, A STEP OF THE SPACING TEST
// A walk of a few records, then a band update in every slot. The markers wait in the work queue until the gate
// has drained, while three events are still in flight behind them. Up to five records the queue has room for
// all of them and the new event, so no slot may be lost. A walk of 16 records fills the queue to its last place,
// with markers and then with touched entries behind it.
task automatic work_queue_room();
  int walks[8] = '{1, 2, 3, 4, 5, 6, 8, 16};
  longint first;
  longint prior;
  longint released;
  int instrument;

  foreach (walks[w]) begin
    instrument = 70 + w;
    open_instrument(instrument);
    for (int i = 0; i < walks[w]; i++)
      void'(send_mit(instrument, 0, BASE_PRICE + 10));
    wait_quiet();
    prior = accept_count;
    released = model.released_count;
    send_print(instrument, BASE_PRICE + 10);
    for (int i = 0; i < 12; i++)
      send_state(MD_STATE_BAND, instrument, i, 32'hFFFF_FFFF - i);
    wait_accepts(prior + 1);
    first = last_accept_cycle;
    wait_sent();
    if (walks[w] <= 5 && last_accept_cycle - first != 2 * 12)
      fail($sformatf("walk of %0d records: 13 events took %0d cycles from the first acceptance, 25 expected",
                     walks[w], last_accept_cycle - first + 1));
    wait_quiet();
    expect_count(released, walks[w], "walk ahead of the markers");
    check_bands(instrument, "after the markers behind a walk");
  end

  instrument = 80;
  open_instrument(instrument);
  open_instrument(instrument + 1);
  for (int i = 0; i < 16; i++)
    void'(send_mit(instrument, 0, BASE_PRICE + 10));
  wait_quiet();
  released = model.released_count;
  send_print(instrument, BASE_PRICE + 10);
  for (int i = 0; i < 12; i++)
    void'(send_mit(instrument + 1, 0, BASE_PRICE - 10));
  wait_quiet();
  expect_count(released, 28, "walk ahead of the touched entries");
  check_counters("after the work-queue rounds");
endtask

// ORDER STORE UNDER LOAD
task automatic test_store();
  int t[$];
  int tag;
  tob_order order;
  tob_order level[$];
  tob_order window[$];
  logic [31:0] price;
  longint prior;

  walk_versus_cancel(64);
  for (int macro = 0; macro < STORE_MACROS; macro++)
    patch_queue_round(macro, 16);
  hot_macro_walk();
  deep_queues(80, 100);
  deep_queues(88, 60);

  // long levels on four instruments, then cancel runs of neighbours at full rate
  for (int i = 0; i < 4; i++)
    send_print(i, home_price[i]);
  wait_sent();
  for (int round = 0; round < 6; round++) begin
    for (int i = 0; i < 4; i++) begin
      price = home_price[i] + tick_size[i] * (1 + (round + i) % 5);
      t.delete();
      for (int k = 0; k < 24; k++)
        t.push_back(send_entry(i, 0, k % 2, k % 3 == 0, random_quantity(), rng.next(), price));
      level.delete();
      foreach (t[k]) begin
        wait_tag(t[k], order);
        level.push_back(order);
      end
      for (int k = 1; k + 3 < 24; k += 5) begin
        void'(send_cancel_of(level[k]));
        void'(send_cancel_of(level[k + 1]));
        void'(send_cancel_of(level[k + 2]));
        void'(send_entry(i, 0, 0, 1, random_quantity(), rng.next(), price));
      end
      void'(send_cancel_of(level[23]));
      void'(send_cancel_of(level[22]));
      void'(send_cancel_of(level[0]));
      void'(send_cancel_of(level[21]));
      void'(send_entry(i, 0, 1, 0, random_quantity(), rng.next(), price));
    end
    wait_sent();

    // walks of two instruments while cancels and appends hit the other two
    send_print(round % 2, home_price[round % 2] + 100 * tick_size[round % 2]);
    send_print(round % 2, home_price[round % 2]);
    for (int k = 0; k < 8; k++) begin
      foreach (cancel_pool[j]) begin
        if (cancel_pool[j].state == ORDER_RESTING && cancel_pool[j].instrument == 2 + round % 2 && rng.chance(30))
          begin
          void'(send_cancel_of(cancel_pool[j]));
          break;
        end
      end
      void'(send_mit(2 + round % 2, 0, home_price[2 + round % 2] + tick_size[2 + round % 2] * (1 + k % 5)));
    end
    wait_quiet();
  end
  for (int i = 0; i < 4; i++)
    send_print(i, home_price[i] + 100 * tick_size[i]);
  wait_quiet();

  // a long walk while the gateway enters and cancels at full rate on other instruments
  for (int pass = 0; pass < 2; pass++) begin
    open_instrument(6, home_price[6]);
    for (int i = 8; i < 12; i++)
      send_print(i, home_price[i]);
    for (int k = 0; k < 320; k++)
      void'(send_entry(6, 0, k % 2, 1, random_quantity(), rng.next(), home_price[6] + tick_size[6] * (1 + k % LEVELS)));
    wait_quiet();
    release_ready_pct = pass ? 50 : 100;
    send_print(6, home_price[6] + tick_size[6] * (LEVELS + 1));
    for (int k = 0; k < 200; k++) begin
      int instrument;
      instrument = 8 + k % 4;
      if (k % 3 == 2 && cancel_pool.size() > 0) begin
        order = cancel_pool[cancel_pool.size() - 1 - rng.below(cancel_pool.size() < 8 ? cancel_pool.size() : 8)];
        void'(send_cancel_of(order));
      end else begin
        void'(send_entry(instrument, k % 2, rng.below(2), 1, random_quantity(), rng.next() | 32'h1000_0000,
                         k % 2 ? home_price[instrument] - tick_size[instrument] * (1 + rng.below(6)) :
                                 home_price[instrument] + tick_size[instrument] * (1 + rng.below(6))));
      end
    end
    wait_quiet();
    release_ready_pct = 100;
    for (int i = 8; i < 12; i++) begin
      send_print(i, home_price[i] + tick_size[i] * 10);
      send_print(i, home_price[i] - tick_size[i] * 10);
    end
    wait_quiet();
  end

  // enter-and-cancel stream at one price beside a live head, past the store's size
  open_instrument(5, home_price[5]);
  price = home_price[5] + tick_size[5];
  tag = send_mit(5, 0, price);
  expect_code(tag, ACK_RESTING, "live head of the stream");
  window.delete();
  for (int k = 0; k < RECORDS + 100; k++) begin
    tag = send_mit(5, 0, price);
    wait_tag(tag, order);
    if (order.ack_code != ACK_RESTING)
      fail($sformatf("entry %0d of the enter-and-cancel stream got code %0d", k, order.ack_code));
    window.push_back(order);
    if (window.size() > 3)
      void'(send_cancel_of(window.pop_front()));
  end
  wait_sent();
  prior = model.released_count;
  send_print(5, price);
  wait_quiet();
  expect_count(prior, 4, "end of the enter-and-cancel stream");

  // cancel-heavy random traffic on deep ladders
  traffic_defaults(8, 4);
  gen_entry_pct = 45;
  gen_cancel_pct = 50;
  gen_spread = 4;
  gen_enable = 1;
  tick(6000);
  release_ready_pct = 50;
  tick(2000);
  release_ready_pct = 100;
  gen_enable = 0;
  wait_quiet();
  check_counters("after the store test");
  walk_versus_cancel(112);
  if (late_fault != "")
    fail(late_fault);
  live_rows_twice(32);
  for (int macro = 0; macro < STORE_MACROS; macro++)
    patch_queue_depth(macro, 40);
endtask

// The live bits sit in 64 rows of 16, row {index[1:0], index[9:6]} (record macro and address bits 7:4), each
// behind a clock gate of its own. The allocation search takes the lowest group of 16 addresses with a free
// record, so only a full store places orders in every row. One order of each row, in a level that keeps other
// orders, is then cancelled twice: the first cancel is done, and the second, once the first has cleared the
// live bit, is acked as unknown. A row whose bits cannot change fails one of the two.
task automatic live_rows_twice(int first_instrument);
  int t[$];
  int row;
  int kept;
  tob_order order;
  tob_order pick[64];
  tob_order candidates[$];
  tob_instrument inst;
  tob_level ladder[$];

  for (int i = 0; i < 8; i++)
    send_print(first_instrument + i, BASE_PRICE);
  wait_quiet();
  tick(100);
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(first_instrument + k % 8, 0, k % 2, k % 3 == 0, random_quantity(), rng.next(),
                           BASE_PRICE + 10));
  foreach (t[k]) begin
    wait_tag(t[k], order);
    if (order.ack_code != ACK_RESTING)
      fail($sformatf("entry %0d of the full store for the live rows got code %0d", k, order.ack_code));
    candidates.push_back(order);
  end
  wait_quiet();

  // orders of this step first, then those that earlier steps left resting
  foreach (model.by_index[i])
    candidates.push_back(model.by_index[i]);
  foreach (candidates[k]) begin
    order = candidates[k];
    row = ((order.index % STORE_MACROS) << 4) | (order.index >> 6);
    if (pick[row] != null || order.state != ORDER_RESTING || order.is_head)
      continue;
    inst = model.instruments[order.instrument];
    ladder = order.direction ? inst.falling : inst.rising;
    foreach (ladder[j])
      if (ladder[j].price == order.trigger && ladder[j].orders.size() > 2)
        pick[row] = order;
  end
  kept = 0;
  foreach (pick[r]) begin
    if (pick[r] == null)
      fail($sformatf("no resting order in live-bit row %0d with the store full", r));
    if (pick[r].instrument < first_instrument || pick[r].instrument >= first_instrument + 8)
      kept++;
  end
  $display("live rows: one order in each of the 64 rows, %0d of them left by earlier steps", kept);

  t.delete();
  foreach (pick[r])
    t.push_back(send_cancel_of(pick[r]));
  foreach (t[r])
    expect_code(t[r], ACK_CANCELLED, $sformatf("first cancel in live-bit row %0d", r));
  wait_quiet();
  t.delete();
  foreach (pick[r])
    t.push_back(send_cancel_of(pick[r]));
  foreach (t[r])
    expect_code(t[r], ACK_CANCEL_UNKNOWN, $sformatf("second cancel in live-bit row %0d", r));
  wait_quiet();
  check_reg(REG_LIVE, model.live_records(), "after the live-row cancels, live records");
  for (int i = 0; i < 8; i++)
    send_print(first_instrument + i, BASE_PRICE + 20);
  wait_quiet();
  check_reg(REG_LIVE, model.live_records(), "after the live-row walks, live records");
endtask
// Every record on eight instruments, one level each, then a walk of the first level while the fifth
// instrument's orders are cancelled at full rate: every cancel is served and no slot is lost. A lost
// slot fails the run at its end, so that the rest of the run still checks the store.
task automatic walk_versus_cancel(int first_instrument);
  int t[$];
  tob_order members[8][$];
  tob_order order;
  longint first;
  longint last;
  int lost;
  int total;
  longint prior;

  for (int i = 0; i < 8; i++)
    send_print(first_instrument + i, BASE_PRICE);
  wait_sent();
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(first_instrument + k % 8, 0, k % 2, k % 3 == 0, random_quantity(), rng.next(),
                           BASE_PRICE + 10));
  foreach (t[k]) begin
    wait_tag(t[k], order);
    if (order.ack_code != ACK_RESTING)
      fail($sformatf("entry %0d of the full store got code %0d", k, order.ack_code));
    members[k % 8].push_back(order);
  end
  total = t.size();
  if (members[4].size() < 64)
    fail($sformatf("only %0d records free for the walk versus cancel case", total));
  wait_quiet();
  expect_code(send_mit(first_instrument + 8, 0, BASE_PRICE + 10), ACK_NO_PRINT, "no print with every record in use");
  expect_code(send_mit(first_instrument, 0, BASE_PRICE + 10), ACK_STORE_FULL, "append with every record in use");

  prior = model.released_count;
  send_print(first_instrument, BASE_PRICE + 20);
  wait_sent();
  t.delete();
  foreach (members[4][k])
    t.push_back(send_cancel_of(members[4][k]));
  foreach (t[k])
    expect_code(t[k], ACK_CANCELLED, "cancel while a full level is walked");
  first = order_of(t[0]).accept_cycle;
  last = order_of(t[t.size() - 1]).accept_cycle;
  lost = int'((last - first) / 2) + 1 - t.size();
  $display("walk versus cancel: %0d cancels in cycles %0d to %0d, %0d slots lost", t.size(), first, last, lost);
  if (lost != 0)
    late_fault = $sformatf("walk versus cancel lost %0d slots over %0d cancels in cycles %0d to %0d", lost, t.size(),
                           first, last);
  wait_quiet();
  expect_count(prior, members[0].size(), "walk of the first level");
  for (int i = 1; i < 8; i++)
    send_print(first_instrument + i, BASE_PRICE + 20);
  wait_quiet();
  expect_count(prior, total - members[4].size(), "the other levels");
endtask

// Long levels appended to and cancelled from at full rate while a long walk holds the record macros,
// so that new records and pointer patches pile up in the store's queues.
task automatic deep_queues(int first, int pace);
  int t[$];
  tob_order members[8][$];
  tob_order order;
  longint prior;
  int instrument;
  int pick;

  for (int i = 0; i < 8; i++)
    send_print(first + i, BASE_PRICE);
  wait_sent();
  for (int k = 0; k < LEVELS * 20; k++)
    void'(send_entry(first, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10 * (1 + k % LEVELS)));
  t.delete();
  for (int k = 0; k < 7 * 24; k++)
    t.push_back(send_entry(first + 1 + k % 7, k % 7 == 3, k % 2, 1, random_quantity(), rng.next(),
                           k % 7 == 3 ? BASE_PRICE - 10 : BASE_PRICE + 10));
  foreach (t[k]) begin
    wait_tag(t[k], order);
    members[k % 7].push_back(order);
  end
  wait_quiet();
  prior = model.released_count;
  release_ready_pct = pace;
  send_print(first, BASE_PRICE + 10 * LEVELS + 5);
  wait_sent();
  for (int k = 0; k < 160; k++) begin
    instrument = k % 7;
    case (k % 4)
      0, 2: begin
        order = members[instrument][0];
        t.push_back(send_entry(first + 1 + instrument, order.direction, k % 2, 1, random_quantity(), rng.next(),
                               order.trigger));
      end
      1: begin
        // neighbour pair, so that one record gets two next patches while both wait
        if (members[instrument].size() > 4) begin
          pick = 1 + rng.below(members[instrument].size() - 3);
          void'(send_cancel_of(members[instrument][pick]));
          void'(send_cancel_of(members[instrument][pick + 1]));
          members[instrument].delete(pick + 1);
          members[instrument].delete(pick);
        end
      end
      default: begin
        if (members[instrument].size() > 2) begin
          pick = members[instrument].size() - 1;
          void'(send_cancel_of(members[instrument][pick]));
          members[instrument].delete(pick);
        end
      end
    endcase
  end
  wait_quiet();
  release_ready_pct = 100;
  for (int i = 1; i < 8; i++) begin
    send_print(first + i, BASE_PRICE + 20);
    send_print(first + i, BASE_PRICE - 20);
  end
  wait_quiet();
  if (model.live_records() != 0)
    fail($sformatf("deep queue run left %0d live records", model.live_records()));
endtask

// Only records of macro 0 are free, so a long level and everything entered while it is walked share
// that macro. New records and patches then wait in the store's queues until the walk ends.
task automatic hot_macro_walk();
  int t[$];
  int instrument;
  tob_level level;
  logic [31:0] price;

  for (int i = 0; i < 9; i++)
    send_print(96 + i, BASE_PRICE);
  wait_sent();
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(96 + k % 8, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "filling the store");
  for (int i = 0; i < 8; i++) begin
    level = model.instruments[96 + i].rising[0];
    foreach (level.orders[k])
      if (k > 0 && level.orders[k].index % STORE_MACROS == 0)
        void'(send_cancel_of(level.orders[k]));
  end
  wait_quiet();
  tick(300);

  for (int round = 0; round < 4; round++) begin
    price = BASE_PRICE + 10 * (round + 1);
    t.delete();
    for (int k = 0; k < 100; k++)
      t.push_back(send_entry(104, 0, k % 2, 1, random_quantity(), rng.next(), price));
    foreach (t[k])
      expect_code(t[k], ACK_RESTING, "long level in one macro");
    wait_quiet();
    send_print(104, price);
    wait_sent();
    // odd rounds append and then cancel the old tail, so that the unlink patches a new record that
    // still waits, even rounds append to eight levels in turn
    for (int k = 0; k < 32; k++) begin
      instrument = round % 2 ? 96 + (k / 2) % 8 : 96 + k % 8;
      level = model.instruments[instrument].rising[0];
      if ((round % 2 ? k % 2 == 1 : k % 3 == 2) && level.orders.size() > 3)
        void'(send_cancel_of(level.orders[level.orders.size() - 1 - (k / 16)]));
      else
        void'(send_entry(instrument, 0, k % 2, 1, random_quantity(), rng.next() | 32'h1000_0000, BASE_PRICE + 10));
    end
    wait_quiet();
  end
  for (int i = 0; i < 8; i++)
    send_print(96 + i, BASE_PRICE + 20);
  wait_quiet();
  if (model.live_records() != 0)
    fail($sformatf("hot macro run left %0d live records", model.live_records()));
endtask

// Prints that first differ from a level's trigger at each bit, once just beyond it and once just short
// of it, with the level moved up by up to three nearer levels, so that every merge term of each
// compare decides once. The reference model judges each crossing, and a final print clears the row.
// With deepest set, the level sits at one of the last four places of the row instead, behind LEVELS - 4
// to LEVELS - 1 nearer levels.
task automatic compare_bits(int instrument, bit deepest = 0);
  logic [31:0] patterns[2];
  logic [31:0] level;
  logic [31:0] print;
  logic [31:0] low_bits;
  longint prior;
  int nearer;
  patterns = '{32'hAAAA_AAAA, 32'h5555_5555};
  for (int direction = 0; direction < 2; direction++) begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      for (int beyond = 0; beyond < 2; beyond++) begin
        level = patterns[(bit_index + direction + 1 - beyond) % 2];
        low_bits = (32'h1 << bit_index) - 32'h1;
        nearer = deepest ? LEVELS - 4 + bit_index % 4 : bit_index % 4;
        if ((direction == 0) == (beyond == 1))
          print = (level | (32'h1 << bit_index)) & ~low_bits;
        else
          print = (level & ~(32'h1 << bit_index)) | low_bits;
        send_print(instrument, direction ? 32'hFFFF_FFFF : 32'h0);
        wait_sent();
        for (int k = 0; k < nearer; k++)
          void'(send_mit(instrument, direction, direction ? level + 1 + k : level - 1 - k));
        void'(send_mit(instrument, direction, level));
        wait_quiet(8);
        prior = model.released_count;
        send_print(instrument, print);
        wait_quiet(8, 400);
        if (beyond)
          expect_count(prior, nearer + 1, $sformatf("print %h against level %h", print, level));
        send_print(instrument, direction ? 32'h0 : 32'hFFFF_FFFF);
        wait_quiet(8, 400);
      end
    end
  end
endtask

// STORE QUEUES
typedef enum int {BURST_SPACED, BURST_TAIL, BURST_APPENDS, BURST_TAIL_RUN, BURST_RUNS} burst_t;

// Only the records of one macro are free, so every new record and every pointer patch of the round
// lands in that macro. Each burst of gateway events comes while a walk holds the macro, so that its
// patches fill the macro's queue from entry 0 in a known order. The records whose prev pointers were
// patched are cancelled afterwards, and a full store reuses every freed index before the levels are
// crossed, so that a pointer lost or written to the wrong record changes the releases.
task automatic patch_queue_round(int macro, int first);
  int t[$];
  int walk_instrument;
  int cancel_instrument;
  int fill_instrument;
  tob_order members[$];
  tob_order prev_patched[$];
  tob_order targets[$];
  tob_level level;
  burst_t kinds[5];
  int starts[5];

  kinds = '{BURST_SPACED, BURST_TAIL, BURST_APPENDS, BURST_TAIL_RUN, BURST_RUNS};
  starts = '{2, 16, 0, 32, 38};
  walk_instrument = first + 8;
  cancel_instrument = first + 9;
  fill_instrument = first + 10;
  for (int i = 0; i <= 10; i++)
    send_print(first + i, BASE_PRICE);
  wait_quiet();
  tick(100);

  // every record in use, then the chosen macro's followers cancelled
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(first + k % 8, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "filling the store");
  for (int i = 0; i < 8; i++) begin
    level = model.instruments[first + i].rising[0];
    foreach (level.orders[k])
      if (k > 0 && level.orders[k].index % STORE_MACROS == macro)
        void'(send_cancel_of(level.orders[k]));
  end
  wait_quiet();
  tick(300);

  // five short levels to walk and a long level to cancel from, all in the chosen macro
  t.delete();
  for (int k = 0; k < 120; k++)
    t.push_back(send_entry(walk_instrument, 0, k % 2, 1, random_quantity(), rng.next(),
                           BASE_PRICE + 10 * (1 + k % 5)));
  for (int k = 0; k < 72; k++)
    t.push_back(send_entry(cancel_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "level in one macro");
  wait_quiet();
  level = model.instruments[cancel_instrument].rising[0];
  foreach (level.orders[k]) begin
    members.push_back(level.orders[k]);
    if (level.orders[k].index % STORE_MACROS != macro)
      fail($sformatf("record %0d of the one-macro level is not in macro %0d", level.orders[k].index, macro));
  end

  foreach (kinds[burst])
    queue_burst(kinds[burst], starts[burst], walk_instrument, BASE_PRICE + 10 * burst + 15, cancel_instrument,
                prev_patched);

  // cancel the appended records and those whose prev pointer was patched, from the tail back, with
  // appends in between
  level = model.instruments[cancel_instrument].rising[0];
  foreach (level.orders[k])
    if (k > 0 && (level.orders[k].serial > members[members.size() - 1].serial ||
                  prev_patched.find_first_index(x) with (x == level.orders[k]).size() > 0))
      targets.push_front(level.orders[k]);
  foreach (targets[k]) begin
    void'(send_cancel_of(targets[k]));
    if (k % 4 == 1)
      void'(send_entry(cancel_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  end
  wait_quiet();
  tick(100);

  // reuse every free record, then cross all levels
  t.delete();
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(fill_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "reusing the freed records");
  for (int i = 0; i <= 10; i++)
    send_print(first + i, BASE_PRICE + 20);
  wait_quiet();
  if (model.live_records() != 0)
    fail($sformatf("patch queue round in macro %0d left %0d live records", macro, model.live_records()));
endtask

// One burst while a walk holds the macro, with the queue empty at its start. Spaced cancels patch two
// records each, prev pointers into the lower entry and next pointers into the higher one. Tail
// cancels first, each of which patches one next pointer, move them up by one entry each. Every spaced
// cancel is followed by a cancel with a wrong client id of the record before it, which must change
// nothing while the new prev pointer of the record after it waits. Four appends fill the record
// buffer, and runs of neighbours hit queued entries. The records after the spaced cancels of the
// burst with the tail run are left in place, because cancelling them would write the next pointers
// before them again.
task automatic queue_burst(burst_t kind, int start, int walk_instrument, logic [31:0] walk_price,
                           int cancel_instrument, ref tob_order prev_patched[$]);
  tob_order chain[$];
  tob_order order;
  int position;
  int tail_cancels;

  chain = model.instruments[cancel_instrument].rising[0].orders;
  send_print(walk_instrument, walk_price);
  wait_sent();
  case (kind)
    BURST_APPENDS: begin
      for (int k = 0; k < 4; k++)
        void'(send_entry(cancel_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
    end
    BURST_RUNS: begin
      position = start + rng.below(2);
      for (int k = 0; k < 3; k++) begin
        void'(send_cancel_of(chain[position + k]));
        prev_patched.push_back(chain[position + k + 1]);
      end
      position = position + 8;
      for (int k = 2; k >= 0; k--) begin
        void'(send_cancel_of(chain[position + k]));
        prev_patched.push_back(chain[position + 3]);
      end
      order = chain[position - 1];
      void'(send_cancel(order.index, order.client_id ^ 32'h1, order.instrument, order.direction, order.trigger));
    end
    default: begin
      tail_cancels = kind == BURST_TAIL_RUN ? 7 : kind == BURST_TAIL ? 1 : 0;
      for (int k = 0; k < tail_cancels; k++)
        void'(send_cancel_of(chain[chain.size() - 1 - k]));
      position = start + rng.below(2);
      for (int k = 0; k < (kind == BURST_TAIL_RUN ? 3 : 6) && position + 2 < chain.size() - 8; k++) begin
        void'(send_cancel_of(chain[position]));
        if (kind != BURST_TAIL_RUN)
          prev_patched.push_back(chain[position + 1]);
        order = chain[position - 1];
        void'(send_cancel(order.index, order.client_id ^ 32'h1, order.instrument, order.direction, order.trigger));
        position += 3;
      end
    end
  endcase
  wait_quiet();
endtask

// DEEPEST WORK ITEM
// Every level of a ladder holds orders and one print crosses them all. The walk goes from level to level
// without a gap, one release a cycle, and the emptied ladder takes every level again.
task automatic deepest_walk(int instrument);
  int t[$];
  int sign;
  longint prior;
  logic [31:0] base;
  logic [31:0] trigger;

  open_instrument(instrument);
  for (int direction = 0; direction < 2; direction++) begin
    sign = direction ? -1 : 1;
    base = model.instruments[instrument].last;
    t.delete();
    for (int i = 0; i < LEVELS; i++) begin
      trigger = base + sign * 10 * (i + 1);
      for (int k = 0; k < 1 + i % 3; k++)
        t.push_back(send_entry(instrument, direction, k % 2, (i + k) % 2, random_quantity(), trigger, trigger));
    end
    foreach (t[i])
      expect_code(t[i], ACK_RESTING, "filling every level");
    expect_code(send_mit(instrument, direction, base + sign * (10 * LEVELS + 5)), ACK_LADDER_FULL,
                "new price beyond the deepest level");
    expect_code(send_mit(instrument, direction, base + sign * 15), ACK_LADDER_FULL, "new price inside a full ladder");
    wait_quiet();

    prior = model.released_count;
    burst_measure = 1;
    burst_count = 0;
    latency_armed = 1;
    latency_max = 0;
    send_print(instrument, base + sign * (10 * LEVELS + 10));
    wait_quiet();
    burst_measure = 0;
    expect_count(prior, t.size(), "print crossing every level");
    $display("deepest walk: %0d levels, %0d orders in %0d cycles, first release %0d cycles after the print", LEVELS,
             burst_count, burst_last - burst_first + 1, latency_max);
    if (burst_last - burst_first + 1 != burst_count)
      fail($sformatf("walk of %0d levels: %0d releases took %0d cycles, one a cycle expected", LEVELS, burst_count,
                     burst_last - burst_first + 1));
    if (latency_max > 10)
      fail($sformatf("walk of %0d levels: first release %0d cycles after the print", LEVELS, latency_max));

    // the emptied ladder
    base = model.instruments[instrument].last;
    t.delete();
    for (int i = LEVELS; i >= 1; i--)
      t.push_back(send_mit(instrument, direction, base + sign * 10 * i));
    foreach (t[i])
      expect_code(t[i], ACK_RESTING, "every level again after the deepest walk");
    expect_code(send_mit(instrument, direction, base + sign * 5), ACK_LADDER_FULL, "full again");
    prior = model.released_count;
    send_print(instrument, base + sign * (10 * LEVELS + 10));
    wait_quiet();
    expect_count(prior, LEVELS, "second crossing of every level");
  end
endtask

// DEEPEST PARKED WORK ITEM
// A print crosses every level of a full ladder while the instrument is halted, so one work item of LEVELS
// levels is parked, with a dead head inside it and a touched entry parked behind it. The ladder takes every
// level again while halted. The resume replays the parked orders in trigger and time order against the bands
// of the resume, ahead of the crossing of the new levels.
task automatic deep_park(int instrument);
  int t[$];
  int added[$];
  int touched;
  longint prior;
  logic [31:0] trigger;
  logic [31:0] top;
  tob_order order;
  tob_order o[$];

  open_instrument(instrument);
  for (int i = 0; i < LEVELS; i++) begin
    trigger = BASE_PRICE + 10 * (i + 1);
    t.push_back(send_mit(instrument, 0, trigger));
    t.push_back(send_entry(instrument, 0, 0, 1, 20 + i, i % 4 == 3 ? trigger + 1000 : trigger, trigger));
  end
  foreach (t[i]) begin
    wait_tag(t[i], order);
    if (order.ack_code != ACK_RESTING)
      fail($sformatf("entry %0d of the deepest parked item got code %0d", i, order.ack_code));
    o.push_back(order);
  end
  expect_code(send_cancel_of(o[LEVELS]), ACK_CANCELLED, "cancel of a head inside the deepest item");
  wait_quiet();

  prior = model.released_count;
  top = BASE_PRICE + 10 * LEVELS + 10;
  send_state(MD_STATE_HALT, instrument);
  wait_sent();
  send_print(instrument, top);
  wait_sent();
  touched = send_mit(instrument, 0, BASE_PRICE + 20);
  expect_code(touched, ACK_TRIGGERED, "touched entry behind the deepest parked item");
  expect_code(send_cancel_of(o[1]), ACK_CANCEL_UNKNOWN, "cancel of an order of the deepest parked item");
  expect_code(send_cancel_of(o[2 * LEVELS - 1]), ACK_CANCEL_UNKNOWN, "cancel of the last parked order");
  for (int i = 1; i <= LEVELS; i++)
    added.push_back(send_mit(instrument, 0, top + 10 * i));
  foreach (added[i])
    expect_code(added[i], ACK_RESTING, "every level again while halted");
  expect_code(send_mit(instrument, 0, top + 5), ACK_LADDER_FULL, "full again while halted");
  wait_quiet();
  expect_count(prior, 0, "halted instrument with the deepest item parked");
  check_pending(instrument, "deepest item parked");

  send_state(MD_STATE_BAND, instrument, 0, top + 100);
  send_state(MD_STATE_RESUME, instrument);
  send_print(instrument, top + 10 * LEVELS + 10);
  wait_quiet();
  expect_count(prior, 2 * LEVELS - 1 - LEVELS / 4 + 1 + LEVELS, "replay of the deepest item and the new levels");
  foreach (o[i])
    if (i != LEVELS && o[i].rejected != (i % 2 == 1 && (i / 2) % 4 == 3))
      fail($sformatf("replay of the deepest item: %s %s rejected", model.describe(o[i]),
                     o[i].rejected ? "was" : "not"));
  expect_released(touched, 1, "touched entry behind the deepest item");
  check_pending(instrument, "after the replay of the deepest item");
  check_counters("after the replay of the deepest item");
endtask

// WRITE QUEUE AT ITS DEPTH
// Only one macro has free records. A walk of one long level holds its port while every third order of
// another level is cancelled, two pointer patches each and twice as many patches as the queue holds. The
// ingress reserves room for the events in flight, so it takes exactly LEVELS / 2 of these cancels back to back,
// which fill the queue to its depth of LEVELS, and then holds the gateway back. The orders behind the cancelled ones are cancelled afterwards, which reads their
// patched prev pointers, and every freed record is reused before all levels are crossed, so that a lost or
// misplaced patch changes the releases.
task automatic patch_queue_depth(int macro, int first);
  int t[$];
  int walk_instrument;
  int cancel_instrument;
  int fill_instrument;
  int run;
  int held;
  int kept;
  tob_order chain[$];
  tob_order behind[$];
  tob_level level;

  walk_instrument = first + 8;
  cancel_instrument = first + 9;
  fill_instrument = first + 10;
  for (int i = 0; i <= 10; i++)
    send_print(first + i, BASE_PRICE);
  wait_quiet();
  tick(100);
  kept = model.live_records();

  // every record in use, then the chosen macro's followers cancelled
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(first + k % 8, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "filling the store");
  for (int i = 0; i < 8; i++) begin
    level = model.instruments[first + i].rising[0];
    foreach (level.orders[k])
      if (k > 0 && level.orders[k].index % STORE_MACROS == macro)
        void'(send_cancel_of(level.orders[k]));
  end
  wait_quiet();
  tick(300);

  t.delete();
  for (int k = 0; k < 4 * LEVELS + 48; k++)
    t.push_back(send_entry(walk_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  for (int k = 0; k < 3 * LEVELS + 8; k++)
    t.push_back(send_entry(cancel_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "level in one macro");
  wait_quiet();
  chain = model.instruments[cancel_instrument].rising[0].orders;
  foreach (chain[k])
    if (chain[k].index % STORE_MACROS != macro)
      fail($sformatf("record %0d of the one-macro level is not in macro %0d", chain[k].index, macro));

  send_print(walk_instrument, BASE_PRICE + 20);
  wait_sent();
  t.delete();
  for (int k = 0; k < LEVELS; k++) begin
    t.push_back(send_cancel_of(chain[2 + 3 * k]));
    behind.push_front(chain[3 + 3 * k]);
  end
  foreach (t[k])
    expect_code(t[k], ACK_CANCELLED, "cancel while the walk holds the macro");
  run = 1;
  held = 0;
  for (int k = 1; k < t.size(); k++) begin
    if (order_of(t[k]).accept_cycle - order_of(t[k - 1]).accept_cycle != 2)
      held++;
    else if (held == 0)
      run++;
  end
  $display("write queue of macro %0d: %0d cancels back to back, then %0d held back, %0d in all", macro, run, held,
           t.size());
  if (run != LEVELS / 2 || held == 0)
    fail($sformatf("write queue of macro %0d took %0d cancels before the gateway was held, a depth of %0d takes %0d",
                   macro, run, LEVELS, LEVELS / 2));
  wait_quiet();

  foreach (behind[k])
    expect_code(send_cancel_of(behind[k]), ACK_CANCELLED, "cancel of an order whose prev pointer was patched");
  wait_quiet();
  tick(100);
  t.delete();
  for (int k = 0; k < RECORDS - model.held_firm; k++)
    t.push_back(send_entry(fill_instrument, 0, k % 2, 1, random_quantity(), rng.next(), BASE_PRICE + 10));
  foreach (t[k])
    expect_code(t[k], ACK_RESTING, "reusing the freed records");
  for (int i = 0; i <= 10; i++)
    send_print(first + i, BASE_PRICE + 20);
  wait_quiet();
  if (model.live_records() != kept)
    fail($sformatf("write queue round in macro %0d left %0d live records, %0d before it", macro, model.live_records(),
                   kept));
endtask
