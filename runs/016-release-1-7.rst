Release 1.7
===========

Release 1.7 mends two faults of the RTL that the block and the 16-level derivative both carried, and with them
every configuration's netlist changes: the three grades, revisions 800b and 800c, and the derivative at 770 and
800 MHz are built again from the same scripts. It also restores three checks that were weaker than the statement
of work: the unchanged-layout comparison of the faster grades, a bench step for the ack merge, and the
derivative's die-area goal.

Run ``release17``: ``make signoff THREADS=8`` in a clean clone of commit 20b05ae beside the locked limits, with
``build`` linked to an empty cache folder, started at 17:38. It built both products' layouts side by side, then
ran the seven sign-off runs one at a time with ``--record`` and 8 threads, while the own checks of both
products ran in a second lane beside them. ``make signoff`` ended with exit 0 after 312 minutes (``signoff: exit 0 after 312 min``), with a memory peak of 29.3 of 47.2 GB at minute 66. No step failed and nothing was made again by hand.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_l16_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================ ========
step                            ended            minutes
=============================== ================ ========
both products' layouts          18:02            24
770 MHz                         18:35            33
800 MHz                         19:14            39
850 MHz                         19:53            38
800b                            20:26            33
800c                            21:03            37
16 levels, 770 MHz              22:01            57
16 levels, 800 MHz              22:51            50
own checks of both products     19:06            beside
=============================== ================ ========

Every own check passed: floorplan and its fault case, the clock, SLVT, scan and four-state checks of every
layout, the change reports of every round and revision, the spare-cell reports and their fault case, the new
unchanged-layout checks of 800, 850, 800b and the derivative's 800 MHz layout and their fault case, the
leakage reports, the fault runs of 800b (12 cases) and 800c (10 cases), 800c's check faults, and the
derivative's step faults and their fault case.

=============================== ========== ========== ========== ========== ==========
configuration                   setup SS   hold FF    power TT   IR drop    release 1.6
                                (ps)       (ps)       (mW)                  setup (ps)
=============================== ========== ========== ========== ========== ==========
770 MHz                         +46.4      +9.7       40.93      1.65%      +41.3
800 MHz                         +17.1      +9.7       41.57      1.66%      +12.6
850 MHz                         +16.0      +9.7       42.78      1.70%      +32.2
800b                            +17.2      +10.0      41.63      1.66%      +7.4
800c                            +17.2      +10.0      41.55      1.66%      +7.4
16 levels, 770 MHz              +48.7      +10.1      48.38      1.55%      +52.1
16 levels, 800 MHz              +22.0      +10.1      49.13      1.58%      +22.6
=============================== ========== ========== ========== ========== ==========

``runs/excerpts/release17_*.txt`` hold each run's worst paths by group at SS and FF in both modes and its IR
report lines.

The faults
----------

Touched entries and entries into a nearly full store lost gateway slots. In the second cycle of a slot the
ingress reserves, in every record macro, one operation for each operation entering it in that cycle, two for
each gateway event in flight before C5 and two for the new event, and the store reported as its room twice the
free entries of its 4-entry whole-record buffer. A touched entry's new record enters the buffer in C5, and in C6
the walk of its one-order work item reads that record's macro, which serves a walk read before a whole record.
The record then waits a cycle, so in the next slot's second cycle the reported room was 2 x 3 = 6 against a need
of 7, and the gateway was held back for a slot. In a full store whose free records all lie in one macro, records
wait behind that macro's patch read-modify-writes in the same way.

A register write held across a core reset was lost. The register port's ``clk`` side held its settle count at 31
through the reset and started no access until it reached 0, so a request that fell within those 31 cycles was
never served, while the reset had undone the serve from before it. SCRATCH then read 0, and in 800b and 800c
SEQUENCE read 0 and the first release after the reset was numbered 0.

The fixes (commit e52e91b):

- The record buffer has five entries. With one record waiting the room stays at 8, which covers the 7 that the
  ingress reserves in that slot. The room rule itself is unchanged, so the reserve still covers
  every operation in flight. With a depth of five the drain picks its entry by compare, since the equivalence
  reference stopped on a read past the last entry (``read past the end: rtl/tob_store_records.sv entry_idx``).
- After a core reset the register port starts an access at once, and a write takes effect in its decode cycle,
  also when its request falls just after. Only ``core_rdata`` and the acknowledge wait for the settle count, which
  still keeps a repeated access from changing ``core_rdata`` under the ``cfg_clk`` side's late capture. A wait
  ends when its request falls, so the answer never goes to a later request, and the repeat comes before any
  later transfer can start. 800b's SEQUENCE write takes the same write strobe.

Bench steps that fail before the fixes and pass after them (Verilator, 12 and 16 levels):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step (run)
     - Before
     - After
   * - 200 touched entries back to back (spacing)
     - 249 slots
     - 200 slots
   * - 120 entries with only macro m free, m = 0 to 3 (ladder)
     - 134 slots for each m
     - 120 for each m
   * - SCRATCH write held 14 ``cfg_clk`` cycles past its acknowledge, core reset swept over it (regs)
     - read 0 (reset 108 cycles in, request fell 32.2 cycles after ``rst_n`` rose)
     - written value
   * - SEQUENCE, the same sweep (800b and 800c, regs)
     - read 0 (reset 114 cycles in, request fell 31.9 cycles after ``rst_n`` rose)
     - written value, first release numbered with it

The full-store step makes one entry in eight an append whose old tail lies in the free macro, so that the step
fails on the old RTL. Every such append needs three accesses of that macro in one slot, within the two a slot
that the memory plan gives on average. A stream of them, or of cancels whose neighbours lie there, loses slots
by design (specification, Throughput and latency).

The SCRATCH sweep classes each reset by when the request fell: still up 4 ``clk`` cycles after ``rst_n`` rose
(written value required), fallen a ``cfg_clk`` cycle and 4 ``clk`` cycles before ``rst_n`` fell (0 required),
and either value in between. Typical counts at 12 levels are 69, 15 and 9 of 93 steps. The run fails if either
strict class is empty. 800b's and 800c's faults runs (``make faults-800b faults-800c``) still pass the patched
RTL and fail the unpatched RTL and every planted fault.

Checks restored
---------------

- ``make unchanged-800``, ``unchanged-850`` and ``unchanged-l16-800`` compare outline, pins and pin order,
  macros and special nets segment by segment between each faster grade and the layout that its ``[frozen]``
  table starts from, as ``unchanged-800b`` did for 800b alone. ``make unchanged-fault`` sees the comparison
  refuse a macro moved by 1.08 um (``FAIL macro u_state.u_mem.u_macro is fakeram_256x64 + FIXED ( 14160 32400
  ) S, not ... ( 14160 31320 ) S``) and an M8 strap moved by as much, and pass a copy with the grid's segments
  in another order.
- The spacing run's band-reject step: the gateway sends in every slot, ``gw_ack_ready`` is high one cycle in
  three, and a print crosses a level of 7 LIT buys above the upper band and 3 MIT orders. All 7 rejects and 3
  releases must leave within 72 cycles (10 to the first output, 7 rejects x 2 transfers x 3 cycles, 20 of
  margin), with at most one queued ack between two rejects. The design lets them out in 49 cycles (48 at 16
  levels). The mutant that holds ``prefer_gate`` at 0 fails it (``0 of 7 rejects and 1 of 3 releases out 75
  cycles after the print``). The sign-off command's mutation run on the working tree then reported ``30 of 30
  caught`` and ``20 of 20 caught`` in control, and the pending row is gone.
- The derivative's locked limits carry the die-area goal of 62,646 um2, and the pending row is gone.

Layout
------

Synthesis of the new RTL gives 59,865 cells at 12 levels by the sign-off command's count (release 1.6:
58,373) with 15,313 registers, and 67,909 at 16 levels (67,284) with 17,101 registers. The fifth record-buffer entry and its
forwarding compare, the drain's pick by compare and the register port's wait flag make the difference. The
outlines stay as frozen: the floorplan check reads 46.3% (block) and 46.6% (derivative) at global placement.

The layouts come from the same scripts and settings as in release 1.6:

============================================ ==================== ====================
step                                         block                derivative
============================================ ==================== ====================
leakage recovery, cells moved to RVT         50,354               54,161
flow setup after recovery                    +40.2 ps             +40.1 ps
800 MHz round, setup before / after          -7.8 / +10.3 ps      -7.9 / +10.0 ps
800 MHz round against 770 MHz                1 moved, 397 resized 9 moved, 668 resized
850 MHz round, setup before / after          -65.2 / +10.0 ps     -
850 MHz against 770 MHz                      9 moved, 1,417       -
                                             resized
============================================ ==================== ====================

The 850 MHz grade closed in one round of resizing alone (TNS -106.0 ns before it), where release 1.6's round
added 1,399 cells and moved 504. We did not look into the cause of the difference.

Revision 800b's functional ECO copied 278 cells and nets from the patched netlist, stitched 65 flops and swept
95 cells, for 484 added, 1 removed and 9 resized (485 touched, 0.68% of 71,444 against the 1% limit), and
setup +10.2 ps at SS in the flow. 800c rewired the same 13 nets as before, now to ``spare_02_00``, and routed
6 of them again below M4.

Clock trees: insertion at SS 305.9 ps with 47.8 ps of skew in the block (release 1.6: 316.3 and 41.9 ps) and
296.2 ps with 47.6 ps in the derivative (308.1 and 45.0 ps). Spares: 1,046 in 72 clusters with every cell
within 19.03 um (18.36 um), and 1,450 in 100 clusters within 17.72 um in the derivative.


Trials before the release run
-----------------------------

- The first layout build stopped at the equivalence reference of the 800 MHz round: with five entries the
  drain's ``entry_idx[drain_slot]`` could read past the end. The pick by compare mended it.
- 800c's term search stopped on the new 800b netlist (``status_terms: the register's D is not 0 in a STATUS
  read``), since ``core_rdata`` now loads on the port's answer, (decode or wait) and settled and request. The
  search's strobe follows it, with the settle count drawn as 0 in most patterns. It then found the strobe,
  seq_pending and a two-net STATUS decode, and the metal change rewired 13 nets from cluster spare_02_00, 9.0 um
  from the register's D pin, as in release 1.6.
- A sign-off run of the derivative at 770 MHz on the working tree (no ``--record``) passed every check it
  reached except ``gatesim``, which failed the reset sweeps on both netlists at every start state (``scratch
  written across a reset 38 cycles into the transfer: scratch read bb002408, allowed '{'h0}``). The request had
  fallen just before the reset, but the core still saw it when it left reset and served the write, which the
  interface allows (Resets at the ports). The RTL bench missed the case, since its ``cfg_clk`` edge registered
  the request's fall one cycle earlier than the netlist run did. The bench's model now allows the written value
  after a core reset that comes less than a ``cfg_clk`` cycle and three ``clk`` cycles after the request fell.
  The reset_core, reset_both and regs runs then passed on the derivative's synthesized netlist, compiled as the
  sign-off command compiles it, from two random start states. The run was stopped during its timing audits.
- ``signoff run --only gatesim`` of 800b on the working tree, with the new 800b and 800c bench patches,
  passed 24 of 24.

Not checked, and open
---------------------

- The full-store step keeps one append in eight whose old tail lies in the free macro, within the memory plan's
  two accesses a slot. Streams of such appends, or of cancels whose neighbours lie in that macro, lose slots by
  design, and no step measures them.
- The bench's reset sweeps allow either value where the request fell less than a ``cfg_clk`` cycle and three
  ``clk`` cycles before the core left reset. Which way such a case ends differs between the RTL and the netlist
  runs. The check that a sweep's class is not empty, and 800b's check of the first release's number, were not
  seen failing.
- A state-word read has no upper bound on its time to ``reg_ack`` while halts or resumes fill every slot
  (interface, Register port). It was measured at 354 ``cfg_clk`` cycles in a probe bench outside the project,
  until the stream ended. No issue asked for an RTL change to bound it.
- The ack-merge and slot steps ran in Verilator and, through the sign-off command's gate-level runs, on the
  netlists. The new steps run at seed 1 only, since the spacing and ladder runs take no seed.
- We did not look into why the 850 MHz round needed no buffers this time.
