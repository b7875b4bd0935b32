Snipefly-TOB specification
==========================

Snipefly-TOB holds the conditional orders of one slice of 128 instruments and releases them when trade
prints touch their trigger prices. Market-if-touched (MIT) and limit-if-touched (LIT) orders wait on two sorted
ladders per instrument, a rising one and a falling one. Each ladder holds 12 trigger-price levels, with time
priority inside a level. A released order passes a gate that parks it while its instrument is halted, rejects a
limit price outside the instrument's band, turns MIT into a market order and LIT into a limit order, and stamps
a sequence number.

The block is one flat level in ASAP7 with 11 SRAM macros. It is planned at about 53,500 cells, the count of the
first synthesis at 12 levels (run record *Trial synthesis and the choice of LEVELS* gives 53,488). The frozen RTL, which adds a patch queue per record
macro, synthesizes to 60,897 cells (RTL freeze). The first stepping is closed at 770 MHz, the second is
raised to 800 MHz by timing ECO, and a third grade is raised from the second to 850 MHz the same way. Ports, fields, codes and registers are given in the interface document, and
chip-level assumptions in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Top
     - ``snipefly_tob``
     - ports, reset synchronizers, wiring between units, scan ports
   * - Ingress
     - ``tob_ingress``
     - slot arbiter over the three input ports, decode and entry checks, last-print table, cancel record copy
       and checks, ack queue with the merge of band rejects, handling of results in C5
   * - Ladder engine
     - ``tob_ladder``
     - ladder macros and their init sweep, row bypass into the read-row register, compare and shift,
       write-back register, choice of the new record index
   * - Order store
     - ``tob_order_store``
     - record macros, allocation bitmaps and free-index queues, live bits, whole-record buffer, a patch queue
       per macro, walk and cancel reads, room reported to the ingress
   * - Release sequencer
     - ``tob_release``
     - work queue, walk of crossed levels, park and replay, markers
   * - Gate
     - ``tob_gate``
     - halted flags, band check, MIT/LIT conversion, sequence number, output register
   * - State port
     - ``tob_state_port``
     - state macro and its init sweep, arbiter between the sequencer and the register port
   * - Register port
     - ``tob_regport``
     - handshake on ``cfg_clk``, crossing into ``clk``, register decode
   * - Wrappers
     - ``tob_sram_256x128``, ``tob_sram_256x64``, ``tob_clock_gate``, ``tob_sync``
     - the only modules that name kit cells or macros

Sizes, field positions and codes live in the package ``tob_pkg``. The sizing parameter is ``LEVELS``, the
number of levels per ladder (even, 12 to 18), with ``LEVELS/2`` ladder macros. Trial synthesis at 12, 14, 16 and
18 levels (run record *Trial synthesis and the choice of LEVELS*) set it to 12, and figures below are for 12.
The 16-level derivative (16-level derivative) is the same RTL at 16, and the define ``TOB_LEVELS`` sets it.

Memories
--------

All macros are single-port. Each does one access a cycle, has no write mask, and gives read data in the cycle
after the access (undefined in any other cycle).

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Memory
     - Macros
     - Address
     - Word
   * - Ladder rows
     - 6 x 256x128
     - {instrument, direction}
     - two levels
   * - Order records
     - 4 x 256x128
     - macro = index[1:0], address = index[9:2]
     - one record
   * - Instrument state
     - 1 x 256x64
     - {instrument, word}
     - word 0 or word 1

The kit's simulation models OR each write into the stored word and return X after an idle cycle. We simulate
with our own behavioural models (``models/``), in which a write overwrites the word and read data is valid for
one cycle only. The sign-off configuration names them. The kit has only a typical timing view of the macros
(218 ps clock to output), which sign-off derates by 10% to 240 ps. Every timing and power figure below that
depends on the macros is an estimate for that reason.

Each wrapper clocks its macro through a clock gate whose enable is the macro's chip enable, so the macro sees
a clock edge only in a cycle with an access (Power). Read data then holds through idle cycles.

Ladder row
~~~~~~~~~~

A row holds ``LEVELS`` levels of 64 bits. Level *i* lies in macro *i*/2, in bits [63:0] for an even *i* and
[127:64] for an odd one, and in bits [64\ *i*\ +63:64\ *i*] of the 768-bit read-row and write-back registers.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 63:32
     - trigger price
     - unsigned ticks
   * - 31:22
     - head
     - index of the level's first record
   * - 21:12
     - tail
     - index of the level's last record
   * - 11:0
     - count
     - live orders in the level, 0 marks an unused level

Level 0 is the one nearest the last print. Triggers ascend on the rising ladder and descend on the falling one,
and used levels are packed from level 0. The init sweep after a core reset writes every row empty.

Order record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 127:96
     - client order id
     -
   * - 95:72
     - quantity
     - 1 to 2\ :sup:`24`\ -1
   * - 71:40
     - limit price
     - used for LIT only
   * - 39:30
     - next
     - next record of the chain, not meaningful in a level's tail
   * - 29:20
     - prev
     - previous record of the chain, not meaningful in a level's head
   * - 19:10
     - level head
     - head of the level that the order joined, fixed while that level is in the ladder
   * - 9:3
     - instrument
     -
   * - 2
     - side
     - 0 buy, 1 sell
   * - 1
     - kind
     - 0 MIT, 1 LIT
   * - 0
     - direction
     - 0 rising ladder, 1 falling ladder

Records need no sweep. The allocated bitmap and the live bits are flip-flops with reset, and a record is
written in full before any pointer reaches it.

Instrument state
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 15 25 48

   * - Word
     - Bits
     - Field
     - After the init sweep
   * - 0
     - 63:32
     - lower band
     - 0
   * - 0
     - 31:0
     - upper band
     - 0xFFFFFFFF
   * - 1
     - 63:22
     - zero
     - 0
   * - 1
     - 21
     - halted (copy of the gate's flag)
     - 0
   * - 1
     - 20
     - pending valid
     - 0
   * - 1
     - 19:10
     - pending head
     - 0
   * - 1
     - 9:0
     - pending tail
     - 0

Flip-flop tables
~~~~~~~~~~~~~~~~

- Last print, 128 x 33 in the ingress: price and valid bit per instrument.
- Allocated bitmap and live bits, 1,024 each, in the order store.
- Halted flags, 128, in the gate. Word 1 holds a copy for register reads.

The statement of work lists the last print among the contents of the state macro. We moved it out of word 1
into the flip-flop table. Every print reads and writes the last print and every entry reads it, so on the
macro's single port these accesses took both cycles of each event slot. A crossing print also needs word 0 for
the band check, and a stream of such prints fell to one event every three to five cycles. In flip-flops the
ingress never uses the state port and keeps its rate of one event per slot. The table costs about 2,000 um2
with its read multiplexer, which the cell area below includes.

Event pipeline
--------------

Events are entries and cancels from the gateway, prints, and market-state messages (halt, resume, band update).
The ingress takes at most one event per two-cycle slot, round-robin over ``gw_order``, ``md_print`` and
``md_state``, and only in the first cycle of a slot. The slot grid is fixed, so every row read falls on an even
cycle and every row write on an odd one.

Cycle C0 is the cycle in which the port transfer takes place (valid and ready both high). The event is
registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 8 32 32 28

   * - Cycle
     - Ingress
     - Ladder engine
     - Order store
   * - C0
     - transfer, decode, op and quantity checks
     -
     - a cancel requests its record read
   * - C1
     - last-print read and compare
     -
     - cancel record read, ahead of the walk
   * - C2
     - last print written (prints)
     - ``ev_*`` valid, row read from all ``LEVELS/2`` macros, bypass select registered
     - cancel record data, merged with the queued changes of the record
   * - C3
     - cancel copy patched with the previous event's operations, cancel checks registered
     - macro data, or the write-back register on a bypass, into the read-row register
     -
   * - C4
     -
     - compare and shift from the read-row register, ``cand_*`` and ``cancel_*`` valid
     - live bit of a cancelled record cleared at the end of the cycle
   * - C5
     - acks, order-store operations and work-queue push from ``res_*``
     - write-back register valid, row written if changed, ``res_*`` valid
     - new record into the record buffer, patches into their macros' queues, ``res_new_idx`` popped at the end
       of the cycle

Compare and shift runs in one cycle from the read-row register to the write-back register. Event k+1 reads its
row in C2, which is event k's C4, so before event k writes in C5. When the two events use the same row, event
k+1 loads event k's write-back register into its read-row register at the end of its C3, which is event k's C5,
instead of the macro data. The select is registered at the end of C2, one copy per level, so the bypass
multiplexer sits in front of the read-row register and the compare starts straight from flip-flops. This is the
only bypass. Every event that reads a row loads the write-back register, so the bypass holds whether or not the
row changed, and the row is written in C5 only when it changed. Event k+2 reads in event k's C6, after the
write. A row read and a row write never meet on one macro.

Events that need no row (touched entries, markers, prints that cross nothing, rejected entries) still pass
through C2 to C5, so that results and markers leave in acceptance order. No stage ever stalls. The ingress takes
an event only when the work queue has room for it. A gateway event also needs room in the ack queue and in the
order store for itself and for every gateway event already in flight (Order store).

Ladder operations
~~~~~~~~~~~~~~~~~

- Entry. The engine looks for a used level whose price equals the trigger. If found, the order is appended
  (tail = new index, count + 1). Otherwise a new level {trigger, new, new, 1} is inserted at its sorted place,
  and the levels at and above that place move up one. With no free record the entry is rejected as store full,
  and with no match and all levels used as ladder full. A rejected entry leaves the row as it was.
- Touched entry. The row is not changed, and only a record is allocated.
- Cancel. It needs ``cancel_ok`` from the ingress and a level with price equal to the trigger and head equal to
  the record's level head. The count then drops by one. A level whose count reaches 0 is deleted and the levels
  above move down. Otherwise, if the cancelled record is the level's tail and not its head, the tail moves back
  to ``cancel_prev``. A cancelled head stays in the chain as a dead record, because the head identifies the
  level.
- Print. The crossed levels form a prefix of *k* levels. The row shifts down by *k* and the top *k* levels are
  cleared. The heads and tails of the crossed levels go out in trigger order.

The shift amount follows from the thermometer of the ``LEVELS`` compares, through a logarithmic shifter with
duplicated select drivers. Insert and delete shift by one place at the found level.

Allocation
~~~~~~~~~~

The allocation bitmap and, per record macro, a two-entry queue of free indices are flip-flops. A search over
the macro's 256 bitmap bits, in 16 groups of 16, refills its queue, and an index in a queue is already marked
allocated. The head of each queue is shown to the engine as a candidate (``cand_idx``, ``cand_valid``).

- An append takes the candidate of macro (old tail[1:0] + 1) mod 4, or else the next one available in
  rotation. A level's records then lie in successive macros, so a walk visits each macro once in four cycles.
- A new level or a touched entry takes the candidate of the macro that a rotating pointer names, or else the
  next one available after it. The pointer is 0 after reset and then names the macro after the one taken,
  so the heads of new levels spread over the four macros.
- The candidate of each level slot is worked out from its own tail in parallel with the compares, to keep the
  index off the compare-to-shift path.

Freeing clears the bitmap bit. Each bitmap has two clear ports, and a third free in the same cycle waits one
cycle in a held slot. The search finds a freed index within 64 cycles, so an entry is refused as store full only
when no record has been free for that long.

Order store
~~~~~~~~~~~

The store changes a record in two ways, by a full write of a new record or by a patch of its next or prev
pointer. A patch is a read-modify-write, in which the macro word is read and written back with the pointer
replaced in the cycle the read data returns.

- New records wait in a 5-entry whole-record buffer shared by the four macros, which drains to them in rotation.
- Patches wait in a 12-entry patch queue per macro. Each queue has its own read-modify-write in flight, so up to
  four patches are under way at once.
- Each record has at most one queued entry. A patch of a record in the record buffer is applied there, a second
  patch of a record joins its entry in the patch queue, and a new record drops the patches queued for its index.
- A walk or cancel read returns the macro word merged with the record's queued change. A whole record in the
  buffer replaces the word, and otherwise only the patch queue of the macro read can supply pointers, an entry
  whose read-modify-write is under way included.

Each macro serves, in this order: the cancel record read, the walk read, a patch write-back, a whole record, a
patch read. When a read takes the port in the cycle a patch's data returns, the patch stays queued and is read
again later.

- Accepted entry: full write of the new record (next 0, prev = old tail, level head from the engine), and for
  an append the patch old tail.next = new. The live bit is set in C5.
- Cancel of a record that is not its level's head: prev.next = record.next, and unless it was the tail,
  next.prev = record.prev. The record is freed.
- Cancel that deletes a level: the record is freed, and so is the dead head if it is another record.
- Park: the sequencer's next-pointer links (Release and gate).

A cancel reads its record in C1, ahead of the walk, and gets the data in C2, merged as above. In C3 the copy is
patched with the operations that the previous event's results create in that same cycle, and the checks (live
bit with the previous event's clear included, client id, instrument and direction) are registered for C4.

Each macro reports its room to the ingress, which is the smallest of the free entries of its patch queue, twice
the free entries of the record buffer (an event brings at most one new record, so this share is at most 10) and
``LEVELS``. In the second cycle of a slot the ingress offers the gateway a slot only when every macro has room
for the operations entering in that cycle, two for each gateway event in flight that has not reached C5, and two
for the new event, at most 8 in all. A sequencer link enters in the first cycle of a slot, when no results are
out, and only if it leaves that room. A link that is waiting reserves two more entries in the gateway's check,
so the gateway is held back only when the event and the link would not both fit. With five entries, a record
that waits a cycle for its macro still leaves the record buffer a share of 8, so it does not hold back the
gateway unless a link is waiting.

Release and gate
----------------

In C5 the ingress pushes a work-queue entry for each crossing print, touched entry and market-state message. A
crossing print gives a work item with its crossed levels (up to ``LEVELS``) in trigger order, a touched entry a
work item of one level and one record, and a halt, resume or band update a marker.

- Walk. The sequencer reads one record a cycle. The next index is the record's next pointer, or the next
  level's head when the record is its level's tail. A record whose live bit is clear is skipped. A live record
  goes to the gate, and its live bit is cleared.
- Freeing. Every walked record is freed except level heads. The current level head (from the record's
  level-head field) is held and freed when the walk reaches a record of another level head or ends. A head
  therefore stays allocated while any order of its level is unreleased, and no new level can take its index.
- Bands. Word 0 is read when a work item starts, beside its first record read. A replay reads it when it
  starts, so parked LIT orders are checked against the bands in force at the resume.
- Park. When the instrument is halted at the start of a work item, its levels are not walked. Each level's tail
  is linked to the next level's head, the existing pending tail is linked to the first head, and word 1 gets
  the new pending head and tail (read-modify-write). The links are next-pointer patches that enter the order
  store's patch queues as described under Order store.
- Markers are applied in queue order once the gate has drained. A halt sets the gate's flag and word 1. A band
  update writes word 0. A resume reads words 1 and 0, clears the flag, walks the pending list from head to tail
  as one level ahead of any later work item, and writes word 1 as zero.
- Gate. A LIT buy with limit above the upper band, or a LIT sell with limit below the lower band, is rejected
  with a band-reject ack and gets no sequence number. Every other order is released, MIT as a market order
  with limit 0 and LIT as a limit order, with the next sequence number. Two gate stages and an output register
  with skid let the walk stop cleanly when ``mc_release_ready`` is low.

The work queue holds seven entries, the active one and a ring of six. The ingress reads its stop flag in the
second cycle of a slot, when the three events accepted before it may not have pushed yet, so the flag is high
while fewer than four entries are free, and the three events in flight and the new one fit whatever they push.
The flag first rose while four entries were still free, one entry short of this rule. A resume waiting for the
gate to drain behind a walk of four records, with items pushed in the next slots, then held the ingress with
three entries queued, and the sustained workload lost two slots with all outputs ready (probe at seed 13, and
seed 37). We now raise the flag one entry later. A step of the spacing test (``+test=work_queue`` runs it
alone) offers a band update in every slot behind walks of 1 to 16 records: up to five records the ingress takes
every slot, and at 16 the queue fills to its last entry. The ring asserts on a push while it is full, which
would overwrite its oldest item. With the flag one entry later still (``QUEUE_ROOM`` at 3, in a scratch copy)
the assertion fails in that step.

The state port serves the sequencer before the register port. A read-modify-write holds the port for two
consecutive cycles.

Ordering rules
--------------

- Accepted events form one order over all three input ports, and each event sees the full effect of every
  event accepted before it, whatever the spacing.
- A print with no valid last print sets it and crosses nothing. A print *p* above the last print *L* crosses
  the rising ladder up to *p*, a print below *L* crosses the falling ladder down to *p*, and *p* = *L* crosses
  nothing. Every print then sets *L* = *p*. Rising triggers therefore stay above *L* and falling triggers below
  it.
- Entry checks go in this order: bad op, bad quantity, no last print, store full, and, for an entry that is not
  touched, ladder full. A rejected entry takes no record.
- An entry on the rising ladder with trigger at or below *L*, or on the falling ladder at or above *L*, is
  touched. It is acked as triggered and released at once as a one-order work item (parked if its instrument
  is halted). It never enters a ladder.
- An entry whose price matches a used level is appended even when the ladder is full.
- An entry is refused as store full when no record is free, with the freeing window given under Allocation.
- A cancel takes effect when the record is live, its client id, instrument and direction match, and its ladder
  holds a level at the cancel's trigger price whose head is the record's level head. Any other cancel is acked
  as unknown or too late.
- A cancel is too late once any print accepted before it has crossed the order's level, even when the order has
  not yet left the block. Parked orders are in that case and cannot be cancelled.
- A cancel accepted in the slot right after the entry that allocated its index sees the order. Its C3 check
  falls in the entry's C5, before the live bit and the record are written, so the check takes both from the
  entry's results as it takes every earlier event's operations. A client learns the index only from the entry's
  ack, so only a stale or guessed index meets this case.
- Markers take effect in acceptance order. Work items of events accepted before a halt are walked, and later
  ones for that instrument are parked. A band update applies to work items accepted after it.
- A resume replays the pending list in trigger order, with time priority inside each level, ahead of any work
  item accepted after it. The gate checks the replayed orders against the bands at the time of the resume.
- Releases leave in work-queue order, and within a work item in trigger order and then time priority.

Throughput and latency
----------------------

Events. The ingress takes one event per two-cycle slot, so the rate is at most 500 events per 1,000 cycles.
The goal is 500, so a sustained run may lose no slot. Per slot the four record macros give eight accesses. The
worst event, a cancel, uses five (record read and two patches of two cycles each) and a walk at one release a
cycle uses two more. A level's records lie in successive macros, so these accesses spread over the four macros
and the queues drain between events. With all outputs ready, no queue reaches its stop level, except the work
queue when its entries come faster than the sequencer ends them, for instance a marker in every slot behind a
walk of six or more records (Release and gate). When every free record lies in one macro, an append whose old
tail lies there needs three accesses of it and a cancel whose neighbours lie there five, so a stream of such
appends keeps about two slots in three, and of such cancels about two in five.

Releases. The walk issues one record read every cycle. The next address comes from the merged read data in the
same cycle, the next level's head and the next work item's first head are ready in advance, and frees touch no
macro. With no dead head, no cancel and no marker in a burst, and ``mc_release_ready`` high, one order leaves per
cycle.

Latency from print to first release, counted from C0 to the first cycle with ``mc_release_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - C1
     - last-print compare
   * - C2
     - row read
   * - C3
     - read-row register
   * - C4
     - compare and shift
   * - C5
     - write-back register, work item pushed
   * - C6
     - first record read and word 0 read
   * - C7
     - record data, gate stage 1 (band check)
   * - C8
     - gate stage 2 (conversion)
   * - C9
     - output register, ``mc_release_valid``, sequence number shown from the counter and stamped at the
       transfer

The plan is 9 cycles against the limit of 10. A dead head in the first level costs one more cycle, which
still meets 10. The first walk read falls on an even cycle and cancel record reads on odd ones, so a cancel
never delays it.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs. Each passes through a ``tob_sync`` into its own domain and
is used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The clocks must run
during reset.

- Reset of ``clk``'s domain alone clears the whole core: last prints (all invalid), allocated bitmap and live
  bits, halted flags, all queues, the sequence number and counters, the scratch register, and the ``clk`` side of
  the register port. The init sweep then writes all ladder rows empty and all state words to their reset values
  in 256 cycles. Events, acks and releases in flight are lost. The ``cfg_clk`` side of the register port keeps
  its state, and an access whose request is still high when the core leaves reset is served after it
  (Registers).
- Reset of ``cfg_clk``'s domain alone clears only the ``cfg_clk`` side of the register port. The core keeps
  trading and no register changes. An access that the core is serving finishes there.
- The gateway and market-data readies are low from the first cycle of the synchronized core reset until the
  init sweep ends. The register port ignores requests while its own domain is in reset. Exact port behaviour is
  in the interface document.

Each reset must be held for at least 4 cycles of its own domain's clock. The synchronizer needs two edges to pass
the assertion and can lose one cycle of a short pulse to alignment. The domain then needs its reset on two
edges, one to clear every register with a reset and one for the data registers without reset that are loaded
under a valid bit. Four cycles at the pin give at least three cycles of synchronized reset. Neither reset has
to clear the other domain's side of the register handshake, because each side recovers from a reset of the
other (interface document, Resets at the ports), so the length depends only on the domain's own clock.

Registers
---------

All registers except the handshake itself live in ``clk``'s domain. The register port samples the address and
data in ``clk``'s domain and returns the read data to ``cfg_clk``'s domain. The map holds an identifier, status,
four counters, a scratch register and a read-only window onto the state words (full table in the interface
document). State-word reads go through the state port in cycles that the sequencer leaves free. The window is
read-only, so the gate's halted flags and word 1 cannot disagree.

The request reaches ``clk`` through the ``cfg_clk`` request flop and a two-flop synchronizer, the core decodes
it in the next cycle and raises its acknowledge in the one after, and the acknowledge returns through two
``cfg_clk`` flops to ``reg_ack``. From the ``cfg_clk`` edge that registers the request to the core's acknowledge
takes at most 4 ``clk`` cycles (5.2 ns at 1.298 ns), less than one ``cfg_clk`` period, so ``reg_ack`` rises at
the fourth ``cfg_clk`` edge after the one that raises ``reg_req``. A state word adds the state port's read and
its registered acknowledge, 7 cycles (9.1 ns) in all, which still fits in one ``cfg_clk`` period when the
sequencer leaves the port free, and one more ``clk`` cycle for each cycle in which the sequencer holds it.

After a core reset the core starts an access at once. A write takes effect in its decode cycle, also when its
request falls just after, because the ``cfg_clk`` side holds the operands until the next transfer starts. Read
data and the acknowledge wait for 31 cycles after the reset (40 ns at 770 MHz, 36 ns at 850 MHz), so the
acknowledge rises 32 cycles after it at the earliest. A reset can cut an acknowledge that the ``cfg_clk`` side
has already seen, and that side captures ``core_rdata`` up to three ``cfg_clk`` periods later, so the data must
not change within 30 ns. A wait ends if its request falls, so that no answer goes to a later request.

Clocks and timing
-----------------

``clk`` runs at 1.298 ns (770 MHz) for the first stepping, 1.25 ns (800 MHz) after ECO and 1.176 ns (850 MHz) in the
third grade (Speed grades). ``cfg_clk`` runs at
10 ns, asynchronous to ``clk``. Modes are ``func`` and ``shift``, and in ``shift`` both clocks run at 10 ns.
Setup uncertainty is 39 ps, 3% of the 770 MHz period, at both clocks and in every grade (3.3% at 850 MHz), and
hold uncertainty is 8 ps. Port
delays are counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Budget (ps)
     - 770 MHz
     - 800 MHz
     - 850 MHz
     - change from 800
   * - register to register (period less uncertainty)
     - 1,259
     - 1,211
     - 1,137
     - -74
   * - gateway (60% of the period less uncertainty)
     - 740
     - 711
     - 667
     - -44
   * - market data (55%, as above)
     - 675
     - 649
     - 608
     - -41
   * - matching core (50%, as above)
     - 610
     - 586
     - 549
     - -37

Fanout is limited to 40 loads in both modes. The tree builder clusters at most 40 registers under a gate and 32
under a leaf of the main tree, which keeps a leaf within 50 to 60 um and its slew near 33 ps at the registers. A
data net with more loads spreads beyond such a cluster, so placement's repair splits it at the same 40, at the
cost of one buffer stage on that net. In release 1.0, without a limit, 260 data nets had 41 to 81 loads, 233 of
them driven by buffers or inverters that timing repair had added.

No port output depends combinationally on a port input. Outputs come from registers, and the readies are
gated only by the synchronized reset.

The longest paths were estimated in the plan. The last two start at a macro output and rest on its
typical-only view.

- Compare and shift, from the read-row register through the 32-bit compares gathered across the 160 um row, the
  encoder and the select tree, to the write-back register. The plan put it at about 1,100 to 1,150 ps with OCV,
  still with the bypass multiplexer in C4. Started directly from the macro outputs it came to about 1,259 ps,
  so the read-row register was added. Trial synthesis (run record *Trial synthesis and the choice of LEVELS*) then found the worst path running from a
  bypass-select copy through that multiplexer, so the bypass moved in front of the read-row register.
- Walk pointer chase, from a record macro's output through the queue merge and the next-index select to the
  address of another record macro: about 650 to 900 ps.
- Row read data (240 ps) through the bypass multiplexer into the read-row register across the pin channels.

The first full layout pass (run record *First full layout pass at 12 levels*, on the RTL before the bypass move and the patch queues) met
1.298 ns with +172 ps of setup slack and +5.9 ps of hold slack in its run 7.

Vt plan
~~~~~~~

- LVT for flip-flops, clock gates and the logic while the layout is built. RVT is barred in every stage before
  the leakage recovery.
- SLVT for the clock buffers, swapped in once the tree is balanced (Clock tree).
- SLVT only on paths that placed timing shows to need it. At 770 MHz we aim to keep SLVT below 15% of cells,
  which leaves the ECO 13 points under the 28% cap.
- RVT for every logic cell whose slack allows it, swapped in by the leakage recovery on the routed layout
  (Leakage recovery). Flip-flops and gates stay LVT and clock buffers SLVT, because the ECO rounds keep
  registers and the tree as frozen and could not bring a register back.

The SLVT share is measured after every stage and every ECO round. Run 7 of the first full pass ended at 1.84%.

Floorplan
---------

The core outline is derived from the synthesized netlist and fixed at RTL freeze (see RTL freeze). Macros are
placed by the macro script, and every macro is turned R180 or MX.

- The six ladder macros run along the north edge, 2.16 um below the core's top, in three facing pairs centred on
  the core. The left macro of a pair has its pins to the east and the right one to the west, with a 20 um pin
  channel between them, and both have their clock pins at the south end, next to the engine. A pair is
  2 x 16.72 + 20 = 53.4 um wide and the pairs abut back to back, so the row is 160.3 um long and leaves about
  34 um at each end.
- The ladder engine is bit-sliced directly south of the row, with level slices in the west-to-east order of
  their macros.
- The order store is two facing pairs, built like the ladder pairs, 2.16 um above the core's bottom and 40 um
  from its east edge (106.9 x 84 um).
- The release queue's head register, which drives ``mc_release_*``, is fenced in an 8 um strip beside those
  pins on the east edge, and the placer brings the queue's ring next to it. The release sequencer and the rest
  of the gate are left to the placer, which puts the sequencer in the west beside the state macro and the
  gate's stages between the state macro, the ladder engine and the store.
- The ingress, the last-print table and the state macro sit in the west centre, next to the gateway pins. The
  state macro is 12 um from the west edge at mid-height, with its pins to the east.
- The register port, reset synchronizers and the south pins (register port, resets, scan, ``cfg_clk``) sit on
  the west part of the south edge. ``clk`` enters at the south-west corner.
- Each pin channel gets a soft placement blockage. Rows are cut 2 um around every macro, with taps at every row
  end and every 25 um. Signals route on M2 to M7, and M8 and M9 carry only the power mesh.

Each macro has its signal and clock pins on M4 along one long side, with the clock at one end, and obstructs M1
to M4 only.

The plan put the sequencer and the gate in the 40 um between the order store and the east edge. The placer
chose the west centre instead: every cycle the sequencer reads pending heads and halt state from the state
macro at the west edge and records from the store, and the gate checks bands from the same state. Only the
release queue talks to the east pins. Left to the placer, its head register sat up to 150 um from them, and the
output paths to ``mc_release_*`` had 22 ps to spare at 1.25 ns on the recovered layout of release 1.0, through
six repeaters. With the head register fenced beside the pins, those paths gain about 130 ps at placement, and
the 160-bit bus crosses the die into the queue, between registers and in a whole cycle.
Global routing shows no crowding in the east quarter, since the crowded edges lie between the ladder engine and
the store in the centre.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Orientation
     - Pins
   * - ladder or order store, left of a pair
     - R180
     - east side, clock at the south end
   * - ladder or order store, right of a pair
     - MX
     - west side, clock at the south end
   * - state
     - R180
     - east side, toward the ingress, clock at the south end

Each ladder pin channel carries 534 signals (2 x 267 macro pins). Across 20 um there are 416 M5 tracks and 312
M7 tracks, so the channel takes about 73% of M5 and M7. Market-data pins on the north edge lie over the ladder
row.

The macro script also places an odd ladder macro at the row's end with its own channel, which ``LEVELS`` 12
does not need.

Clock tree
~~~~~~~~~~

Insertion delay is at most 350 ps and skew at most 80 ps, macro clock pins included. ``clk`` enters at the
south-west corner, where the chip's tree delivers it and balances the block against the gateway and the
matching core.

- Each clock gate is moved to the centre of its registers. A macro's gate has only the macro's clock pin as
  its load, so it stands beside that pin, and the tree builder gives it a BUFx12f as its one-stage tree. In
  release 1.1, before the macros had gates, the script put a BUFx12f of its own at each macro pin.
- A trunk with double width and spacing runs from the ``clk`` pin north on M7 and east on M6 to a hub at the
  mean location of the sinks, with a buffer at the pin, one at the hub and others spread evenly along the way,
  at most 130 um apart. From the corner this is 190 um and three buffers.
- The gated branches and ``cfg_clk`` are built first and the hub's tree second, so the hub's tree sees the delay
  behind each gate. Tree levels above the leaves route on M6 and M7.
- The tree is built from LVT buffers, with SLVT barred, so that it is balanced on one flavour. Every buffer of
  the trunk and the trees is then swapped to its SLVT twin, which has the same footprint and pins.
  Gates stay LVT. Clock nets and cells are held from then on, so timing repair, the leakage recovery and the ECO
  rounds leave the tree as built.

Of the 350 ps, the trunk from the corner takes about 100 ps at SS in LVT (three stages of 28 ps and 10 ps of
wire on each 90 um leg), and the hub's tree takes the rest in five to seven levels of 30 to 45 ps. The tree
is deep everywhere, and the builder pads the early branches to the deepest one, so the latest sink moves
between the last-print rows in the north-west, the ladder banks and the store's far corner from one build to
the next. A faster stage is what shortens every branch at once. The SLVT buffers are about 15% faster, which
takes about 45 ps off the latest sink at the tree stage. With the corner pin and LVT buffers the tree stage
read 334 ps at SS, and with SLVT buffers 288 ps. On the routed layout the project's clock report reads 280.8 ps
with 39.5 ps of skew at SS (run record *Release 1.1*). The swap adds about 1,220 SLVT cells (1.7 points of the
SLVT share) and 0.06 mW of leakage at TT, 4% of the block's leakage.

Release 1.2 added 140 register gates with trees of their own and a gate at each macro (Power). The latest sinks
then sit in the patch queues' and bitmaps' gated trees, and the clock report reads 302.8 ps with 41.2 ps of
skew at SS (run record *Release 1.2*), 47 ps under the limit.

Two other changes were tried at the tree stage and not kept (run record *Release 1.1*). Gates with up to 40
registers drove them directly, without a tree of their own, which gained 3 ps, because four gates of the record
buffer with 118 registers spread over 110 by 130 um had trees of 105 to 120 ps, and everything was padded to
them. Copying those gates, one copy for every 20 registers within 40 um, removed the deep gated trees and gained
12 to 14 ps, but the enables then reached copies across the die, setup after repair fell from 138 to 69 ps, and
hold repair needed 1,000 more buffers.

The pin sat at the middle of the south edge in release 1.0, which cut the trunk to 130 um and two buffers and gave
310.7 ps at SS (run record *Closure of the 770 MHz stepping*). The chip's tree cannot deliver the clock there,
so the pin is back at the corner.

Power grid
~~~~~~~~~~

- M1 and M2 rails on the standard-cell rows.
- M5 and M6 straps at a 5.4 um pitch over the core and over the macros, which take their supply from M4 pins
  under the M5 straps.
- A pair of M7 straps under each M9 pair, which carries the M6 straps up to the mesh.
- An M8/M9 mesh of VDD/VSS strap pairs every 40 um, centred on the rows and columns of the bump grid
  (integration notes, Power).

Static IR drop is at most 3% per rail. The macros draw 2.0 mW per 256x128 and 1.2 mW per 256x64, 21.2 mW in
all (an estimate, since the macros have no power view). Cell power comes from the workload's activity on the
final netlist.

Scan
~~~~

There are 8 chains, 7 on ``clk`` and 1 on ``cfg_clk``, so that no chain crosses a domain. Flip-flops are
replaced by scan flip-flops of the same drive after the power grid, and the chains are stitched after a first
global placement. The flip-flops under one clock gate are stitched in a row, in a serpentine over 10 um bands,
and the gates follow one another in the same serpentine order. The ``clk`` flip-flops are then cut into seven
chains of equal length, except the last, which is at most six flip-flops shorter. A chain never ends on the
first stage of a synchronizer. Macros are not on chains. ``scan_en`` drives the test enable of every
``tob_clock_gate`` and gets its own buffer tree. Shift runs at 100 MHz.

Chains are stitched by clock gate to limit hold repair. The scan input of the kit's scan flip-flop keeps its
hold check in every mode, so hops between two gates' trees, which differ by up to 43 ps at FF, are repaired in
``func`` as well. Stitched by location, 5,456 of 13,730 hops crossed between gate trees, and repair with a
20 ps margin stopped at its cap of 13,307 buffers (run record *First full layout pass at 12 levels*, run 1). Stitched by gate and repaired with a
6 ps margin over the 8 ps of hold uncertainty, run 7 needed 1,933 hold buffers and ended at +5.9 ps.

RTL freeze
----------

The RTL is frozen at the design that this document describes (commit 8bd4c16). Synthesis of the frozen RTL gives
60,897 cells, 15,172 of them registers, and 23,640 um2 including the macros.

The outline is fixed at freeze. The floorplan script takes the core area as cell area plus macro area over 0.46,
with an aspect ratio of 1.0, and rounds width and height up to whole sites (0.054 um) and rows (0.270 um). The
die adds 2.16 um on each side.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area (um2)
   * - 10 macros 256x128, 16.72 x 84 um
     - 14,044.8
   * - 1 macro 256x64, 16.72 x 42 um
     - 702.2
   * - Macros
     - 14,747.0
   * - Standard cells of the frozen netlist, as the floorplan script counts them
     - 9,192.5
   * - Total
     - 23,939.5
   * - Core at 46% (23,939.5 / 0.46)
     - 52,042, rounded to 228.15 x 228.15 um (46.0%)
   * - Die
     - 232.47 x 232.47 um

The first full pass (run record *First full layout pass at 12 levels*) was made on the RTL before the bypass move and the patch queues, with a
core of 223.6 x 223.8 um at 45.9%, and its cells took 50.0% after layout.

After freeze an RTL change needs a reason from a report, a review or a failing test, and the commit message of
the change gives that reason.

One change came after freeze, in release 1.1 (commit a79b263). The work queue's stop flag rose one entry early,
and the sustained workload lost two slots at seed 13 (Release and gate). The fix changes one constant of the
release sequencer. The outline stays as frozen. Synthesis with it and the fanout limit gives 61,629 cells.

Release 1.2 changed the RTL for power, each change with its line in the power report of run ``release11`` as
its reason (Power). The outline stays as frozen.

- Commit c1b9c34: a clock gate in each SRAM wrapper, enabled by the macro's chip enable. Each macro drew
  2.07 mW on its clock pin whatever it did.
- Commit b942049: clock gates on the work queue's ring slots, the gate's output ring slots, the live bits and
  the allocation bitmaps, the largest register groups that were clocked in every cycle.
- Commit 3716a50: an assertion on a push into a full work-queue ring (Release and gate).

Synthesis of the release 1.2 RTL gives 57,989 cells.

Release 1.5 added the revision cells (Revision cells). Release 1.6 changed the RTL for the 16-level derivative
(commit 32c7930), with findings R16-1, R16-2 and R16-5 of the design review as its reason: ``LEVELS`` comes
from the define ``TOB_LEVELS``, ID[15:8] holds the product code, and the store's write queue and patch slots
and the port that carries their room count follow ``LEVELS``. At 12 levels the synthesized netlist is the same
as release 1.5's, byte for byte, and the equivalence check proves it and 800b's and 800c's patched netlists
equal to release 1.5's, register by register.

Release 1.7 changed the RTL in commit e52e91b, with two failing bench steps as its reason. Touched entries lost
one gateway slot in five and entries into a nearly full store lost up to 14 in 120, since a record that waited
a cycle for its macro left the 4-entry record buffer too little room (Order store). A register write whose
request was still up when the core left reset was lost when the request fell within the 31-cycle settle count
(Registers). The record buffer has five entries, and the register port starts an access at once after a core
reset. The outline stays as frozen. Synthesis gives 59,876 cells at 12 levels and 67,922 at 16.

Closure of the first stepping
-----------------------------

Hold after routing
~~~~~~~~~~~~~~~~~~

Hold is repaired after the clock tree and again at global route, each with a 6 ps margin over the 8 ps of hold
uncertainty. In run ``full2`` the flow read +6.05 ps at global route and +0.97 ps once the routed layout was
extracted, and sign-off read +0.9 ps at FF. The margin was lost in detailed routing, since the routed leaf
nets of the clock and the short data hops between gate trees differ from their global-route estimates by a
few picoseconds. The route stage now writes its extraction, and the finish stage repairs hold on it with the
same 6 ps margin before fill. Only new and resized cells are legalized, and only their nets are routed again.
Sign-off run ``release1`` reads +10.1 ps at FF in both revisions.

Leakage recovery
~~~~~~~~~~~~~~~~

The first stepping is closed with margin to spare, so its leakage is recovered on the routed layout before it
is frozen. A stage after finish swaps logic cells from LVT to the RVT cell of the same footprint, which has the
same pins, so no wire changes. It works in passes of falling slack margin (400 ps down to 0). Each pass swaps
every cell whose worst setup slack at SS is more than the margin above the floor, then swaps back those of its
cells that fell under the floor, until none does. Fill is placed again afterwards, since filler cells follow
the implant of their neighbours.

The floor is the setup slack at SS and 770 MHz that the recovered layout keeps for what the flow's timing
does not see.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the floor
     - ps
   * - Extraction and model difference between the flow and sign-off (run ``full2``: 152.3 ps in the flow,
       162.7 ps in sign-off, on one layout)
     - 10
   * - Typical-only macro view: a macro read of 240 ps, already derated by 10% in the constraints, taken a
       further 12% slower at SS
     - 30
   * - Floor
     - 40

The floor comes from the first stepping alone. At 800 MHz every path loses 48 ps, so the recovered layout
misses 1.25 ns by up to 8 ps, and the ECO rounds swap those cells back. A dry run of the rounds on the recovered
layout closed in one round (run record *Closure of the 770 MHz stepping*).

Sign-off and the clock raise
----------------------------

The block is one flat level, so no timing across a hierarchy needs checking. The 770 MHz database is signed off
with the sign-off configuration ``signoff/snipefly_tob.toml``, and the 800 MHz ECO database with
``signoff/snipefly_tob_800.toml``, which has the same limits, a ``[frozen]`` table and a period of 1.25 ns.

The 800 MHz margin is found on the routed 770 MHz database, without rebuilding it.

1. Time the frozen database with the 800 MHz constraints and its extracted parasitics. The budget table above
   shows what each path class loses (48 ps on register paths, 24 to 29 ps on port paths). List the failing
   endpoints by path class.
2. Run ECO rounds on the routed database: Vt swaps and sizing first (RVT back to LVT, LVT to SLVT), then
   buffering. Each round is routed incrementally, extracted, proved equivalent to the frozen netlist and
   signed off.
3. Record per round the instances added, removed, moved, resized and unchanged, and the SLVT share. At most
   4% of the frozen database's instances may be added, removed or moved, and SLVT stays below 28%. A cell given
   another master in its place, such as a Vt swap, is reported but not charged to that budget. Its wires stay,
   since a Vt swap keeps the pins where they were.

Setup is repaired to a 10 ps margin at SS, the extraction difference in the floor above, and hold at FF is
repaired only where the setup repair broke it.

Macros, pins, outline, power grid and clock-tree levels stay fixed during the ECO.

Speed grades
------------

Release 1.3 adds a third grade at 850 MHz (1.176 ns), made by ECO rounds on the routed 800 MHz database with the
same rules as the clock raise. Its configuration ``signoff/snipefly_tob_850.toml`` is generated from the 770 MHz
one like the 800 MHz configuration (``scripts/make_grade_configs.py``), and its ``[frozen]`` start is the frozen
770 MHz layout, so the budget of 4% added or moved instances counts for the whole change from 770 MHz. It keeps the
800 MHz grade's power and IR drop goals (55.5 mW, 2.84%). Port budgets stay shares of the period, so at 1.176 ns
the outside world gets 470.4 ps at the gateway, 529.2 ps at market data and surveillance and 588.0 ps at the
matching core. The register port, ``cfg_clk`` and scan shift do not change.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Grade
     - Period
     - Built from
     - Configuration
   * - 770 MHz
     - 1.298 ns
     - the RTL, with leakage recovery
     - ``signoff/snipefly_tob.toml``
   * - 800 MHz
     - 1.25 ns
     - ECO rounds on the 770 MHz layout
     - ``signoff/snipefly_tob_800.toml``
   * - 850 MHz
     - 1.176 ns
     - ECO rounds on the 800 MHz layout
     - ``signoff/snipefly_tob_850.toml``

Diagnosis at 850 MHz
~~~~~~~~~~~~~~~~~~~~

The routed 800 MHz database of release 1.2, timed at 1.176 ns by the sign-off command's timing check alone (run
``diag850``, its own extraction), misses setup at SS by 56.9 ps, with 3,202 of 32,245 endpoints failing and a TNS
of -61.4 ns. Hold at FF stays at +10.8 ps, and no output port fails. ``scripts/path_classes.tcl`` read the same
extraction and split the failing endpoints by class. It also counts the clock gates' enable checks, so it finds
3,443 endpoints and -57.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 8 8 8 14

   * - Class (worst path)
     - endpoints
     - WNS (ps)
     - TNS (ns)
     - start (ps)
     - cells (ps)
     - wires (ps)
     - skew (ps)
     - RVT / LVT / SLVT
   * - Gate capture to output rings
     - 34
     - -57.3
     - -1.39
     - 383.9
     - 1,040.9
     - 33.1
     - -56.0
     - 10 / 9 / 10
   * - Ingress, register to register
     - 15
     - -56.7
     - -0.74
     - 375.7
     - 1,062.8
     - 26.7
     - -43.5
     - 10 / 1 / 16
   * - Release sequencer
     - 267
     - -55.2
     - -7.68
     - 377.0
     - 1,051.6
     - 23.8
     - -49.0
     - 8 / 6 / 17
   * - Clock-gate enables
     - 153
     - -52.6
     - -3.04
     - 363.1
     - 911.9
     - 39.7
     - -122.0
     - 15 / 3 / 1
   * - Ladder compare and shift with its bypass
     - 645
     - -51.9
     - -12.95
     - 430.0
     - 1,002.5
     - 17.4
     - -48.5
     - 16 / 1 / 0
   * - Through a macro (to a record macro's address)
     - 110
     - -51.6
     - -2.29
     - 370.8
     - 1,014.7
     - 42.6
     - -32.3
     - 13 / 8 / 0
   * - Order store (records, patches, banks, live bits)
     - 2,085
     - -51.2
     - -45.96
     - 385.4
     - 1,021.3
     - 31.3
     - -51.0
     - 10 / 4 / 12
   * - Ingress cancel copy
     - 43
     - -48.1
     - -1.14
     - 372.0
     - 990.9
     - 62.1
     - -47.7
     - 10 / 7 / 0
   * - State port
     - 2
     - -45.7
     - -0.08
     - 384.1
     - 1,058.0
     - 18.4
     - -43.6
     - 15 / 3 / 4
   * - Gate, register to register
     - 20
     - -33.7
     - -0.32
     - 400.2
     - 966.2
     - 58.1
     - -38.4
     - 11 / 3 / 1
   * - Gateway inputs (west edge)
     - 60
     - -23.1
     - -0.69
     - 788.1
     - 587.3
     - 20.9
     - n/a
     - 8 / 3 / 1
   * - Ladder, other register paths
     - 9
     - -21.0
     - -0.14
     - 397.4
     - 1,022.7
     - 20.0
     - -40.3
     - 11 / 5 / 0

Start is the arrival at the path's first pin (launch clock and clock to output, or the input delay), and skew is
the capture clock's latency less the launch clock's. The order store and release sequencer rows gather the
script's rows of their sub-units. Market data and matching-core inputs and every output meet 1.176 ns.

- Every class misses by 21 to 57 ps, and every worst path spends 900 to 1,060 ps in cells and only 12 to 62 ps in
  wires. Cells set the period here, not wires, so buffering long wires would gain nothing.
- Each worst path holds 8 to 16 RVT cells from the leakage recovery. On the worst path of all, an OA222x2 takes
  50.9 ps as RVT, 36.9 ps as LVT and 32.3 ps as SLVT at SS. RVT back to LVT saves about 14 ps a cell, so four or
  five cells close the largest miss, and it costs no SLVT budget. LVT to SLVT saves about 5 ps a cell and is left
  for paths with no RVT cell in reach. Sizing serves the few stages with high fanout (an INVx6 driving 35 loads
  on the worst path).
- Skew costs 32 to 57 ps on register paths, because launch registers behind a gate are clocked later than
  ungated capture registers, and 122 ps on clock-gate enables, whose check is at the gate's clock pin high in its
  branch. The tree is frozen, so the logic must absorb it.
- A flip-flop's own Vt swap would help too. An SDFHx1 clocks out in 72.9 ps as LVT and 59.1 ps as SLVT at SS (20
  ps clock slew, 2.9 fF), 14 ps less. The rounds keep registers as frozen, since the logic alone has enough in
  reach, and a register's swap would change the load on a leaf of the frozen tree.
- The worst path carries three hold buffers (64 ps) that the FF corner needs, so they stay.
- No class is out of reach of the ECO's rules by these figures.

Rounds at 850 MHz
~~~~~~~~~~~~~~~~~

The rounds use the same script as the 800 MHz grade: Vt swaps and sizing, then buffering out of what is left of
the budget, setup to a 10 ps margin at SS in the flow's extraction, and hold repaired only where the setup repair
broke it. One round closed the grade (run record *Release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Round at 1.176 ns
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
   * - Before, flow extraction / sign-off (``diag850``)
     - -66.9 / -56.9
     - -140.8 / -61.4
     - +10.9 / +10.8
   * - Round 1, flow extraction / sign-off (``r1_850``)
     - +9.9 / +16.3
     - 0 / 0
     - +10.9 / +10.7

Round 1 changed 1,628 cells in place and moved 22, and added or removed none. Of the changes, 1,267 were RVT to
LVT, 214 LVT to SLVT, 86 RVT to SLVT, and about 60 were new sizes. Against the frozen 770 MHz layout, 1,972 cells
are resized and 22 moved (0.03% of the 4%), and SLVT is 3,557 of 68,587 cells (5.19%).

Power
-----

Power is signed off at TT on the sustained workload (``+test=workload +seed=7``), with the activity of a
simulation of the final netlist. It adds up the cells, the macros' Liberty power and the stated macro power
of 2.0 mW per 256x128 and 1.2 mW per 256x64, 21.2 mW in all. Static IR drop is computed from the same power.

Breakdown of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run ``release11`` read 63.76 mW at 770 MHz and 65.33 mW at 800 MHz, with an IR drop of 2.78% and
2.85%. ``scripts/power_breakdown.py`` splits the 770 MHz figure as follows (mW).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers and gates
     - 2.87
     - 3.29
     - 0.08
     - 6.24
   * - Flip-flops
     - 8.00
     - 0.18
     - 0.04
     - 8.22
   * - Logic
     - 0.82
     - 2.28
     - 0.02
     - 3.12
   * - Macros, Liberty
     - 22.85
     - 0.71
     - 1.42
     - 24.98
   * - Macros, stated
     - 
     - 
     - 
     - 21.20
   * - Total
     - 34.54
     - 6.46
     - 1.56
     - 63.76

- The macros took 46.2 mW, more than twice their stated power. Their Liberty view charges 1.345 pJ on every
  clock edge, accessed or not, which is 2.07 mW per macro at 770 MHz, and every macro was clocked in every
  cycle. The activity probe (``tools/activity_probe.sh``) found the chip enable high in 39% of the workload's
  active cycles on the ladder macros, 15% on the state macro and 7.5% on each record macro.
- The flip-flops took 8.2 mW, nearly all of it on their clock pins. 7,956 of the 15,172 were behind a clock
  gate, but those drew only 1.1 mW. Registers loaded under an enable were clocked in every cycle, and the
  largest of them changed rarely: the work queue's ring (1,524 flip-flops, 1.45 mW, a slot loaded in 0.8% of
  cycles), the live bits (1,035, 0.98 mW), the allocation bitmaps (1,024, 0.97 mW) and the gate's output rings
  (474, 0.45 mW).
- The clock tree's 1,222 buffers took 6.05 mW, 4.74 mW of it in the 359 leaf buffers that drive registers.
- Logic took 3.1 mW, two thirds of it switching. Its internal power, which smaller cells would lower, is
  0.82 mW.

Target
~~~~~~

Release 1.2 must use at least 15% less power at TT than release 1.1 on the same workload, at most 54.2 mW at
770 MHz and 55.5 mW at 800 MHz, with a lower IR drop in both revisions. Both configurations hold these as
goals. The stated 21.2 mW cannot change, so the rest must fall from 42.6 to 33.0 mW at 770 MHz. The breakdown
shows this in reach without losing function. Clocking each macro only in cycles with an access removes up to
the 2.07 mW of every idle macro cycle, about 16 mW at the duties above.

Clock gates
~~~~~~~~~~~

Two changes to the RTL came from the breakdown. Each was judged on a placed and routed trial, read by the
sign-off power check alone (run record *Release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Power (mW)
     - IR drop
     - Saving (mW)
   * - Release 1.1 (run ``release11``)
     - 63.76
     - 2.78%
     -
   * - A clock gate in each SRAM wrapper, enabled by the macro's chip enable (trial ``macro-gates``)
     - 46.22
     - 2.34%
     - 17.54
   * - Clock gates on the work queue's ring slots, the gate's output ring slots, rows of 16 live bits and
       groups of 16 allocation bits (trial ``register-gates``)
     - 40.95
     - 1.73%
     - 5.27

- A macro's gate takes the macro's chip enable and the scan enable, as every other gate does. Its read data
  then holds through idle cycles, where the models return X, and no reader uses it there. Before the leakage
  recovery the gates' enables had 200 ps of slack at SS or more (585 ps on the ladder, 200 ps on the record
  macros, 275 ps on the state macro), and the new register gates 222 ps or more. The gate stands beside the macro's clock pin and drives it through one
  BUFx12f (Clock tree).
- A ring slot loads only on a push to it, and a row of live bits or a group of allocation bits only on a set or
  clear that names it. Each of them now has its own gate with that enable, and reset opens the bitmap and live
  gates through their clear ports. The gate's output rings take their enable from the push alone, so the late
  ``mc_release_ready`` stays off it. Synthesis drops the enable multiplexers, 3,700 cells. The gated trees and
  the scan hops between them need about 1,000 more hold buffers (0.05 mW).
- After both changes 12,002 of the 15,172 flip-flops are behind a gate. The clock tree takes 4.8 mW, the
  flip-flops 4.3 mW and the macros 29.0 mW, 21.2 of it stated.

These were examined and not taken.

- Sizing down on the routed layout. The kit's cells of one function and footprint with the same pins are only
  INVxp33 and INVxp67, both barred, and the CKINVDC pairs, which the design does not use. Every other smaller
  drive moves a pin, so its nets must be routed again. The logic's internal power, 0.72 mW after the gates, is
  the most that sizing could act on directly.
- LVT clock buffers in place of SLVT. Their leakage difference is about 0.06 mW at TT, and the insertion from
  the corner would rise by about 45 ps (Clock tree).
- Gates on the other registers loaded under an enable: the ladder's C4 operands (407 flip-flops), the ingress
  ack queue (324) and the sequencer's active item (254). Together they draw about 0.8 mW, of which gating would
  save perhaps 0.6 mW.
- Ladder banks and macros of unused levels. The row read and write clock all six ladder macros and both row
  registers' banks, though the workload's rows seldom reach the upper levels (banks 1 to 5 change in about 1.3%
  of cycles). Skipping them needs a table of used levels per row, read ahead of the row.

Functional ECO (revision 800b)
------------------------------

Revision 800b makes SEQUENCE writable, so that a standby slice can start at the sequence number that the
matching core last saw from a failed one. It is made as a functional ECO on the routed 800 MHz database. The
RTL and testbench changes are patches under ``eco/800b/``, which make applies to a copy of ``rtl/`` and ``tb/``.
The released RTL, scripts and databases of the 770, 800 and 850 MHz grades stay as they are. Register behaviour
is given in the interface document (Registers, and Where requests meet).

Behaviour
~~~~~~~~~

- A SEQUENCE write sets the number that the gate stamps next. It is acked as a SCRATCH write is, and never
  waits for the release port.
- The write is served in the ``clk`` cycle in which SCRATCH would be written. A release that is in the output
  register in the next cycle keeps the number that it shows, because ``mc_release_data`` may not change while
  ``mc_release_valid`` is high and ``mc_release_ready`` low. The first release to enter the output register
  after that carries the written value, and numbering goes on by +1 per release, wrapping at 2\ :sup:`32`.
- Until the written value takes effect, a SEQUENCE read returns it. A second write before then replaces it,
  also when it is served in the cycle in which the first one loads.
- The serve cycle is not visible at the ports. Releases shown before ``reg_req`` rose keep their numbers, one
  release between ``reg_req`` and ``reg_ack`` or the first after ``reg_ack`` carries the written value, and
  numbering is continuous on either side of it.
- RELEASES counts transfers on ``mc_release`` modulo 2\ :sup:`32`, as before, and a write does not change it.
- A core reset clears SEQUENCE, RELEASES and a written value not yet in effect. A write whose request is still
  high when the core leaves reset is served after it, and the first release after the reset carries the written
  value. A write whose request fell during the reset is cleared with SEQUENCE, and the first release is numbered
  0. The core sees ``reg_req`` up to one ``cfg_clk`` cycle and three ``clk`` cycles late, so a request that
  falls just before the core leaves reset can end either way. A ``cfg_clk`` reset changes none of them. A write
  takes effect once the core has sampled its request, even when a ``cfg_clk`` reset comes before ``reg_ack``. A
  write whose request the reset takes down before the core samples it is lost.
- Reads of SEQUENCE and RELEASES are sampled in the cycle in which the core serves the read.

Design
~~~~~~

Nothing inside the block bounds how long the matching core holds ``mc_release_ready`` low, so the write is
taken at once and the gate applies it later. Three registers and one counter are added.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Register
     - Unit
     - Contents
   * - ``seq_written``
     - Register port
     - 32 bits, the written number in ``clk``'s domain, loaded from the frozen ``cfg_clk`` operand when the
       write is served (no reset)
   * - ``seq_pending``
     - Gate
     - set by the write, cleared when the number loads (a write in that cycle sets it again), cleared by a
       core reset
   * - ``seq_next``
     - Gate
     - as before, and loaded from ``seq_written`` in a cycle with ``seq_pending`` set in which the output
       register is empty or transfers
   * - ``release_count``
     - Gate
     - 32-bit RELEASES counter behind its own clock gate, enabled by a transfer or the core reset

- ``seq_written`` is sampled like SCRATCH, after the synchronized request, from operands that the ``cfg_clk``
  side holds. It is the only new destination of the qualified crossing. The gate reads the ``clk``-domain
  copy, so no new path crosses the block between domains.
- The load condition keeps ``seq_next`` still while a release waits, so the release's data holds. When the
  release transfers in the same cycle, it leaves with its own number and the next one gets the written value.
- The read multiplexer returns ``seq_written`` for SEQUENCE while ``seq_pending`` is set, and the new counter
  for RELEASES. In the released grades both addresses read ``seq_next``.
- The counter's gate opens under reset, or a core reset would leave the count and the four-state check would
  see it unknown. Like every ``tob_clock_gate`` it takes ``scan_en`` as its test enable, and its flip-flops
  are scan flip-flops on a chain.

ECO on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the same script and settings as the frozen netlist, so registers keep their
names, and the ECO database is proved equal to that netlist and to the patched RTL. Instances added, removed or
moved may be at most 1% of the 800 MHz layout's 68,587 (686).

- Whole cones are copied from the patched netlist where the cone is new: ``seq_written``, ``seq_pending``, the
  counter's flip-flops with their clock gate, and their enables. Their inputs join the existing nets of the same
  registers and ports.
- Existing cones are patched at the changed terms. ``seq_next`` keeps its incrementer and gets one
  multiplexer a bit ahead of its D pin, selected by the load condition, because its old next state is still
  the right one in every cycle without a load. The read multiplexer keeps its decode. Where ``seq_next`` enters
  its SEQUENCE and RELEASES term, a new multiplexer a bit takes ``seq_written`` while pending, and the
  counter for address 0x0010. Copying the whole read multiplexer would have removed and added some 250 cells
  that do not change.
- The counter's next state is built by the stage, not copied. Synthesis of the patched RTL on the release 1.5 base
  makes its increment a ripple 33 gates deep, which missed setup at 1.25 ns by 6.9 ps at ``release_count[31]``
  (trial run ``try_timing`` on the base before the spare cells, timing checks only). The stage gives the 32 D pins
  a carry look-ahead over groups of four bits instead, about 130 cells and seven gates deep, and the copied ripple
  is swept. The registers keep their names, so the equivalence check proves the new form with the rest.
- New cells are placed at the centre of the pins that they connect, with every other cell locked, so that
  only new cells look for sites. The counter's 32 outputs go to the read multiplexer and only the transfer
  strobe comes from the release handshake, so it lands beside the register port in the south (x 74 to 80 um,
  y 16 to 25 um), next to ``seq_next``, which the placer had already put there. The strobe is one net from the
  release ring at the east edge (x 218 um), and it already reached ``seq_next``'s enable.
- The counter's clock gate hangs on the leaf net of the tree that drives the nearest register gate, and takes that
  gate's size, so its flip-flops arrive with the other gated registers. With the patched netlist's ICGx2 they came
  37 ps after the latest sink of the 800 MHz layout (339.8 ps at SS, skew 78.2 ps) and their clock slew was 93 ps
  at TT. ``seq_written`` and ``seq_pending`` hang on the nearest leaf nets of the ungated registers, at most six
  each.
- The new flip-flops are scan flip-flops, stitched into the ``clk`` chain that holds the nearest register,
  ahead of it, counter first. Each group takes ``scan_en`` through a buffer of its own from the nearest net of
  its tree, because the tree's leaf nets had no room for them (the first trial hung them there, and their
  enable pins saw 450 ps of slew).
- The seven ``clk`` chains are then cut again into equal lengths along their joint order, as in Scan. A chain
  that has grown hands its last flip-flops to the start of the next one, so every new hop joins two
  flip-flops that were already neighbours in the serpentine order. The 15,150 ``clk`` flip-flops give six
  chains of 2,165 and a last one of 2,160. In release 1.4 the new flip-flops all went to chain 0, which was
  65 longer than the others.
- ID bit 0 moves from the tie-low cell of its wrapper to the tie-high cell, so ID reads 0x534E0101 (Revision
  cells). Both cells stay in place, and the tie-low output is left open.
- Spare cells, their tie nets and the revision cells keep their dont_touch, and the chain search and the
  sweep of dead gates leave them out by name (Spare cells).
- Timing is repaired only on what the change touched, and only changed nets are routed again. Fill and GDS
  follow as in the timing rounds.

The configuration ``signoff/snipefly_tob_800b.toml`` signs it off at 1.25 ns with the 800 MHz grade's
uncertainty, port budgets, fanout limit, and power and IR goals. Its ``[frozen]`` table starts from the routed
800 MHz layout and keeps pins, pin order, outline, ports and the clock tree, with the new registers and their
clock gate listed as exceptions.

Spare cells
-----------

From release 1.5 the base carries spare cells, so that a fault found after the base layers are made can be
mended by a change of metal and via masks alone (Metal-only ECO (revision 800c)). The spares are placed in
every grade and revision alike, and no stage after their placement moves, resizes or removes them.

Mix
~~~

Spares stand in clusters. Every cluster holds the cells below, all LVT, the flavour that synthesis maps to.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Master
     - Count
     - Serves
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - the cluster's tie: every input of the cluster's spares sits on its output
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, and a small hold delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - decodes
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - decodes
   * - ``AND2x2_ASAP7_75t_L``
     - 1
     - qualifiers such as a strobe
   * - ``OR2x2_ASAP7_75t_L``
     - 1
     - a term merged into an existing one
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer (with an inverter), or an AND term ORed into a D input
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - a gated hold term
   * - ``BUFx4f_ASAP7_75t_L``
     - 2
     - repair of slew, fanout and setup on a changed net, and hold with the inverters
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - one state bit, the design's only flip-flop
   * - ``ICGx2_ASAP7_75t_L``
     - 1 in every second cluster
     - a clock gate for that flip-flop and its neighbours'

A cluster therefore has 14 or 15 cells. The mix is the one that the changes so far would have called for on a
small scale. Revision 800b's terms were multiplexers ahead of D pins and read-multiplexer inputs, which an AO22
with an inverter builds. Its new registers (65 flip-flops and a clock gate) were too many for spares in any
mix, and a change of that size stays a base-layer change like 800b. The ECO rounds of the grades only resized
cells and added none.

Grid
~~~~

Clusters stand on a 25 um grid over the core. The grid has nine columns and nine rows at 14.075 + 25 k um from
the core's lower-left corner (k = 0 to 8), centred on the 228.15 um core, so that a full grid leaves no point of
the core more than 19.9 um from a grid point.

- A grid point inside a macro with its 2 um cut, inside the release head's fence, or within 1.5 um of the
  core edge, moves to the nearest free point within 12.5 um in x and in y. A point with no free point in that
  square gets no cluster.
- Grid points in the macros' pin channels keep their cluster. The channels' soft blockages keep only global
  placement out: on release 1.4's 770 MHz layout, repair and legalization had put 149 to 356 cells into each of
  the five channels (1,445 in all), and the ladder channels' cells would otherwise lie up to 76 um from the
  nearest cluster. The channels' routing is on M5 and M7, above the spares' pins.
- On this floorplan the grid gives 72 clusters: 59 points are free, 13 move off a macro's cut, and 9 deep
  inside the ladder and store rows get none. The 72 clusters hold 1,046 cells (38 with a clock gate), about 1.5%
  of the layout's cells. The first estimate of about 50 clusters left out the 15 points in the pin channels.
- On the rebuilt 770 MHz layout the farthest standard cell lies 18.4 um from its nearest cluster (spare-cell
  report, run record *Release 1.5*).

Every standard cell lies within 20 um of its nearest cluster, measured from the cell's centre to the centre of
the cluster's cells' bounding box.

Names and tie scheme
~~~~~~~~~~~~~~~~~~~~

Cluster ``spare_C_R`` stands at grid column C and row R (two digits each). Its cells are
``spare_C_R_tie`` (the TIELO), ``spare_C_R_inv0``, ``_inv1``, ``_nand0``, ``_nand1``, ``_nor0``, ``_nor1``,
``_and``, ``_or``, ``_ao22``, ``_oa21``, ``_buf0``, ``_buf1``, ``_dff`` and ``_icg``. Its tie net is
``spare_C_R_lo``.

- Every input pin of a spare, a flip-flop's D, SI, SE and CLK and a clock gate's ENA, SE and CLK included, is on
  its cluster's tie net. Every output is open. A spare so switches nothing and has no timing path, and its
  flip-flop has no clock.
- A tie net serves only its own cluster. An ECO that takes a spare lifts its inputs off the tie net, so the
  other spares of the cluster stay tied.

Stage
~~~~~

The spare stage runs inside placement, after global placement and its checks and before port buffering,
repair and detailed placement. It finds the macros, the fence and the core by query, creates the clusters at
their grid points with their cells side by side in two rows, ties them and saves its own database. Detailed
placement then legalizes them with the rest, and they are fixed at once after it, as are the revision cells.
Combinational spares and the ties are set dont_touch when they are created, since repair would otherwise
remove spares whose outputs have no load and give each spare input a tie cell of its own. The spare
flip-flops and clock gates are set dont_touch only after the clock tree, as design review R15-1 asked, because
a dont_touch flip-flop can stop the tree builder. No run has shown that stop on a spare. Their clock pins sit
on the tie net, so the tree builder never reaches them, and a rebuild of release 1.5's 770 MHz layout with
every spare held at creation wrote the same placement and tree, bit for bit (run record *Release 1.6*). The
order is kept, since it costs nothing.

Scan flip-flops are swapped in and stitched before the spare stage, so the spares never reach a chain. The
clusters shift the placement a little. From the same global placement, the rebuilt 770 MHz layout has 4,043
hold buffers with the clusters and 3,887 without them, and 5.9 ps more insertion at SS. Both differences lie
well inside the spread from one placement to the next: with the placement density at 0.61, 0.62 and 0.63, the
tree stage inserted 2,061, 3,023 and 2,370 hold buffers.

Every stage and script that walks cells by master leaves ``spare_*`` out by name:

- the clock-tree stage's clock-gate loop (a spare clock gate's GCLK has no net) and the tree builder;
- the scan-chain check, which counts spare flip-flops apart and requires their inputs on a tie net;
- the floorplan check;
- the leakage recovery and the timing rounds of the grades, where spares are dont_touch anyway;
- revision 800b's ECO stage: its dont_touch clearing, its chain search and its sweep of dead gates, which would
  otherwise take every spare for a dead gate.

The ECO change reports fail when the spare count changes or a spare moves or changes master, except where the
metal-only ECO lists the spares that it used.

Spare-cell report
~~~~~~~~~~~~~~~~~

The project's own report (``scripts/spare_report.py``) reads a layout's DEF and gives the count of spares by
master and by cluster, the largest distance from a standard cell to its nearest cluster, and the spares whose
inputs are not all on their cluster's tie net. It fails when a spare lies on a scan chain or a clock net, when
an unused spare has an input off its tie net, when the largest distance is over 20 um, and, given a reference
layout, when any spare is missing, added, moved or of another master. The 800, 850, 800b and 800c layouts are
checked against the 770 MHz one, the spares used by 800c being named.

Revision cells
--------------

ID[7:0] is the revision field (interface, Registers). Each of its bits comes from a wrapper,
``tob_revision_bit``, that holds one ``TIEHIx1_ASAP7_75t_L`` and one ``TIELOx1_ASAP7_75t_L`` side by side. The
bit's net is on one of them and the other's output is open, so that a change of metal alone moves the net to
the other cell and flips the bit.

- The wrappers stand in the register port as ``u_regport.g_revision[i].u_bit``, with cells ``u_hi`` and
  ``u_lo``, for i = 0 to 7. Their value comes from the package's ``REVISION`` (0x00 in the grades).
- Synthesis keeps both cells of every wrapper (set_dont_touch), and the read multiplexer reads each bit as a
  net, so that the ID decode is built for the eight bits and no constant is folded into it.
- The spare stage puts the unused cell of each pair beside the used one, which placement put next to the read
  multiplexer, since a cell with an open output has no pull of its own in global placement.
- This is an RTL change after freeze. Its reason is release 1.4's listed item that the ID register did not
  tell revision 800b from the 800 MHz grade. The ID value of the grades does not change, and the new
  synthesized netlist is proved equal in function to release 1.4's by the equivalence check (run record
  *Release 1.5*).

Metal-only ECO (revision 800c)
------------------------------

Revision 800c is made from the routed 800b database by a change of wiring alone. No cell is added, removed,
moved or resized, fill and taps stay, and only the changed nets are routed again.

Behaviour
~~~~~~~~~

- ID reads 0x534E0102.
- STATUS[1] shows that a written SEQUENCE value is waiting. It reads 1 from the cycle in which a SEQUENCE
  write is served until the written value takes effect, and 0 otherwise. A STATUS read is sampled in the
  ``clk`` cycle in which the core serves it, like a counter, so STATUS[1] is 1 in a read exactly when a
  SEQUENCE read served in the same cycle would return the written value that is still waiting. Once it reads 0,
  the next release carries the written number (or a later one, if releases have already left). The interface
  document gives its value at each point (Where requests meet).
- Everything else behaves as in 800b.

Design
~~~~~~

In the RTL, STATUS reads ``{30'd0, seq_pending, init_done}`` and ``REVISION`` is 0x02. The RTL, bench and fault
patches of ``eco/800c/`` apply on top of 800b's to a copy of ``rtl/`` and ``tb/``. The patched copy is
synthesized with the frozen script, and that netlist is the configuration's ``files.synth``.

In the layout, ``core_rdata`` holds through its D pin: its D is the load strobe's multiplexer of the read
value, the state-word value and its own output. The new term is therefore

  D'(``core_rdata[1]``) = D(``core_rdata[1]``) | (``seq_pending`` & STATUS decode & load strobe)

where the load strobe is the signal that loads ``core_rdata`` from the read multiplexer (the core answers a
register access that is not a state read, once the settle count after a core reset has run out). Without the strobe the register would load 1 in a hold cycle while
a write waits, and both equivalence checks would fail (design review R15-4). In a cycle with the strobe, the
800b D is the read multiplexer's bit 1, which is 0 for STATUS, so the OR gives the new read value; in every
other cycle the term is 0 and D is unchanged.

The term is built from spares of one cluster near the register port. ``scripts/status_terms.py`` simulates
the 800b netlist's logic on random patterns and lists the existing nets that carry the pieces of the term, and
the stage takes the first recipe whose pieces all exist. In the 800b netlist of release 1.7 these are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net (800b netlist)
     - Function
   * - ``_026559_`` and ``_026551_``
     - two nets of the read multiplexer's address decode whose AND is the STATUS decode (``core_addr`` is
       0x0004)
   * - ``eco800b_014016``
     - the inverse of ``seq_pending``, a buffer-tree net that revision 800b's stage built
   * - ``_018107_``
     - the load strobe of ``core_rdata`` from the read multiplexer
   * - ``_026571_``
     - the old D net of ``u_regport.core_rdata[1]``

The term then takes three spares of cluster ``spare_02_00``, 9.0 um from the register's D pin. A NAND2 of the
two decode nets gives the inverted decode (``eco800c_term_0``), a NOR2 of that and ``eco800b_014016`` gives
``seq_pending`` & decode (``eco800c_term_1``), and an AO22 whose first pair is that net and the strobe and whose
second pair is the old D net on both inputs drives the register's D pin (``eco800c_term_2``). No AND2 is used,
since ``seq_pending`` is found only inverted near the port.

The revision field moves bits 0 and 1 (0x01 in 800b to 0x02): bit 0's net goes from the TIEHI to the TIELO of
its wrapper, bit 1's from the TIELO to the TIEHI.

ECO on the layout
~~~~~~~~~~~~~~~~~

The stage (``make eco-800c``) reads the routed 800b database and finds every object by query: the revision
cells by name, the register, its D net and the strobe and decode nets by their function, and the
nearest cluster whose spares the recipe needs are free, by distance from the register's D pin.

- Only connections change. The spares' inputs are lifted off their tie net and put on the functional nets,
  their outputs joined, and the register's D pin moved to the AO22's output.
- Timing, slew and hold may be repaired only with spare buffers and inverters, placed as they stand.
- Only the changed nets are routed again. Every other net is held, so that the layers above M4 stay as they
  were and only the lower masks change. The routing session reads the 800b DEF, makes every held net special
  with its shapes as special wires, routes the changed nets up to M4, and the new wiring of those nets is
  spliced into the patched DEF. The stage reports the layers whose shapes changed.
- The configuration ``signoff/snipefly_tob_800c.toml`` keeps base layers, placement, pins, pin order, outline,
  ports and the clock tree of the routed 800b layout, and M5 and up with their vias, and has a goal of 0 on
  cells added, removed, moved and resized.

Limits
~~~~~~

- A metal-only change can use only what the clusters hold. A term wider than a few gates, a new register of
  more than one bit or a new clock gate beyond one a cluster needs a base-layer change.
- Spare cells are LVT. A path that needs SLVT cannot be mended by metal.
- A spare reached by a long wire adds that wire's delay. Each cluster is within 20 um of every cell, so a
  change of a few gates near one place adds at most about 40 um of wire.
- STATUS[1] is built in the layout from the strobe and decode of 800b's netlist, so 800c's netlist differs from
  a fresh synthesis of its RTL in structure, not in function, which both equivalence checks prove.

16-level derivative
-------------------

The statement of work plans 16 levels per ladder and 13 macros. The block was built at 12 levels, because that
setting came nearest the planned cell count (Units). The derivative is the same RTL at ``LEVELS`` 16, built by
the same flow and signed off against the same limits, at 770 MHz from the RTL and at 800 MHz by one timing ECO
round on its routed layout. It is a second product beside the block, not a revision of it: the block, its
grades and its revisions stay as they are.

What differs
~~~~~~~~~~~~

``LEVELS`` comes from the define ``TOB_LEVELS``, 12 unless a design description sets it. The derivative's design
descriptions set it to 16 for the design and the bench, and every step that reads the RTL takes it from there:
synthesis, both equivalence jobs, lint, the bench runner, the four-state and scan checks, and the floorplan
check, which compares the ladder macros of the netlist with ``LEVELS``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Block
     - Derivative
   * - Levels per ladder
     - 12
     - 16
   * - Ladder macros 256x128
     - 6
     - 8
   * - Macros in all
     - 11
     - 13
   * - Ladder row (bits)
     - 768
     - 1,024
   * - Ladder row on the die
     - 3 pairs, 160.3 um
     - 4 pairs, 213.8 um
   * - Store write queue and patch slots per macro
     - 12
     - 16
   * - ID (product code in ID[15:8])
     - 0x534E0100
     - 0x534E0200

The store's write queue and patch slots are sized at ``LEVELS`` entries, as the plan sizes the queue, so that a
walk of a full ladder fits whatever the depth. At 12 levels this is the block's figure, and its netlist does
not change.

Outline
~~~~~~~

The outline is derived from the derivative's first synthesis at 770 MHz, as the block's was at RTL freeze, at
46% of cells plus macros over the core, with the cells counted by the floorplan script. Synthesis gives 67,297
cells, 16,960 of them registers. The 16 patch slots of each store macro account for 496 of the 1,788 registers
more than the block's.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area (um2)
   * - 12 macros 256x128, 16.72 x 84 um
     - 16,853.8
   * - 1 macro 256x64, 16.72 x 42 um
     - 702.2
   * - Standard cells of the first synthesis, as the floorplan script counts them
     - 10,266.9
   * - Total
     - 27,822.9
   * - Core at 46% (27,822.9 / 0.46)
     - 60,485, rounded to 245.97 x 245.97 um (46.0%)
   * - Die
     - 250.29 x 250.29 um

The block's 228.15 um core leaves 34 um at each end of its three-pair row. The four-pair row is 213.8 um long,
so a centred row in a square core leaves about 16 um at each end. The state macro stands 12 um from the west
edge with a 2 um cut on each side, so its column reaches 30.7 um and the row must start at least 32.7 um from
the west edge to keep the west column free from the ingress to the north edge.

- Square core, row centred: 245.97 x 245.97 um. The row covers the north-west corner, so the ingress and the
  last-print table lose the room north of the state macro.
- Wide core, row moved east: the same area at an aspect ratio of up to 1.2, about 269.4 x 224.5 um. A centred
  row leaves 28 um at each end, short of 32.7 um, so the row is moved east until its west end is 32.7 um or more
  from the west edge, which leaves about 23 um at the east end.

Both options are built to trial placement and compared on the event-price broadcast to the 16 comparators of
the engine, the congestion near the ladder pin channels and the gateway port paths (``make floorplan-trial-l16``,
run record *Release 1.6*). We chose the square core with the row centred. The band between the store and the
row is 73.7 um high in the square core against 52.3 um in the wide one. On the derivative's synthesis, global
routing after placement had 109 edges over capacity in the square core against 287, most of them in both at
the store's west end, below the band. In the wide core the release sequencer took the north-west strip that
the moved row leaves free, far from the gate and the ``mc_release`` pins, so the worst path, from the
sequencer to those pins, lost 70 ps, the gateway's input paths 42 ps and the compare paths 24 ps. The room that
the wide core keeps in the west column served no gateway path.

Floorplan
~~~~~~~~~

The floorplan follows the block's data flow. The ladder row runs along the north edge in four facing pairs
with the engine bit-sliced below it in macro order. The order store's two pairs sit on the south edge, 40 um from
the east edge, the release head is fenced beside the east pins, and the state macro, the ingress and the
register port keep the block's places relative to the west and south edges.

One set of scripts serves both products. The row, the store pairs, the release fence, the pins, the spare grid
(one grid point each 25 um, centred on the core, as many as the core's size gives) and the bump list of the
power configuration are derived from the core outline and the macro count. The outline is the one fixed value
of each product, kept in the flow's settings by ``LEVELS``. The block's layouts come out as before.

Clock plan
~~~~~~~~~~

The derivative uses the block's tree (Clock tree): the pin at the south-west corner, a trunk on M7 and M6 to a
hub at the mean of the sinks with a buffer at most every 130 um, gated branches first and the hub's tree second,
built in LVT and swapped to SLVT. The core is about 18 um longer on a side and there are 1,788 more
registers. The mean of the sinks, where the hub stands, does not move away from the corner, since the wider row
adds sinks in the north-west as well as the north-east while the store stays in the south-east, so the trunk
keeps its three buffers. The hub's tree drives about 12% more sinks over a larger area, which may add one
level in places. The latest sink, at 316.3 ps in the block, is expected within about 10 to 20 ps of it, under
the 350 ps limit. Insertion and skew are measured at the tree stage of the first trial before the rest of the
flow.

Power
~~~~~

The macros' stated power is 12 x 2.0 + 1.2 = 25.2 mW against the block's 21.2 mW (estimates, as in Power
grid), and their Liberty views add internal and leakage power on the same workload. The cells scale with the
registers, 12% more than the block's. We planned about 47 mW at TT, under the block's goal of 54.2 mW, and an IR
drop near the block's 1.8%, since the bump grid and mesh spread over the larger die at the same pitch.

Sign-off of run ``release16`` measured 48.46 mW at 770 MHz and 49.21 mW at 800 MHz at TT. Of the 770 MHz
figure, 35.07 mW is in the macros (25.20 mW stated and 9.87 mW from their views) and 13.39 mW in the cells,
against 29.00 and 11.90 mW in the block. The IR drop is 1.48% and 1.50%, below the block's 1.76%, since the
larger core holds 36 bumps against 25.
