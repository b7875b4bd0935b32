Protocol models
===============

We check the ordering and replay protocol with two explicit-state models written for rumur.
``model/tob_messages.m`` treats each event as one atomic message and follows records, ladders,
work items, parking and replay. ``model/tob_pipeline.m`` runs the event pipeline, the order-store
queues and the release walk cycle by cycle. Both compare the design against a reference book that
holds every resting order in trigger order and time order, and every order that is due for release
in the order it must leave. ``make model`` builds and runs every configuration under
``build/model`` (four threads, five minutes each, a time-out is a failure), and
``make model-mutants`` checks that two broken pipelines are caught. Neither runs in CI.

What both models check
----------------------

- Ownership. Every allocated record belongs to exactly one ladder level, work item, walk or pending
  list, and a free record to none. No record is freed twice or read by the walk once free.
- Level heads (R4). Every record that is still to be walked names a level head that is allocated and
  in the same structure, so a head is never reused while its level is needed.
- Ladders. Levels are packed and sorted, lie beyond the last print, their counts equal their live
  records, only a head may be dead, and previous pointers match next pointers.
- Data and acks. The ladder matches the reference order by order, and every entry and cancel result
  equals the reference's.
- Release order. Each release (or band reject) is the head of the reference's due list, which gives
  trigger order, time order within a level, and replay ahead of later releases.
- Deadlock. Whenever work is pending, some internal step is enabled, and every chain walk ends
  within the record count.

Message model
-------------

The model has two instruments, both ladders in the code, two levels per ladder, three records,
prices 0 to 2, a work queue of two entries and one gate slot. Instruments, records and client ids are
scalarsets. The environment offers entries, cancels (any index, id and price), prints, halts,
resumes and band updates whenever the work queue has room, and the gate output may stall at any
time. The sequencer starts items, parks them while halted, applies markers after the gate drains,
walks one record a step with the held-head freeing rule, and replays the pending list on resume.
Every work-queue kind is decoded explicitly and any other value is an error.

The full configuration (two instruments, two client ids, both ladders) did not finish within five
minutes, with more than 30.7 million states after 640 s. We cut it in two runs:

- ``messages_two``: two instruments, rising ladder only, one client id, every order a LIT (so band
  rejects are exercised).
- ``messages_one``: one instrument, rising ladder only, two client ids, id 1 a LIT and id 0 a MIT
  (reused indices and wrong-id cancels are exercised).

The falling ladder is symmetric to the rising one in the protocol and is left out of both runs, as
are quantity and limit values other than the band outcome, the ack port timing and the register port.

Pipeline model
--------------

The model has two rows (rising ladders of two instruments), two levels, four records in two store
macros (macro = index mod 2, so that walk, cancel and queue requests collide more often than with
four macros), prices 0 to 2 with the last print starting at 0, and a three-entry work queue. One rule
is one clock cycle. An event is offered only on the slot cycle, and only while the work queue has
room for every event in flight.

- C1 reads the last print and, for a cancel, the record (priority over the walk). C2 writes the last
  print, merges the cancel copy with the queue and reads the row. C3 patches the copy with the ops
  of the event in C5 and registers the live check. C4 compares from the read-row register, or from
  the write-back register when the event two cycles earlier used the same row, and takes a candidate
  index. The design makes the same choice a cycle earlier, when it loads the read-row register in
  C3, and the write-back register holds the same row in both cycles. C5 writes the row from the
  write-back register, queues the record ops, sets live bits, frees and pushes the work item.
- Each macro serves the cancel read, then the walk read, then its oldest queue entry. The model's
  queue per macro stands for the design's whole-record buffer together with that macro's patch
  queue. A full write replaces any entry of its record, an RMW in flight included. A patch reads the
  macro and writes the merged word at the next free slot. Walk and cancel reads see the macro word
  merged with the entry. With coalescing a queue never holds more entries than its macro has
  records, so queue backpressure is not needed at this size.
- The walk requests one record a cycle, takes the merged data a cycle later, skips dead records,
  frees as the contract states and checks each release against the reference.

Two runs are made. ``pipeline`` starts empty and offers four events. ``pipeline_preload`` starts
with the level {0, 1, 2, 3} at price 1 on row 0 and offers three events, which covers every pair
of neighbour cancels in a full level (the A-B-C-D case) and an append behind a record being
cancelled. Back-to-back events on one row at two, four and six cycles (the A-B-A sequence
included) fall inside the first run.

The pipeline model leaves out halts, resumes, band updates, parking, replay and the state port
with its two-cycle read-modify-writes (the message model covers the marker order, but the state
port arbitration is unchecked), gate and ack backpressure, the free-index FIFOs (any free index can
be the candidate, which covers every allocation order), client ids and the falling ladder.

Results
-------

All runs on four threads, generated C built with ``-O2 -mcx16``.

================== ============ ======== ==============
run                states       time     result
================== ============ ======== ==============
messages_two       5,185,516    85 s     no error
messages_one       393,800      7 s      no error
pipeline           3,094,340    60 s     no error
pipeline_preload   92,777       2 s      no error
no_copy_patch      37,875       1 s      caught
no_bypass          6,602        1 s      caught
================== ============ ======== ==============

Findings
--------

Cancel right behind its entry. The first pipeline counterexample is a cancel accepted in the slot
right after the entry that allocated its index. The cancel's C3 live check falls in the entry's C5,
before the live bit is set, and its record copy was read before the new record's full write was
queued, so in the model the cancel is acked "cancel unknown or too late" although the order rests.
The model patches the cancel's copy with the previous event's pointer changes but not with its new
record and live bit. The RTL patches all three in C3, so the cancel sees the order and is acked 8,
as the general rule that each event sees every earlier one asks. A client learns the index only
from the ack, so only a stale or guessed cancel meets this case. Bench test: with one record free,
an entry takes that index and a cancel of it in the next slot gets ack 8 (``test=ladder``).

Append behind a cancelled tail (caught when the C3 copy patch is removed). Start with level
{A, B, C, D} at trigger 1. Cancel C at cycle 0, then an entry at trigger 1 at cycle 6 (it takes C's
freed index as E and is appended after D), then cancel D at cycle 8. D's copy is read in C1 at
cycle 9, before the entry's patch D.next = E is queued in cycle 11, which is D's C3. Expected: three
acks 8, 1, 8, the level {A, B, E} with E.prev = B, and a crossing print releases A, B, E in that
order.

Neighbour cancels (the A-B-C-D case). Start with level {A, B, C, D}. Cancel B at cycle 0 and cancel
C at cycle 2. C's copy must be patched in C3 to prev = A by B's ops. Expected: both acks 8,
A.next = D, D.prev = A, count 2, and a crossing print releases A, D. The same with cancel C then
cancel D (D the tail) must move the tail to B.

Bypass on one row (caught when the bypass is removed). Start with level {A, B, C, D} at trigger 1
on instrument 0 and last print 0. A print at 0 on instrument 1 at cycle 0, a print at 2 on
instrument 0 at cycle 2 (it crosses the level), and a cancel of A at trigger 1 at cycle 4. The
cancel reads the row in cycle 6, before the print's write in cycle 7, and must take the print's
row from the write-back register. Expected: ack 9, and A, B, C, D are released in that order. A
second run of the same mutant found the entry form: with the store full in that level, an entry at
trigger 1 at cycle 0 (ack 4), cancel D at cycle 2 (ack 8) and an entry at trigger 1 at cycle 4,
which must see the count of 3 and rest with ack 1 and a count of 4.

A-B-A rows. Entries on row A at cycle 0, row B at cycle 2 and row A at cycle 4. The third event
reads the macro after the first event's write and must not take the bypass. This passes and is kept
as a bench test, with the same sequence at spacings of four and six cycles.

The message model found no fault in the decided protocol at these sizes.

Decisions for the specification
-------------------------------

- A cancel accepted in the slot right after the entry that allocated its index sees the order, so the
  cancel copy is patched with the previous event's new record and live bit too, not only with its
  pointer changes. The model leaves that patch out and shows what its absence costs.
- Every event that uses a row (entry, cancel, crossing print) loads the write-back register, changed
  or not, because the next event takes the bypass whenever the previous event used the same row. The
  row is written in C5 only when it changed. A slot without such an event clears the register's
  row-used flag.
- A halt of a halted instrument changes nothing. A resume of a running instrument changes nothing,
  and its pending list is then empty.
- A replay reads word 0 at its start, so parked LIT orders are checked against the band in force
  at the resume, not at the park.
- The walk takes "level tail" from the work item's tail list and never follows a tail's next
  pointer. A pending list is replayed as one level, and its level heads are freed by the held-head
  rule, so a parked head stays allocated until its last order leaves.
