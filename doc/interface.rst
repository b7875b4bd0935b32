Snipefly-TOB interface
======================

The block has four valid/ready links on ``clk`` (gateway on the west edge, market data on the north, matching
core on the east) and a four-phase register port on ``cfg_clk`` on the south edge. This note gives what a
testbench sees at the ports. The design behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     - register-port clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
   * - ``gw_order_valid``
     - in
     - 1
     - gateway order transfer
   * - ``gw_order_ready``
     - out
     - 1
     -
   * - ``gw_order_data``
     - in
     - 160
     - entry or cancel
   * - ``gw_ack_valid``
     - out
     - 1
     - acks to the gateway
   * - ``gw_ack_ready``
     - in
     - 1
     -
   * - ``gw_ack_data``
     - out
     - 64
     - ack
   * - ``md_print_valid``
     - in
     - 1
     - trade prints
   * - ``md_print_ready``
     - out
     - 1
     -
   * - ``md_print_data``
     - in
     - 64
     - print
   * - ``md_state_valid``
     - in
     - 1
     - market state (halt, resume, band update)
   * - ``md_state_ready``
     - out
     - 1
     -
   * - ``md_state_data``
     - in
     - 96
     - state message
   * - ``mc_release_valid``
     - out
     - 1
     - releases to the matching core
   * - ``mc_release_ready``
     - in
     - 1
     -
   * - ``mc_release_data``
     - out
     - 160
     - release
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift`` mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - as ``scan_in``

Fields
------

Prices are unsigned 32-bit ticks. Bits not listed are ignored on inputs and zero on outputs.

Order entry and cancel (``gw_order_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - 159:158
     - op
     - 0 entry, 1 cancel, 2 and 3 bad op
   * - 157:151
     - instrument
     -
   * - 150
     - direction
     - 0 rising ladder, 1 falling ladder
   * - 149
     - side
     - 0 buy, 1 sell (entry only)
   * - 148
     - kind
     - 0 MIT, 1 LIT (entry only)
   * - 147:138
     - record index
     - cancel only, as given in the entry's ack
   * - 137:106
     - client order id
     -
   * - 105:74
     - quantity
     - entry only, accepted from 1 to 2\ :sup:`24`\ -1
   * - 73:42
     - limit price
     - entry only, used for LIT
   * - 41:10
     - trigger price
     - entry and cancel

Ack (``gw_ack_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - 63:60
     - code
     - see the code table
   * - 59:50
     - record index
     - new record (codes 1, 2), the cancel's index (8, 9), the order's index (10), 0 otherwise
   * - 49:43
     - instrument
     - from the transfer, or from the order for code 10
   * - 42
     - direction
     - from the transfer, or from the order for code 10
   * - 41:10
     - client order id
     - from the transfer, or from the order for code 10

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Sent for
   * - 1
     - resting
     - entry accepted into its ladder
   * - 2
     - triggered
     - entry accepted and released at once as a one-order work item
   * - 3
     - ladder full
     - entry whose ladder holds ``LEVELS`` levels (12 in the block, 16 in the derivative) and no level at its
       trigger price
   * - 4
     - store full
     - entry with no free record
   * - 5
     - no last print
     - entry for an instrument without a last print since the core reset
   * - 6
     - bad quantity
     - entry with quantity 0 or at least 2\ :sup:`24`
   * - 7
     - bad op
     - op 2 or 3
   * - 8
     - cancelled
     - cancel that took effect
   * - 9
     - cancel unknown or too late
     - any other cancel
   * - 10
     - band reject
     - released LIT with limit outside the band (unsolicited)

Print (``md_print_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - 38:32
     - instrument
     -
   * - 31:0
     - price
     -

Market state (``md_state_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - 95:94
     - op
     - 0 halt, 1 resume, 2 band update, 3 no effect
   * - 93:87
     - instrument
     -
   * - 63:32
     - lower band
     - band update only
   * - 31:0
     - upper band
     - band update only

Release (``mc_release_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - 159:128
     - sequence number
     - 0 for the first release after a core reset, then +1 per release (revision 800b: or the value
       written to SEQUENCE, see Registers)
   * - 127:96
     - client order id
     -
   * - 95:72
     - quantity
     -
   * - 71:40
     - limit price
     - 0 for a market order
   * - 39:33
     - instrument
     -
   * - 32
     - side
     - 0 buy, 1 sell
   * - 31
     - type
     - 0 market (from MIT), 1 limit (from LIT)
   * - 30
     - direction
     - ladder the order rested on
   * - 29:20
     - record index
     -

Handshakes
----------

A transfer happens on a rising edge of ``clk`` at which valid and ready are both high.

- A sender holds valid and its data stable from the cycle valid rises until the transfer. Valid never waits for
  ready.
- The block's valids and readies depend on no port input in the same cycle. A valid output stays high with
  stable data until its transfer, except at a core reset.
- The three input ports share one event slot every two cycles. At most one of ``gw_order_ready``,
  ``md_print_ready`` and ``md_state_ready`` is high in a slot, and only in the slot's first cycle. Which port gets
  a slot is the ingress's round-robin choice among the ports whose valid it has seen. A port that keeps valid
  high gets a slot within four slots unless the ingress is stopped, or, for ``gw_order``, while the ack queue
  or the order store has no room for it.
- The ingress stops taking events while its queues cannot take them, for example while ``gw_ack_ready`` or
  ``mc_release_ready`` is held low. Nothing is lost.
- Every accepted ``gw_order`` transfer gets exactly one ack, and these acks leave in acceptance order. Ack 10
  comes from the gate and is merged onto ``gw_ack``.
- Every accepted transfer on the three input ports counts as one event, op 3 on ``md_state`` included.

Entries
~~~~~~~

The checks are made in this order, and the first that applies gives the ack.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Condition
     - Ack
     - Then
   * - op 2 or 3
     - 7
     - nothing
   * - quantity 0 or at least 2\ :sup:`24`
     - 6
     - nothing
   * - no last print for the instrument
     - 5
     - nothing
   * - no free record
     - 4
     - nothing
   * - touched: rising with trigger at or below the last print, or falling with trigger at or above it
     - 2
     - release at once, or park while halted
   * - a used level has the trigger price
     - 1
     - appended to that level
   * - all ``LEVELS`` levels used (12 in the block, 16 in the derivative)
     - 3
     - nothing
   * - otherwise
     - 1
     - new level at its sorted place

A record freed less than 64 cycles before an entry's transfer may or may not count as free for that entry. A
cancel frees its record at most six cycles after its transfer, and the level's first record, when the cancel
empties the level, at most seven. A crossed order's record is freed by the time the order leaves the block, and
a level's first record when the level's last order has left.

Prints cross as follows, with *L* the instrument's last print.

- With no last print the print sets *L* and crosses nothing.
- *p* > *L* crosses every rising level with trigger at or below *p*, in ascending order.
- *p* < *L* crosses every falling level with trigger at or above *p*, in descending order.
- *p* = *L* crosses nothing. Every print then sets *L* = *p*.

Crossed orders are released in trigger order and within a level in the order they were entered, one
``mc_release`` transfer each, or rejected with ack 10. A print can cross every level of a ladder, 12 in the block
and 16 in the derivative, and its orders leave as one work item. A LIT buy is rejected when its limit is above the upper
band and a LIT sell when its limit is below the lower band. MIT orders are never band-checked.

Cancels
~~~~~~~

A cancel takes effect (ack 8) when all of these hold at its turn in acceptance order:

- the record at the index is live (accepted, and neither cancelled nor yet read for release, which a parked
  order is only at its replay),
- its client id, instrument and direction equal the cancel's,
- the ladder holds a level at the cancel's trigger price that the order joined.

Any other cancel gets ack 9. Quantity, limit, side and kind of a cancel are ignored.

A cancel accepted in the slot right after the entry that took its index sees the order like any later cancel,
and gets ack 8 when its fields match. The index is known only from the entry's ack, so a client meets this case
only with a stale or guessed index.

Halt, resume and bands
~~~~~~~~~~~~~~~~~~~~~~

- Bands after a core reset are lower 0 and upper 0xFFFFFFFF, and no instrument is halted.
- A halt makes every later crossing or touched entry of the instrument park its orders. Nothing parked is
  released or band-checked until a resume.
- A resume releases the parked orders in the order they would have left, ahead of the orders of any event
  accepted after the resume, and checks them against the bands in force at the resume. A halt of a halted
  instrument or a resume of one that is not halted changes nothing else.
- A band update applies to the orders of events accepted after it.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is valid while ``reg_ack``
   is high.
3. The requester drops ``reg_req``. Address and data may then change.
4. The block drops ``reg_ack``. The next request may be raised once ``reg_ack`` is low.

At other times ``reg_rdata`` has no meaning, and it is 0 after a ``cfg_clk`` domain reset. Counters are sampled
in the ``clk`` cycle in which the core serves the access.

With ``clk`` at 1.298 ns or faster, ``reg_ack`` rises at the fourth ``cfg_clk`` edge after the one that raises
``reg_req``, for a register while the core side is idle (after a reset, see below and Resets at the ports), and
for a state word while the sequencer also leaves the state port free. A state word waits while the sequencer
holds the port, and a run of *b* busy ``clk`` cycles adds at most *b* x 1.298 ns, rounded up to whole
``cfg_clk`` cycles (one cycle for up to seven). A halt, a park and a resume of an instrument with nothing parked
hold the port for two cycles, a band update and the start of a walk for one, and they follow one another while
they queue, so halts or resumes on ``md_state`` in every slot hold a state-word read off until they stop. After
a core reset, read data and ``reg_ack`` wait until 32 ``clk`` cycles after the core leaves reset (41.5 ns at
1.298 ns). A request held across the reset or raised during that wait gets ``reg_ack`` by the fourth ``cfg_clk``
edge after the wait ends, a state word only after the init sweep. If the request of a state-word read is still
high when that wait ends, the read is served again after the init sweep, and the next request waits for it: a
register gets ``reg_ack`` by the fourth ``cfg_clk`` edge after the init sweep has ended.

Registers
~~~~~~~~~

Reset values are those after a core reset. Addresses not listed, including any with ``reg_addr[1:0]`` not 0,
read 0 and ignore writes. Writes to read-only registers are ignored and acked.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x534E0100 (0x534E0200 in the derivative)
     - constant: [31:16] 0x534E, [15:8] product (0x01 at 12 levels, 0x02 at 16), [7:0] revision (see
       Revisions)
   * - 0x0004
     - STATUS
     - R
     - 0
     - [0] init done: the init sweep has ended since the last core reset; [1] in 800c: a written SEQUENCE
       value is waiting (0 in the grades and 800b)
   * - 0x0008
     - SEQUENCE
     - R (R/W in 800b and 800c)
     - 0
     - sequence number that the gate stamps next
   * - 0x000C
     - EVENTS
     - R
     - 0
     - transfers accepted on ``gw_order``, ``md_print`` and ``md_state``, modulo 2\ :sup:`32`
   * - 0x0010
     - RELEASES
     - R
     - 0
     - transfers on ``mc_release``, modulo 2\ :sup:`32`
   * - 0x0014
     - LIVE
     - R
     - 0
     - [10:0] records with their live bit set: resting orders, crossed and touched orders until they are read
       for release, and parked orders until their replay, 0 to 1,024
   * - 0x0018
     - SCRATCH
     - R/W
     - 0
     - any value
   * - 0x1000 to 0x17FC
     - STATE
     - R
     - see below
     - state words, ``reg_addr[10:4]`` instrument, ``[3]`` word, ``[2]`` half (0 for bits 31:0)

The number is stamped at the transfer, so in the released grades SEQUENCE and RELEASES read the same count.

In revision 800b SEQUENCE is writable, and RELEASES has its own counter.

- A SEQUENCE write sets the number that the gate stamps next. It is acked as a SCRATCH write is, without
  waiting for the release port.
- A release that is in the output register in the cycle after the core serves the write keeps the number
  that it shows, also one that entered at that edge. The first release to enter the output register after
  that carries the written value, and numbering goes on by +1 per release, wrapping at 2\ :sup:`32`.
- The serve cycle is not visible at the ports. Releases shown before ``reg_req`` rose keep their numbers.
  Exactly one release shown between ``reg_req`` rising and ``reg_ack`` rising, or else the first one after,
  carries the written value, and numbering is continuous on either side of it.
- Until the written value takes effect, a SEQUENCE read returns it. A later write replaces it, also one
  served in the cycle in which the earlier one takes effect.
- RELEASES still counts transfers on ``mc_release``, and a write does not change it.
- A core reset clears SEQUENCE, RELEASES and a written value not yet in effect. A ``cfg_clk`` reset changes
  none of them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - Word
     - Half
     - Contents
     - After a core reset
   * - 0
     - 0
     - upper band
     - 0xFFFFFFFF
   * - 0
     - 1
     - lower band
     - 0
   * - 1
     - 0
     - [21] halted, [20] pending valid, [19:10] pending head, [9:0] pending tail
     - 0
   * - 1
     - 1
     - zero
     - 0

Revisions
~~~~~~~~~

ID[15:8] tells the products apart: 0x01 for the block at 12 levels per ladder and 0x02 for the 16-level
derivative. ID[7:0] tells the revisions of a product apart. Each of its bits is wired to a tie-high or a tie-low
cell, so a later revision made by a change of metal alone can set it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Revision
     - ID
     - Differences
   * - 770, 800 and 850 MHz grades
     - 0x534E0100
     - none
   * - 800b
     - 0x534E0101
     - SEQUENCE writable, RELEASES its own counter
   * - 800c
     - 0x534E0102
     - as 800b, and STATUS[1]
   * - 16-level derivative, 770 and 800 MHz
     - 0x534E0200
     - 16 levels per ladder (a full ladder, a print that crosses every level and the largest work item hold 16
       levels, not 12), and the store's write queue and patch slots hold 16 entries. Otherwise as the grades

In revision 800c STATUS[1] reads 1 from the cycle in which a SEQUENCE write is served until the written value
takes effect, and 0 otherwise. It is 1 exactly when a SEQUENCE read served in the same cycle returns a written
value that is still waiting, so software that reads STATUS[1] as 0 after a SEQUENCE write knows that the next
release carries the written number or, if releases have left since, a later one. STATUS, like a counter, is
sampled in the ``clk`` cycle in which the core serves the read. In the grades and in 800b STATUS[1] reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A cancel and a print that crosses the order's level
     - Acceptance order decides. Cancel first: ack 8 and no release. Print first: ack 9, and the order is
       released, band-rejected or parked as if no cancel had come.
   * - A cancel of a parked order
     - Ack 9. The order is released at the resume.
   * - A cancel in the slot right after the entry that took its index
     - The cancel sees the order: ack 8 when its fields match (Cancels).
   * - Two events on one instrument in successive slots, or at any spacing
     - The later event sees the earlier one in full. A print right after an entry crosses the new level when
       it reaches it. An entry right after a print is tested against the new last print. Two entries at one
       price join one level in acceptance order.
   * - Two cancels of one order
     - The first gets ack 8 and the second ack 9.
   * - Cancels of neighbouring orders of one level in successive slots
     - Both get ack 8, and the rest of the level is released in entry order when crossed.
   * - Cancel of a level's first order
     - Ack 8. The record stays allocated, not live, until the level is crossed or emptied, so it still
       counts against the 1,024 records but not in LIVE.
   * - A halt or band update and a print on the same instrument
     - Acceptance order decides. Orders of a print accepted before a halt are released.
   * - A resume and a later print
     - The parked orders leave first.
   * - A register read of a state word and a band update or halt in flight
     - The read returns the value before or after the update, and the order is free. The two halves of a word
       are separate reads, so they can come from either side of one update. A read whose ``reg_req`` rises
       after both the update's own transfer and the transfer of the last order of the events accepted before
       the update (on ``mc_release``, or on ``gw_ack`` for ack 10) returns the new value.
   * - A register read of a counter during traffic
     - The value in the cycle the core serves the read. The order against transfers in flight is free.
   * - An entry and a full store
     - Ack 4 when no record is free, with the freeing window given under Entries.
   * - An entry and a full ladder
     - Ack 3 for a new price, ack 1 for a price that has a level. A touched entry is never refused as ladder
       full.
   * - A triggered ack and the order's release on ``mc_release``
     - The order is free.
   * - Ack 10 and other acks
     - The order is free, even against the triggered ack of the same order. When a band reject and a queued ack
       both wait, they leave alternately. Band rejects leave among themselves in walk order, as releases do.
   * - 800b: a SEQUENCE write while a release waits with ``mc_release_ready`` low
     - The write is acked without waiting. The waiting release keeps its number and data, and the next
       release carries the written value.
   * - 800b: a SEQUENCE write in the cycle of a transfer on ``mc_release``
     - The transferred release keeps its number, and so does a release that enters the output register at
       that edge. The one after carries the written value.
   * - 800b: two SEQUENCE writes before the first takes effect
     - The second value is used, and SEQUENCE reads it until then.
   * - 800b: a SEQUENCE write and a core reset
     - A write whose request is still high when the core leaves reset is served after it, and the first
       release after the reset carries the written value. A write whose request fell during the reset is
       cleared with SEQUENCE, and the first release is numbered 0. The core sees ``reg_req`` up to one
       ``cfg_clk`` cycle and three ``clk`` cycles late, so a request that falls just before the core leaves
       reset can end either way. Read SEQUENCE before repeating such a write, since a repeat renumbers from the
       written value.
   * - 800b: a SEQUENCE write and a ``cfg_clk`` reset
     - The write takes effect if the core has sampled its request, also when the reset comes before
       ``reg_ack``, and is lost otherwise. The held address and data are not cleared by the reset, so the
       value stored is the one written. SEQUENCE and RELEASES are not changed by the reset itself.
   * - 800c: STATUS[1] and a SEQUENCE write that is served
     - STATUS[1] reads 1 in every read served after the write until the written value takes effect. The value
       waits only while a release is shown and not taken. With the output register empty, it takes effect in
       the cycle after the serve, so every later read sees 0. A read served before the write reads 0 unless
       an earlier write waits.
   * - 800c: STATUS[1] and a written value waiting behind a release held with ``mc_release_ready`` low
     - STATUS[1] stays 1 while the release waits, also across any number of reads. The value loads in the
       cycle in which the waiting release transfers.
   * - 800c: STATUS[1] and the load of the written value
     - The value loads in the cycle in which the waiting release transfers. STATUS[1] reads 1 in a read served
       in that cycle and 0 from the next cycle on. SEQUENCE reads the written value on both sides of the load,
       and a RELEASES read served in that cycle returns the count from before the transfer.
   * - 800c: STATUS[1] and a second SEQUENCE write
     - STATUS[1] stays 1 until the second value takes effect. This holds also for a second write served in the
       cycle in which the first value loads: the first value loads, and STATUS[1] stays 1 for the second.
   * - 800c: STATUS[1] and a core reset
     - The reset clears the waiting value and STATUS[1] reads 0. A write whose request is still high when the
       core leaves reset is served after it. The output register is empty after the reset, so the value takes
       effect in the next cycle, and every later STATUS read sees 0 while SEQUENCE reads the written value.
   * - 800c: STATUS[1] and a ``cfg_clk`` reset
     - The reset does not change STATUS[1]. A write whose request the core has sampled is served and sets it
       as in the first row. A write is lost, and leaves STATUS[1] as it was, only if no ``cfg_clk`` edge
       registered its request before the reset, since the core samples a registered request within a few
       ``clk`` cycles, well inside one ``cfg_clk`` period.

Resets at the ports
-------------------

The synchronized core reset follows ``rst_n`` by two or three ``clk`` cycles, and the synchronized
``cfg_clk`` reset follows ``cfg_rst_n`` by two or three ``cfg_clk`` cycles. Each reset pin must be held low
for at least 4 cycles of its own clock, with that clock running. No port accepts a transfer while the logic
behind it is in reset. Every ready output and ``reg_ack`` are low in each cycle in which their domain's
synchronized reset is asserted. ``gw_ack_valid`` and ``mc_release_valid`` fall at the first ``clk`` edge of the
synchronized reset, and an ack or release can still be transferred at that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Reset
     - Port
     - Outcome
   * - ``rst_n``
     - ``gw_order``, ``md_print``, ``md_state``
     - Readies low from the first cycle of the synchronized reset until the init sweep has ended, 256 cycles
       after the synchronized reset is released. A testbench waits for ready and counts no cycles. Transfers
       accepted before the synchronized reset are lost without ack.
   * - ``rst_n``
     - ``gw_ack``, ``mc_release``
     - Valids low from the first edge of the synchronized reset. Acks and releases not yet transferred are
       lost. The sequence number restarts at 0.
   * - ``rst_n``
     - register port
     - A request still high when the core leaves reset is served after it (a state word after the init
       sweep), and ``reg_ack`` waits as given under Register port. An access that was served before the reset
       may be served again, which changes nothing because reads have no side effect and a write stores its
       value. A read whose handshake overlaps the reset returns the value from before the reset or from the
       repeat after it. A write whose request fell during the reset, or less than one ``cfg_clk`` cycle and
       three ``clk`` cycles before the core leaves it, may end with the written value or the reset value, since
       the core sees ``reg_req`` that late, and must be repeated if it matters.
   * - ``cfg_rst_n``
     - register port
     - ``reg_ack`` low and ``reg_req`` ignored. An access that the core was serving finishes there, so a
       write may or may not take effect. After the reset a request is taken once the core side has finished
       any such access.
   * - ``cfg_rst_n``
     - all others
     - No effect. The core keeps trading and no register changes.
   * - both
     - all
     - As for each alone. State words can be read once both are out of reset and the sweep has ended.

After either reset a requester waits for ``reg_ack`` low before it raises ``reg_req`` for a new access.
