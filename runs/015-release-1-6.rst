Release 1.6
===========

Release 1.6 adds the 16-level derivative, the same RTL at ``LEVELS`` 16 with thirteen macros, built at
770 MHz from the RTL and at 800 MHz by one timing ECO round on its routed layout (specification, 16-level
derivative). The block at 12 levels, its grades and its revisions are rebuilt from the same scripts.

Run ``release16``: ``make signoff THREADS=8`` in a clean clone of commit 95d2766 beside the locked limits, with
``build`` linked to an empty cache folder. It built the block's three grades and revisions 800b and 800c and
the derivative's two layouts, ran the seven sign-off runs with ``--record`` in two lanes and every own check of
both products.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_l16_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

How the run went
----------------

``make signoff`` started at 01:06:38 and ended at 04:18:21 with exit 0 (``signoff: exit 0 after 191 min``), with
no failed step and nothing made again by hand. Its memory sampler read a peak of 44.9 GB of 47.2 GB at 140
minutes, while the 850 MHz and 800c runs overlapped (their own processes at 10.9 and 10.4 GB and a 7.1 GB timing
process). The other overlap of two runs that started close together, the derivative's 800 MHz run and the block's
800 MHz one, read 44.9 GB too, at 71 minutes.

=============================== ===================== ===================== ========
step                            block's lane          derivative's lane     minutes
=============================== ===================== ===================== ========
layouts and views               01:06 to 01:30                              24
                                                      01:06 to 01:19        12
770 MHz / 16 levels, 770 MHz    01:30 to 02:12        01:19 to 02:09        42 / 51
800 MHz / 16 levels, 800 MHz    02:12 to 02:56        02:09 to 02:59        43 / 50
850 MHz / 800c                  02:56 to 03:35        02:59 to 03:42        40 / 43
800b / own checks of both       03:35 to 04:16        03:42 to 04:18        41 / 36
=============================== ===================== ===================== ========

- Every own check passed (``make own-checks`` and ``make own-checks-l16``, in the run's log), among them the
  fault runs of 800b and 800c, the new chain-cut check, the floorplan check's fault case and the derivative's
  floorplan, clock, SLVT, spare, change, scan and four-state checks.
- ``record`` wrote the derivative's two configurations into ``runs/signoff.csv``, and the block's rows did not
  change.
- The 800c sign-off run and the own checks ran after the block's layouts existed (``layouts.done`` at 01:30),
  as the lane waits for them.

A second release run
--------------------

Run ``release16_2``: ``make signoff THREADS=8`` in a clean clone of commit 7195ef2, started at 06:02:19. The
commits after 95d2766 change no input of a layout or a sign-off run. They add the floorplan trial, the step
faults and their CI lane, change one 800c fault patch, add a pending row and change documents. The run was
not whole:

- Both products' layouts took 1.7 times as long as in ``release16`` (22 and 40 minutes against 12 and 24),
  and each sign-off run about 1.8 times as long.
- The derivative's 770 MHz run and the block's 770 MHz run passed with the figures of ``release16``: the
  excerpts that ``scripts/signoff_excerpts.py`` writes from both equal those of ``release16`` line for line but
  the heading, and ``make picture-l16`` and ``make picture`` drew the committed pictures byte for byte.
- The block's 800 MHz run and revision 800c's run passed with the figures of ``release16`` too (their excerpts
  equal line for line but the heading)::

      SIGNOFF PASS snipefly_tob_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- The kernel killed the derivative's 800 MHz sign-off run at 08:08, 125 minutes into the run, while the block's
  800 MHz run was beside it (``Out of memory: Killed process 12254 (python3) ... anon-rss:12242212kB``). The
  memory sampler read a peak of 46.0 of 47.2 GB then, with the two runs' own processes at 11.6 and 9.6 GB and a
  4.7 GB timing process. The same pair of runs had read 44.9 GB in ``release16``.
- We stopped the run at 09:37, 215 minutes in, to keep to the time available. The 850 MHz run and the block's
  own checks had begun and did not finish, and the 800b run and the derivative's own checks did not start.
  ``--record`` left ``runs/signoff.csv`` as it was.

The layouts of ``release16_2`` (``sha256sum``, for a later run to compare with)::

    03fcd704b7b99d05d06c59e0c6f8195672bae7b50c65ef34a68f92bd39ddbc2a  recover/snipefly_tob.def
    845d2ca7eae194a3d8b739bdbe9f8200192ff9baafcf4d32effa585e1d68770a  eco/final/snipefly_tob.def
    7a492972cd81abc6e9390286c80ed80049cccf397b90c249fdf2d6a156225c63  eco850/final/snipefly_tob.def
    56caf97a4203eea07d53385ec39f45881d0c39da5cbe6a206b6c01bbdf8f2423  eco800b/layout/snipefly_tob.def
    a2ff1a178e99689abfdd19596eb85ef7f944d1e8f566247dcf370593b3a9dfcd  eco800c/layout/snipefly_tob.def
    6e995edb0da72ed3f6e4f19f3476d0c447e44044bcf301298584228d03519821  l16/recover/snipefly_tob.def
    6b5b674708abeefafb330867a709e2cb718968199aa224dbc819c1cac883cb72  l16/eco/final/snipefly_tob.def

Two sign-off runs side by side, as ``make signoff`` plans them, leave less than 2 GB of this machine's memory
free when their largest phases meet, and which phases meet depends on the machine's speed. Run one at a time,
the seven runs and the layouts before them would take an estimated 6 to 7 hours on this machine, from the
figures above, so the plan has to change before the next release run (listed in ``signoff/pending``).
Release 1.6's figures stay those of ``release16``, the one whole run, at commit 95d2766.

The derivative
--------------

Synthesis and outline
~~~~~~~~~~~~~~~~~~~~~

Synthesis with ``TOB_LEVELS=16`` gives 67,297 cells, 16,960 of them registers, with 13 macros (8 ladder, 4
store, 1 state). The floorplan script counts 10,266.9 um2 of cells and 17,556.0 um2 of macros, so the core is
245.97 x 245.97 um at 46.0% and the die 250.29 x 250.29 um, about the plan's estimate of 60,300 um2. The block's
synthesis gives 58,384 cells and 15,172 registers. Of the 1,788 more registers, 496 are the four more patch
slots of each store macro (4 x 4 x 31 bits), since the store's queue and patch slots now follow ``LEVELS``.

A first synthesis from a copy of the RTL with ``LEVELS`` edited to 16 gave 64,853 cells and 16,464 registers.
It kept the store's 12 slots, and its room count of 16 did not fit the 4-bit port between the store and the
ingress, so every entry waited for room forever in the bench. Both widths now come from ``LEVELS`` (commit
32c7930), and the 12-level netlist is unchanged.

Floorplan options
~~~~~~~~~~~~~~~~~

Both options of the specification were built through placement from the first synthesis (the edited copy), on
cores of the same area sized from it: square, 244.19 x 244.35 um with the row centred (S), and wide, 267.30 x
223.02 um with the row moved east to start 32.72 um from the west edge (W). The trial read the placed databases
at SS with ideal clocks, OCV and uncertainty, and global-routed them.

================================================== ============ ============
after placement and repair                         S            W
================================================== ============ ============
worst slack, whole design                          +46.0 ps     +44.7 ps
``c4_price`` to compare to write-back, worst        +220.7 ps    +153.1 ps
``c3_price`` to its 16 copies, wire (HPWL)          5,915 um     6,848 um
farthest copy from its source                      183.2 um     187.7 um
``gw_*`` inputs, worst                             +208.1 ps    +145.3 ps
``gw_*`` outputs, worst                            +292.7 ps    +318.3 ps
global route, edges over capacity                  49           1,532
  of them within 10 um of a ladder pin channel     14           125
wire after detailed placement                      833 mm       875 mm
================================================== ============ ============

W's crowded edges lie between the store's top and the row's bottom, x 100 to 200 um, where the engine and the
gate get a 46 um band against 72 um in S and the store's pin channels open into it. In W the placer split the
store's logic into the south-west corner and moved the sequencer and the gate to the east edge, so the gate's
reject FIFO went farther from the gateway pins. The west column that W keeps free shows in no gateway path. We
chose S. The rule that moved the row east is not in the scripts.

On the derivative's own synthesis and its 245.97 um core the row runs from 16.09 to 229.85 um.

After the release run both options were built again from the derivative's own synthesis (67,297 cells) by
``make floorplan-trial-l16 THREADS=8`` at commit 88a0401 (run ``l16_trial``). S is the derivative's own
placement on its 245.97 um core. W is a copy of the layout scripts with a core of about the same area at the
aspect limit, 269.46 x 224.64 um (60,531 against 60,501 um2), and the row from 32.72 to 246.48 um. ``scripts/floorplan_trial.tcl`` read both at SS
with ideal clocks, OCV and uncertainty, and global-routed them with the route stage's settings:

======================================================== ============ ============
after placement and repair                               S            W
======================================================== ============ ============
worst slack (``u_gate.seq_next`` to ``mc_release``)      +140.6 ps    +70.8 ps
``c4_price`` to the write-back, worst                    +202.6 ps    +178.6 ps
``c3_price`` to its 16 copies, bounding boxes            3,769 um     3,689 um
farthest copy from its source                            123.4 um     134.6 um
``gw_*`` inputs, worst                                   +211.4 ps    +169.8 ps
``gw_*`` outputs, worst                                  +267.9 ps    +257.3 ps
global route, edges over capacity                        109          287
  of them within 10 um of a pin channel                  15           17
wire after detailed placement                            872 mm       954 mm
======================================================== ============ ============

The band between the store's top and the row's bottom is 73.7 um high in S and 52.3 um in W. The edges over
capacity lie in both mostly at the store's west end, x 100 to 150 um and y 50 to 125 um: 97 of 109 in S and
261 of 287 in W. In W's placement
the release sequencer took the strip that the moved row leaves free in the north-west, beside the ingress and
far from the gate and the ``mc_release`` pins on the east edge, where S keeps it between the engine and the
store. The sequencer's path to those pins is the worst in both and loses 70 ps in W. The gateway's inputs lose 42 ps and the compare paths
24 ps. The figures differ from the first trial, whose netlist and cores were smaller and whose broadcast figure
was the nets' wire length rather than the bounding box of each bit's register copies, but every comparison
but the broadcast's bounding boxes points the same way, so the choice of S stands.

Layout at 770 MHz
~~~~~~~~~~~~~~~~~

Figures of the flow in run ``release16`` (``build/l16``), at SS for setup and FF for hold:

============================= ============ ============ ==================================================
stage                         setup        hold         other
============================= ============ ============ ==================================================
placement                     +140.6 ps    -            ideal clocks, OCV, 39 ps uncertainty, scan flops and
                                                        clock gates (limit -65 ps, 5% of 1.298 ns)
tree stage                    +171.0 ps    +6.2 ps      2,755 hold buffers, 503 gates
global route                  -            -            129 edges over the adjusted capacity, all with free
                                                        tracks
routed                        +87.9 ps     +8.0 ps      3,538 hold buffers, 0 router violations
finish                        +126.8 ps    +10.4 ps     on the routed extraction, 325 cells added, 27 resized
leakage recovery              +40.0 ps     -            the floor, 56,694 cells in RVT
============================= ============ ============ ==================================================

- The tree stage read 310.9 ps of insertion and 36.8 ps of skew at SS (``make clock-check CLOCK_STAGE=cts`` on the derivative's build),
  under the block's 320.9 ps at the same stage. The hub stands at the sinks' mean, (112.1, 102.3) um, nearer
  the corner than the block's, because the wider row adds sinks in the north-west as well. The trunk and the
  hub's tree were left as they are.
- The scan chains are 2,411 flip-flops in chains 0 to 5, 2,407 in chain 6 and 87 in chain 7, with a scan
  enable tree of 1,092 buffers in three levels.
- The spare grid is 10 by 10 from 10.485 um, 100 clusters and 1,450 cells, none of them without a grid point.

Leakage recovery keeps every slew 10 ps under the library's 320 ps now. On the first derivative layout the
sign-off command read 320.7 ps at an RVT inverter's input where the recovery stage had read 316.8 ps, and the
electrical check failed. With the margin, 7 cells stay LVT there, and the block's recovered layout is the same,
byte for byte.

The 800 MHz round
~~~~~~~~~~~~~~~~~

``make eco-l16`` runs one round of the block's ECO script on the routed 770 MHz database at 1.25 ns, with the
block's rules: at most 4% of instances added or moved, macros, pins, outline, grid and tree levels held, SLVT
at most 28%, and the result proved equal to the 770 MHz netlist and to the RTL at 16 levels. From its log::

    eco: before the round, setup -8.6 ps tns -1823.0 ps at SS, hold 10.4 ps at FF and 33.4 ps at SS
    eco: 0 added, 0 removed, 521 resized, 0 moved, 55 nets to route again
    eco: 9 cells added, removed or moved, against a budget of 3233
    eco: after the round, setup 10.0 ps tns 0.0 ps at SS, hold 10.4 ps at FF and 33.4 ps at SS

The change report counts 9 instances touched (moved by legalization), 0.01% of 80,835, and 521 resized. The SLVT
share is 4.72% against 4.62% at 770 MHz. Both equivalence checks passed (exit 0).

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of ``release16``:

============================ ============== ============== ==============
figure                       770 MHz        800 MHz        block, 770 MHz
============================ ============== ============== ==============
setup at SS                  +52.1 ps       +22.6 ps       +41.3 ps
hold at FF                   +10.1 ps       +10.1 ps       +9.2 ps
clock arrival at SS          290.0 ps       290.0 ps       302.6 ps
power at TT                  48.46 mW       49.21 mW       40.90 mW
of it in the macros          35.07 mW       35.31 mW       29.00 mW
of it leakage                1.86 mW        1.86 mW        1.58 mW
static IR drop               1.48%          1.50%          1.76%
cells placed                 80,822         80,822         70,206
change against 770 MHz       -              9 moved, 521   -
                                            resized
DRC, router violations       0, 0           0, 0           0, 0
mutants caught               29 of 30       29 of 30       29 of 30
lines, branches covered      99.7%, 99.4%   99.7%, 99.4%   99.7%, 99.4%
============================ ============== ============== ==============

- The worst setup path at 770 MHz runs inside the gate's sequence adder (``u_gate.seq_next[7]`` to
  ``seq_next[31]``), since the leakage recovery stops at 40 ps in its own timing and sign-off reads 12 ps more.
  At 800 MHz the round's sizing leaves +22.6 ps.
- IR drop is lower than the block's, although the derivative draws 7.6 mW more, because its larger core holds
  36 bumps against 25, on the same pitch.
- The power is 48.5 mW at 770 MHz against the specification's estimate of 47 mW. The macros' part is 35.1 mW
  against the block's 29.0 mW, with two macros more on the same workload.
- The own checks (``make own-checks-l16``, in the run's log) passed: floorplan check at 16 levels (46.4% at global
  placement), clock reports of both layouts (308.1 ps of insertion and 45.0 ps of skew at SS, under 350 and 80
  ps), SLVT share (4.62% and 4.72%), the spare report (100 clusters, 1,450 cells, farthest cell 17.68 um from its cluster), the round's
  change report, scan shift of both netlists (8 chains, 0 mismatches) and four-state reset of the RTL at 16 levels
  and of both netlists.

The block against release 1.5
-----------------------------

The block's RTL change of this release (commit 32c7930) keeps its netlists. ``make eq-previous``,
``eq-previous-800b`` and ``eq-previous-800c`` proved the 12-level synthesis and the 800b and 800c patched
syntheses equal to release 1.5's netlists, register by register (exit 0 each), and ``eq-previous-800b`` against
the base netlist ended with exit 2 (unmatched registers). The 12-level synthesized netlists are also byte for
byte release 1.5's. The scripts changed for the derivative (outline table, spare grid from the core, recovery's
slew margin, bump list) and for no fix of the review, and the five layouts of ``release16`` are byte for byte
those of ``release15`` (``sha256sum`` of the recovered, 800, 850 MHz, 800b and 800c DEFs). The sign-off figures
are therefore release 1.5's:

======= ============== ============= ============== ======= ====================
grade   setup, SS (ps) hold, FF (ps) power, TT (mW) IR drop change
======= ============== ============= ============== ======= ====================
770 MHz +41.3          +9.2          40.90          1.76%   -
800 MHz +12.6          +9.3          41.54          1.80%   2 moved, 371 resized
850 MHz +32.2          +9.3          42.93          1.87%   1,903 touched
800b    +7.4           +10.5         41.61          1.80%   501 touched
800c    +7.4           +10.5         41.53          1.79%   0 touched, 13 nets
======= ============== ============= ============== ======= ====================

The bench changed (The bench at 16 levels), so the block's bench, mutants and coverage ran on the new steps:
29 of 30 mutants and 20 of 20 in control, 99.7% of lines and 99.4% of branches, as before. The faults of 800b
(12 cases) and 800c (10 cases, three of them new) ran in the own checks (``faults 800b: 12 cases, 3 side by side, 463 s`` and ``faults 800c: 10 cases, 3 side by side, 502 s``), and
every case was caught. The new chain-cut check passed on the 800b layout.

Findings of the review of release 1.5
-------------------------------------

The release run
~~~~~~~~~~~~~~~

Release 1.5's run was not whole. ``make signoff`` now plans its lanes from memory that was measured. At the
kill in ``release15`` (``dmesg``), the killed sign-off process held 10.1 GB, the other run's 8.3 GB, and two
timing processes 8.3 and 7.4 GB, beside four 2.5 GB processes of the own checks and the compiles, 46.6 GB of
47.2 GB in all. Before this release, two sign-off runs of the derivative with a third, partial run and some own
checks beside them peaked at 47.2 GB, and the kernel killed the 800 MHz run (a trial outside the release run).
A sign-off run thus holds up to about 10 GB in its own process and 4 to 8 GB in its timing processes, so two runs
fit and three do not. The seven runs share two lanes, and the own checks, whose fault runs compile, run last in
the derivative's lane, beside one sign-off run at most. ``scripts/memory_log.py`` samples the memory in use
every 10 s through the whole run.

The spares' cost
~~~~~~~~~~~~~~~~

We rebuilt release 1.5's 770 MHz layout from its own netlist without spare clusters. Its global placement is
the release's own (the same DEF), so the difference is the spare stage alone.

================================= ============== ================= ==============
770 MHz layout                    release 1.4    1.5, no spares    release 1.5
================================= ============== ================= ==============
hold buffers, final netlist       3,266          3,887             4,043
inserted at the tree stage        2,298          2,832             3,023
insertion at SS, latest sink      302.8 ps       310.4 ps          316.3 ps
setup before leakage recovery     113.0 ps       114.7 ps          94.1 ps
``s1_instr`` to ``lad_ev_op[0]``  +45.9 ps       +42.5 ps          +41.5 ps
================================= ============== ================= ==============

- The spare stage costs 156 hold buffers and 5.9 ps of insertion. The other 621 buffers and 7.6 ps came with
  the new netlist (the revision cells) and its own global placement, before any spare exists. The whole tree
  moved later, the earliest sink by 12.8 ps and the latest by 13.5 ps. The latest sink moved from
  ``u_store.g_patches[2]...prev[7]`` to ``u_release.u_queue.g_slot[4].data[121]``.
- 499 of the 777 new buffers sit behind the ladder's write-back registers ``g_back_bank[].bank[]`` (1,532 to
  2,031), which feed the ladder macros' write data and the read-row bypass. How many the tree stage inserts
  there follows how it balances the macros against those registers.
- One point of placement density moves the tree stage's hold buffers more than the release did: 2,061, 3,023
  and 2,370 at 0.61, 0.62 and 0.63 on the same scan database. Release 1.5's placement is the worst of the three.
- The 770 MHz setup slack is no measure of the cost, since the leakage recovery stops every layout at its 40 ps
  floor (40.1 and 40.0 ps in the flow). Sign-off then reads whichever path lies above it.
- ``s1_instr`` to ``lad_ev_op[0]``: no cell of the path moved more than 1.8 um in legalization, and the nearest
  cluster is 3.0 to 11.6 um away. Global placement of the new netlist put the decode about 70 um south of both
  ends (an 87 um net, and buffers driving 16 and 18 loads). In the 850 MHz round sizing stalled on those weak
  drivers and the round buffered, where release 1.4's closed by sizing alone.
- A trial that kept each cluster's rows free during global placement gave 3,162 hold buffers at density 0.62,
  and 2,004 and 2,354 against 2,061 and 2,370 at 0.61 and 0.63. That is within the spread, so it was not kept.

The spare stage is not the cause, and it is unchanged. The specification (Spare cells, Stage) now gives the
measured cost. Run record *Release 1.5* cited unnamed notes for holding the spare flip-flops only after the
tree. The order comes from design review R15-1. No log of releases 1.4 or 1.5 shows the stop that it guards
against, the spares' clock pins sit on the tie net, and with every spare held at creation placement and the
tree stage wrote release 1.5's DEFs byte for byte. The order is kept, and the record now cites the
specification.

800b's worst path
~~~~~~~~~~~~~~~~~

``u_gate.u_reject_fifo.valid`` to ``u_release.active[78]`` reads +7.4 ps in 800b against +12.6 ps in the 800 MHz
grade of ``release15``. Its cells, clocks and wiring are the same in both layouts. All 5.2 ps come from one net,
``_019137_`` (49.39 um, same wire and resistance), whose coupling capacitance rose from 4.454 to 5.011 fF
(9.107 to 9.588 fF in all): 2.3 ps on its driver and 2.2 and 0.5 ps on the next two inverters from the slower
slew. Two nets that 800b routed again run beside it now, ``u_gate.seq_next[6]``'s output (0.45 fF) and
``u_gate.capture_valid``'s output (0.40 fF), which gained a scan hop when the chains were cut again. The cause
is confirmed, with one correction to its wording: it is added load, since sign-off counts coupling as load and
makes no noise analysis.

800b's synthesis count
~~~~~~~~~~~~~~~~~~~~~~

The figure of 58,381 cells is right. It is counted from the patched netlist, which has exactly 65 more
registers, with no register merged and the 11 macros left out as for every grade. The gate and the register
port, where the change lies, have 187 more cells. Synthesis builds untouched logic a little differently from
one netlist to the next: 407 fewer cells feed the ladder and 178 fewer the release sequencer, and 378 more feed
the order store. Release 1.4's 2,352 more cells came the same way, 274 in the changed units and 1,183 in the
store. The cells that the layout adds (500 in 800b) measure the change, not the synthesis total. Nothing in the
flow was changed.

800c's STATUS faults and the chain cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run record *STATUS[1] faults and the 800b chain cut* gives these. Three new faults each pass
every earlier check and fail the STATUS[1] check after a core reset, in the ``cfg_clk`` sweep and against a
racing write. The chain cut's branch for a synchronizer's first stage ran in a new check that forces a cut
there on release 1.5's 800b database.

Smaller items
~~~~~~~~~~~~~

- ``model/model.mk`` keeps its work folder under ``build/`` by default.
- Run record *Release 1.5* cites the specification for the spare flip-flops' hold order (above).

The bench at 16 levels
----------------------

The bench and the reference model take ``LEVELS`` from the package, which takes it from the define, and no
literal depends on the depth. The derivative runs the block's twelve runs, in 16.9 s against 13.5 s for the
block in the sign-off command's build. The figures are the block's at both depths: 500 events and 1,000 releases
per 1,000 cycles, 10 cycles from print to first release.

Diff of ``tb/`` against release 1.5 (``git diff --stat 24907b7 -- tb/``)::

     tb/tob_tb.sv     |   6 +-
     tb/tob_tests.svh | 234 +++++++++++++++++++++++++++++++++++++++++++++++++++++-
     2 files changed, 236 insertions(+), 4 deletions(-)

- ``tob_tb.sv``: the expected ID takes its product code from ``LEVELS``, the one line changed. Every run stops
  at once when the package's ``LEVELS`` differs from the ``TOB_LEVELS`` define.
- ``deepest_walk`` (ladder run): every level of each ladder filled with one to three orders, a new price refused
  as ladder full, one print that crosses every level (31 orders in 31 cycles at 16 levels, first release 9
  cycles after the print), then the ladder filled and crossed again.
- ``deep_park`` (basic run): a halt, a print that crosses every level with a dead head inside, a touched entry
  parked behind it, the state word, the refused cancels of parked orders, then a band update, the resume and
  the replay ahead of a later print.
- ``patch_queue_depth`` (store run, each store macro): a long walk holds a macro's port while cancels arrive, and
  the ingress must take exactly ``LEVELS``/2 of them, two patches each, before it holds the gateway. With
  ``PATCH_SLOTS`` left at 12 in a 16-level build, the store run failed (``took 6 cancels, a depth of 16 takes
  8``). This covers design review R16-5.
- ``compare_bits`` runs again with the level at the last four places of the row (basic run). Mutant 25, a
  compare stuck at 0 at level 14, had survived the derivative's first mutation run, since the step only used
  places 0 to 3.
- 800b's and 800c's bench patches were made again on the new bench and apply without offsets.

After the release run, ``make step-faults-l16 THREADS=3`` at commit 1921a6e (run ``step_faults``) planted two
faults in copies of the RTL and built the bench at 16 levels for each. Both faults leave the 12-level build
unchanged, since they only touch items deeper than 12 levels:

- ``walk_level_bubble`` holds the walk for a cycle after each level step of an item with more than 12 levels
  left. The ladder run failed in the deepest walk (``walk of 16 levels: 31 releases took 35 cycles, one a cycle
  expected``).
- ``park_tail_literal`` picks the parked item's last tail from its first 12 levels only. The basic run failed
  in the replay of the deepest parked item (``release ... instr 90 idx 37: out of order``), instrument 90 being
  the deep-park step's own.

The clean RTL passed both runs. Each case takes about 5 minutes, most of it the unoptimized build. Two other
faults were tried and left out of the table, because an earlier step catches them: a 4-bit level count
(``NLEV_W`` from ``$clog2(LEVELS)``) failed the ladder run in a wait that began near cycle 475, long before the
deepest walk's first print in cycle 16,743, and a row clear on the 12th level
crossed (``clear_all_literal``) passed the ladder run and failed the basic run. The second one serves as the
check's own bad input: ``make step-faults-l16-fault`` holds the check to it against the ladder run, and the
check failed there as it must (``FAIL clear_all_literal +test=ladder: BENCH PASS``, exit 1).

The derivative's mutation run after the new compare step: 29 of 30 and 20 of 20, with mutant 18 (the ack merge)
the only survivor, as in the block. Coverage: 99.68% of lines and 99.38% of branches.

CI
--

``.ci/run`` in a clean clone of commit 95d2766 with an empty HOME gave ``16 passed, 0 failed`` in 763 s, beside
two sign-off runs. The derivative's lock, design and bench (``ci-bench-l16``, 131 s) run in a lane of their own,
and ``synth-l16`` (21 s) synthesizes the derivative, counts its 13 macros and sees the block's netlist fail
against the derivative's description. Its mutants and coverage run only in its sign-off (design review R16-4).

Not run or not checked
----------------------

- The ``make signoff`` of commit 7195ef2 did not run whole (A second release run). Its 850 MHz, 800b and
  derivative 800 MHz runs and the own checks of both products did not finish there. The step faults and
  the changed 800c fault ran on their own (runs ``step_faults`` and ``f800c``), and the step faults in CI.

- The protocol models (``make model``, outside CI and sign-off).
- Before the release run, the derivative was signed off in a trial build at both clocks. The 770 MHz trial
  passed every check but ``record`` (it ran without ``--record``, and ``runs/signoff.csv`` had no row for it).
  The first 800 MHz trial was killed by the kernel for memory at 00:26 (``Out of memory: Killed process 1311
  (python3)``, 10.3 GB), beside the 770 MHz trial, a partial run and some own checks, and the second was
  stopped by hand after its lock, design, structure, crossings, bench, equiv, rtl, coverage, slack and
  electrical checks had passed, to free the memory for the release run. The derivative's 800 MHz run in
  ``release16`` is its first whole run.
- The floorplan options were first compared on the edited copy's synthesis. Run ``l16_trial`` compared them
  again on the derivative's own synthesis after the release run (Floorplan options), at placement and global
  route only.
- The store's write queue depth only caps the room that the store reports, and the record buffer's share of at
  most 8 always binds first, so no test sees it mis-sized at 12 or 16. The patch slots bind, and their step
  failed with 12 slots at 16 levels.
- The deepest-walk and deep-park steps were seen failing on planted faults only after the release run (run
  ``step_faults``), and the release run did not include that check. The patch-queue step and the check that the
  package's ``LEVELS`` matches the define were seen failing in scratch builds, which are not committed.
- The derivative's locked limits leave out the die-area goal until its outline is fixed. The outline is now
  fixed (die 250.29 um square, 62,645 um2), and no goal bounds it yet.
- The leakage recovery leaves two pins of the derivative at 310.0 and 310.7 ps, over its own 310 ps margin,
  where the finish stage had left them. Both are under the library's 320 ps, and sign-off's electrical check
  passed.
- The new 800c faults ran in Verilator only. ``status_kept_by_core_reset`` adds a flag without a reset, which
  relied on the simulator starting it at 0 in ``release16``. After that run the flag got an initial value of 0
  in the fault patch, and the case alone (``scripts/run_faults.sh 800c status_kept_by_core_reset``, run
  ``f800c``) still failed the regs run after a core reset (``STATUS read 00000003, expected 00000001``).
- The simulator's bench runs at 16 levels agree with Verilator's verdicts and figures, with slightly different
  cycle counts (workload 10,004 against 9,981 cycles). Its compile threads are not pinned by the runner.
- The chain cut of 800b is a procedure now. The full ``make eco-800b`` ran in ``release16`` and wrote release
  1.5's 800b layout byte for byte.
