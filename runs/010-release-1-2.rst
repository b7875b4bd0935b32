Release 1.2
===========

Run ``release12``: ``make signoff THREADS=8`` in a clean clone of commit 489b298 beside the locked limits and
the locked testbench, with ``build`` linked to an empty cache folder. Make rebuilt both revisions from the RTL,
ran ``signoff run`` with ``--record`` on both configurations, one after the other, and then ``make
own-checks``. Release 1.2 recovers power: each macro and the largest rarely loaded register groups are now
clocked only when they load.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed in both, since the clone stood beside the locked limits and testbench. ``goals`` passed in both,
with the power and IR drop goals of this release. ``record`` wrote the figures to ``runs/signoff.csv``. Make
ended with exit 0 after 79 minutes, and ``make own-checks`` passed every check. The rebuilt layout gave the same
figures as the ``register-gates`` trial (48,328 cells to RVT, the same ECO round, 40.95 mW).

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` reads a sign-off run's per-instance power, its figures and its placed netlist.
It traces the clock from both clock ports, so it tells clock buffers and gates from logic, and its groups add up
to the run's figures. On run ``release11`` (mW at TT, workload seed 7):

====================== ========== ========== ========== ========== ==========
group                  internal   switching  leakage    770 MHz    800 MHz
====================== ========== ========== ========== ========== ==========
clock buffers, gates   2.866      3.291      0.081      6.239      6.474
flip-flops             7.999      0.179      0.042      8.220      8.541
logic                  0.821      2.277      0.022      3.119      3.237
macros, Liberty        22.852     0.712      1.418      24.982     25.881
macros, stated         -          -          -          21.200     21.200
total                  34.538     6.459      1.563      63.760     65.333
====================== ========== ========== ========== ========== ==========

The first three columns are the 770 MHz run. The standard cells and the clock took 17.6 mW, not the 42.5 mW
that the stated macro power alone would leave, because the macros' Liberty view charges 1.345 pJ on each clock
edge whether or not the macro is accessed. That is 2.07 mW for every macro at 770 MHz, and every macro was
clocked in every cycle::

    u_ladder.g_macro[1].u_row.u_macro          fakeram_256x128  internal 2.080 mW  total 2.313 mW
    u_store.g_bank[0].u_bank.u_macro.u_macro   fakeram_256x128  internal 2.074 mW  total 2.229 mW
    u_state.u_mem.u_macro                      fakeram_256x64   internal 2.077 mW  total 2.237 mW

By unit, the ladder's macros took 25.8 mW (13.8 Liberty and 12.0 stated), the store's 18.1 mW, the clock tree
6.1 mW (4.7 mW of it in the 359 leaf buffers), the state macro 3.5 mW and the release sequencer's flip-flops
1.9 mW. 7,956 of the 15,172 flip-flops (52%) sat behind a clock gate, and they drew 1.1 mW of the 8.2 mW. The
largest register groups were all clocked in every cycle:

=================================== ======= ======= ==========================================
register group                      flops   mW      loads
=================================== ======= ======= ==========================================
``u_release.u_queue.slots``         1,524   1.446   a slot changes in 0.8% of cycles
``u_store.u_live.live``             1,035   0.982   a row changes on a set or clear
``u_store.g_bank*.u_alloc``         1,024   0.971   a group changes on a set or clear
``u_ladder.c4_price``               384     0.444   every event
``u_ingress.u_ack.entry``           324     0.296   every ack push
``u_gate.u_*_fifo.slots``           474     0.453   a push
=================================== ======= ======= ==========================================

The activity probe (``tools/activity_probe.sh``, a module bound into the unchanged testbench) was run on the RTL
of release 1.1 (commit bdc172b with the probe's two files added). Over the 9,660 active cycles of the workload at
seed 7, with seed 13 within half a point, it counted:

- Chip enable high in 39.3% of cycles on each ladder macro (25.0% reads, 14.3% writes), 14.9% on the state
  macro and 7.5 to 7.7% on each record macro.
- The ladder's read-row and write-back gates open in 25% of cycles, while their registers change in 4% (bank 0
  in 17 to 20%, banks 1 to 5 in about 1.3%, since the workload's rows seldom reach the upper levels). The
  last-print rows, patch queues and record buffer open about as often as they change.
- Free-running groups: the work-queue ring changes in 0.8% of cycles, the live bits in 19%, the allocation
  bitmaps in 24% and the gate's output rings in 6.7%, none of them while idle. The ladder's C4 operands change
  in 41% of cycles and never while idle, but 16.5% of cycles reload them for events that read no row, at about
  154 toggled bits each.
- The compare inputs, shift network and row registers do not toggle in cycles without an event. The record
  macros' write data toggles 8.8 bits a cycle while idle, against 37 in a write. Idle cycles are 96% of
  cycles, so most of those toggles fall in idle cycles, on macro pins whose Liberty charge is 0.013 pJ.

Target
------

The specification (Power) sets release 1.2 at least 15% under release 1.1 at TT on the same workload, at most
54.2 mW at 770 MHz and 55.5 mW at 800 MHz, with a lower IR drop. Both configurations now hold these as goals,
with IR drop under 2.77% and 2.84%. The macros' idle clock edges alone were worth about 16 mW, so the target
needs no change of function.

Fixes and their savings
-----------------------

Each change was judged on a placed and routed 770 MHz trial (``make final THREADS=8``), read by ``signoff run
--only power,ir``:

================================================= =========== ========= ========= ==============
build                                             power (mW)  saving    IR drop   cells (synth)
================================================= =========== ========= ========= ==============
release 1.1 (``release11``)                       63.76       -         2.78%     61,618
gate in each SRAM wrapper (``macro-gates``)       46.22       17.54     2.34%     61,698
gates on ring slots, live rows, bitmap groups     40.95       5.27      1.73%     57,989
(``register-gates``)
================================================= =========== ========= ========= ==============

- ``macro-gates``: each wrapper clocks its macro through a gate enabled by the chip enable. The macros' Liberty
  power fell from 24.98 to 7.80 mW, and each of the ladder macros' gates draws about 2.5 uW. Read data now holds through idle cycles. The
  12 bench runs pass unchanged. The clock-tree script no longer puts a BUFx12f of its own at each macro clock
  pin. The gate stands beside the pin, and the tree builder gives it a BUFx12f as its one-stage tree.
- ``register-gates``: each slot of the work-queue ring and of the gate's two output rings, each row of 16 live
  bits and each group of 16 allocation bits has its own gate, enabled by the load condition it had before.
  Those groups went from 3.85 to 0.18 mW, and the clock tree from 6.17 to 4.81 mW, because 4,000 registers
  left the main tree. Synthesis drops 3,700 enable multiplexers. The 140 new gates and the scan hops between
  their trees need about 1,000 more hold buffers (2,980 after routing, against 1,963 in ``macro-gates`` and
  2,120 in release 1.1), which draw 0.05 mW more.

After both, the breakdown of ``register-gates`` reads clock 4.81, flip-flops 4.34, logic 2.77 and macros
29.03 mW (7.83 Liberty and 21.20 stated), and 12,002 of the 15,172 flip-flops (79%) sit behind a gate.

Timing on the trials
~~~~~~~~~~~~~~~~~~~~

The gates cost no limit. Before the leakage recovery the new gates' enables had at least 200 ps of slack at
SS (record macros 200 ps, state macro 275 ps, ladder macros 585 ps, bitmap groups 240 ps, output rings
221 ps). The recovery started from +113.0 ps (release 1.1: +154.5 ps) and ended at its 40 ps floor. The ECO
round at 1.25 ns started from -21.1 ps and closed in one round::

    eco: before the round, setup -21.1 ps tns -1663.7 ps at SS, hold 10.9 ps at FF and 32.3 ps at SS
    eco: 0 added, 0 removed, 393 resized, 0 moved, 14 nets to route again
    eco: round 1 setup 10.3 ps tns 0.0 ps hold 10.9 ps, 0 router violations, 26 s

The clock report of ``register-gates`` read 302.8 ps of insertion and 41.2 ps of skew at SS, against 280.8 and
39.5 ps in release 1.1. The latest sinks now sit in the patch queues' gated trees.

Work-queue ring assertion
-------------------------

The ring had no guard against a push while full. It now asserts on a push without a pop while it holds all six
items (commit 3716a50). With ``QUEUE_ROOM`` at 3 in a scratch copy, the spacing run stops in its work-queue
step::

    [15830000] %Error: tob_release_queue.sv:45: Assertion failed in tob_tb.dut.u_release.u_queue: 'assert' failed.

The workload at seeds 7 and 13 passed in that copy, so only the spacing step fills the ring. With the design's
``QUEUE_ROOM`` of 4 every bench run passes, in both simulators in ``release12``.

Examined and not taken
----------------------

- Sizing down on the routed layout. The kit has no smaller drive of a function with the same footprint and
  pins except INVxp33 against INVxp67 (both barred) and the CKINVDC pairs, which the design does not use. Every
  other change of drive moves a pin and needs its nets routed again. After the gates the logic's internal
  power is 0.72 mW, the most that sizing could act on directly.
- LVT clock buffers again, for about 0.06 mW of leakage, at a cost of about 45 ps of insertion from the corner.
- Gates on the ladder's C4 operands (407 flip-flops), the ingress ack queue (324) and the sequencer's active
  item (254), about 0.8 mW in all, of which perhaps 0.6 mW could be saved.
- Ladder banks and macros of unused levels. All six ladder macros and both row registers' banks are clocked on
  every row access. Skipping the empty ones needs a table of used levels per row, read ahead of the row.
- Holding the record macros' write data in idle cycles.

Mutants
-------

``trial_mut`` (``signoff run --only design,bench,mutants,coverage`` on commit b942049) caught 29 of 30 mutants
and 19 of 20 in control::

    note: survivor 18 (all): rtl/tob_ingress_ack.sv:54: u_ingress.u_ack.prefer_gate stuck at 0
    note: survivor 97 (control): rtl/tob_store_live.sv:48: u_store.u_live.g_row[57].u_gate.enable inverted

Survivor 97 is new. It inverts the enable of the gate of row 57 of the live bits, addresses 144 to 159 of
record macro 3 (record indices 579 to 639, every fourth). An independent review of the register gates ran the
bench in a scratch copy with that enable inverted: ``+test=store +seed=6`` sets the row 139 times and fails at
cycle 2606, where a cancel of index 607 is refused, and ``+test=ladder`` fails at cycle 15368, where index 627
is never released. The bench therefore does see the fault in those runs. Why the mutation run kept the mutant
alive was not examined. Both configurations of ``release12`` named the same two survivors. The survivor stands in ``signoff/pending`` beside the old ack-merge survivor.

Figures
-------

=============================== =================== =================== =================
figure                          770 MHz             800 MHz             limit or goal
=============================== =================== =================== =================
power at TT                     40.95 mW            41.59 mW            54.2 / 55.5 mW
  clock buffers and gates       4.81                4.99
  flip-flops                    4.34                4.51
  logic                         2.77                2.87
  macros, Liberty + stated      7.83 + 21.20        8.02 + 21.20
static IR drop                  1.73%               1.77%               2.77% / 2.84%
setup slack, SS                 +51.4 ps            +17.1 ps            0
hold slack, FF                  +10.8 ps            +10.8 ps            0
clock insertion / skew at SS    302.8 / 41.2 ps     tree as frozen      350 / 80 ps
SLVT share                      4.67%               4.75%               28%
synthesized cells               57,978              57,978              -
placed cells                    68,587              68,587              -
mutants                         29 of 30, control   29 of 30, control   26 / 14
                                19 of 20            19 of 20
=============================== =================== =================== =================

Against release 1.1, power fell by 22.81 mW (35.8%) at 770 MHz and 23.74 mW (36.3%) at 800 MHz, and IR drop by
1.05 and 1.08 points. The clock report reads 240.4 / 32.7 ps at TT and 209.6 / 29.8 ps at FF, and cfg_clk
52.5 ps at SS. The leakage report gives 0.140 mW for the standard cells at TT (0.123 mW in release 1.1; the SLVT
cells, mostly clock buffers, 0.088 mW) and 1.094 mW at SS. The ECO round touched no instance and resized 393
in place, and its netlist was proved equal to the frozen netlist and to the RTL. The pins kept their edges and
order, and their spans moved with the new netlist (integration notes, Pin order).

``excerpts/`` holds both runs' timing and IR excerpts, the power breakdowns of ``release11`` and ``release12``
written by ``scripts/power_breakdown.py``, and the activity probe's output at seed 7 on the RTL of both
releases.

Not run in ``release12``: the protocol models (``make model``, outside CI and sign-off). CI ran on the release
commit in a clean clone with an empty HOME (9 passed, 0 failed, 875 s). The two trials were read by the power
and IR checks alone, and the ``trial_mut`` run only by the bench checks. The reviews ran the bench in scratch
copies with added assertions, shadow registers and control mutants, and one of them rebuilt and timed the
layout of commit 21d9971. Neither reran the sign-off, the scan check or the ECO rounds. The activity probe's
idle and toggle figures come from Verilator. The simulator, which also passes it, was run on release 1.1's RTL
only.
