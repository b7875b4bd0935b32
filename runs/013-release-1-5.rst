Release 1.5
===========

Run ``release15``: ``make signoff THREADS=8`` in a clean clone of commit b70ef6b beside the locked limits, with
``build`` linked to an empty cache folder. Make rebuilt the 770 MHz grade from the RTL with the spare cells, the
800 and 850 MHz grades by their rounds, revision 800b by its functional ECO on the new 800 MHz layout and
revision 800c by its metal-only ECO on the routed 800b layout. It then ran the grades' sign-off runs in one lane,
and in a second lane the revisions' builds and, side by side, their sign-off runs and the own checks.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

How the run went:

- A first start at commit 8ac3082 stopped after 20 minutes. Its second lane inherited make's job slots and ran
  800b's change report before 800b's layout existed. Commit b70ef6b runs each lane's own steps one at a time,
  and the run was started again from an empty build.
- In the second start the 800b sign-off run was killed by the kernel for memory at 20:19, 24 minutes in. It ran
  beside the 770 MHz sign-off run and the fault runs' compiles, three at a time (``dmesg``: ``Out of memory:
  Killed process 5408 (python3)``, 10.5 GB resident). Make went on with the grades' lane and the own checks,
  which all passed, and ended with exit 2 for the killed run.
- Once the own checks had ended, ``make -j 1 signoff-800b`` and then ``make -j 1 signoff-800c`` ran in the same
  build folder from the same clone (20:38), beside the grades' lane. The verdicts above for 800b and 800c come
  from these runs. Nothing was rebuilt in between, so they read the layouts that the make run built.
- Commit 669533b then moved the own checks ahead of the revisions' sign-off runs in their lane, so that no
  sign-off run shares the memory with the compiles. That order has not run as one ``make signoff``.

``lock`` and ``goals`` passed in all five configurations. ``record`` wrote the figures of all five to
``runs/signoff.csv``. The own checks passed (``make own-checks``, in the run's log): floorplan, clock reports of
the 770, 850 MHz, 800b and 800c layouts, SLVT share, scan shift and four-state reset of the base, 800b and 800c
netlists, the rounds' and revisions' change reports, the spare-cell report of every layout against the 770 MHz
one and its fault cases, ``unchanged-800b``, the leakage reports, the fault runs of 800b and 800c, and the fault
cases of 800c's own checks.

The base
--------

Two things went into the base, and every grade and revision was rebuilt on it (specification, Spare cells and
Revision cells).

- **Revision cells.** ID[7:0] comes from eight ``tob_revision_bit`` wrappers of a tie-high and a tie-low cell
  each (commit 096a5a7). This is an RTL change after freeze, for release 1.4's listed item that the ID register
  did not tell 800b from the 800 MHz grade. Synthesis gives 58,384 cells against 57,989. ``make eq-previous``
  proved the new netlist equal to release 1.4's, register by register (exit 0), and the same job on release
  1.4's netlist with one gate inverted ended with exit 1.
- **Spare cells.** The spare stage runs inside placement after global placement. The grid gives 72 clusters of
  1,046 cells (38 clusters with a clock gate): 59 grid points are free, 13 move off a macro's cut and 9 get
  none. The pin channels keep their clusters, since repair and legalization had put 149 to 356 cells into each
  of them. The estimate of about 50 clusters had left those 15 points out.

Spare-cell report of the 770 MHz layout (``make spare-report``)::

    spares: 1046 cells in 72 clusters
    AND2x2 72, AO22x1 72, BUFx4f 144, ICGx2 38, INVx2 144, NAND2x1 144, NOR2x1 144, OA21x2 72, OR2x2 72,
    SDFHx1 72, TIELOx1 72
    farthest cell: _082359_, 18.36 um from the cluster at (216.11, 90.99) (limit 20 um)
    spare_report: PASS

The 800 and 850 MHz layouts have the same spares at the same places. 800b's farthest cell is a new one,
``eco800b_073239``, 18.67 um from its cluster. The report was seen failing on five edited layouts (a spare
moved, a spare of another master, an input off its tie, a spare on a chain, a cell 20.2 um from every cluster),
and the change report on a moved spare, a changed master and a rewired spare not named as used.

The early sign-off run on the first spared 770 MHz layout (``early_spares``, the checks that spares and ties
could trouble) passed ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``electrical``. The sign-off command
has no checks named ``netlist`` and ``fanout``. ``structure`` holds the netlist's findings and ``electrical``
holds the fanout limit.

What the spares cost:

- The clusters shift the placement a little, and the tree and finish stages add more hold buffers: 4,043 in the
  770 MHz layout against 3,266 in the same flow without spares. Hold at FF is 1.5 ps lower in every grade.
- Insertion at the latest sink is 316.3 ps at SS with 41.9 ps of skew (clock report of the 770 MHz layout),
  against 302.8 and 41.2 ps in release 1.4, still under 350 and 80 ps.
- The 770 MHz leakage recovery stops at its 40 ps floor, as before. Its sign-off setup slack is +41.3 ps against
  +51.4 ps.
- The 850 MHz round started at -63.8 ps (release 1.4: -66.9 ps). Sizing alone left ``u_ingress.lad_ev_op[0]`` at
  -47 ps, so the round also buffered: 1,399 added, 2 moved and 6,628 resized. That is 1,903 touched against the
  770 MHz layout (2.71% of the 4% budget), where release 1.4 moved 22. A trial with a larger area allowance made
  no difference, and the round closes within its budget, so its script was left as it is.

The grades and revisions against release 1.4
--------------------------------------------

Sign-off figures of ``release15``, with release 1.4's in brackets:

======= ============== ============= ============== ============= ==================== =====
grade   setup, SS (ps) hold, FF (ps) power, TT (mW) IR drop       change               SLVT
======= ============== ============= ============== ============= ==================== =====
770 MHz +41.3 (+51.4)  +9.2 (+10.8)  40.90 (40.95)  1.76% (1.73%) -                    3.78%
800 MHz +12.6 (+17.1)  +9.3 (+10.8)  41.54 (41.59)  1.80% (1.77%) 2 moved, 371 resized 3.90%
850 MHz +32.2 (+16.3)  +9.3 (+10.7)  42.93 (42.81)  1.87% (1.83%) 1,903 touched        9.71%
800b    +7.4 (+14.9)   +10.5 (+10.8) 41.61 (41.65)  1.80% (1.77%) 501 touched (472)    3.88%
800c    +7.4           +10.5         41.53          1.79%         0 touched            3.88%
======= ============== ============= ============== ============= ==================== =====

The 850 MHz grade touched 1,903 instances against the 770 MHz layout and resized 6,628. 800c rewired 13 nets.

Synthesis gives 58,373 cells for the grades as the sign-off command counts them (release 1.4: 57,978), 58,381
for 800b's patched RTL (60,330) and 58,382 for 800c's. Insertion at the latest sink is 316.3 to 316.7 ps at SS
in the five layouts (release 1.4: 302.8 ps), with 41.9 to 42.1 ps of skew. The standard cells leak 0.139 mW at TT in the 770
MHz layout and 0.192 mW in the 850 MHz one, whose round added buffers and SLVT cells (release 1.4: 0.140 and
0.145 mW).

800b's worst setup path is ``u_gate.u_reject_fifo.valid`` to ``u_release.active[78]`` (+7.4 ps), which the
change did not touch. It reads +12.6 ps in the 800 MHz grade, and its routing is the same, so the loss is
probably coupling from rerouted nets nearby. This was not confirmed.

Revision 800b on the new base
-----------------------------

- ID bit 0 moves to its wrapper's tie-high cell, and the two tie cells swap nets, so the tie-low keeps a net
  without loads. The first version left it with no net, and the sign-off comparison of 800c then counted that
  cell as added.
- The seven ``clk`` chains are cut again after the new flip-flops are stitched. Chains 0 to 5 have 2,165
  flip-flops and chain 6 has 2,160 (release 1.4: 2,220 and six of 2,155). 18 scan pins were rewired, and the new
  hops are 0.9 to 8.6 um long. ``scan-check-800b`` now fails unless the chains are equal within six, and it
  failed on release 1.4's chains.
- Spares and revision cells keep their dont_touch. The stage's chain search and its sweep of dead gates leave
  them out by name (design review R15-3). Run on the spared base, release 1.4's stage stopped in its chain
  search on a spare's tie cell.
- Synthesis of the patched RTL now builds the new counter's increment as a ripple 33 gates deep, which missed
  setup by 6.9 ps at ``release_count[31]`` in trial ``try_timing``. The stage builds the 32 D pins as a carry
  look-ahead over groups of four (about 130 cells, seven gates deep) and sweeps the copied ripple. Both
  equivalence checks prove it.
- A term's own input was caught as a read-multiplexer pin on the new base and formed a combinational loop, which
  the equivalence check rejected. The pins that take a term are now listed before any term is added. Release
  1.4's stage had the same fault, which its netlist did not trigger.

From the stage's log::

    eco-800b: ID bit 0 now on u_regport.g_revision\[0\].u_bit.u_hi, 1 loads
    eco-800b: 65 flops stitched ahead of u_regport.core_rdata\[20\]$_DFFE_PP_
    eco-800b: 18 scan pins rewired for chains of 2165
    eco-800b: 94 cells swept
    eco-800b: 500 added, 0 removed, 13 resized, 0 moved, 706 nets to route
    eco-800b: after the change, setup 10.6 ps tns 0.0 ps at SS, hold 11.0 ps at FF

The change report counts 501 touched against the 800 MHz layout, under the limit of 686, with every spare in its
place and none rewired.

Revision 800c, a metal-only ECO
-------------------------------

``make eco-800c`` rewires the routed 800b database. ``scripts/status_terms.py`` simulates the 800b netlist on
random patterns and finds the nets that carry the term's pieces. No single net is the STATUS decode, so the term
takes three spares of cluster ``spare_03_00``, 9.0 um from the register's D pin (specification, Metal-only ECO
(revision 800c))::

    instance            master    pin  joined net        distance um
    spare_03_00_nand0   NAND2x1   A    _024864_          14.0
    spare_03_00_nand0   NAND2x1   B    _024971_          14.2
    spare_03_00_nor0    NOR2x1    A    eco800b_013878    22.1
    spare_03_00_nor0    NOR2x1    B    eco800c_term_0     0.9
    spare_03_00_ao22    AO22x1    A1   eco800c_term_1     2.1
    spare_03_00_ao22    AO22x1    A2   _031758_          13.8
    spare_03_00_ao22    AO22x1    B1   _035684_           9.4
    spare_03_00_ao22    AO22x1    B2   _035684_           9.4
    core_rdata[1]       SDFHx1    D    eco800c_term_2     9.3

ID bits 0 and 1 move to their other tie cells. 13 nets were rewired and 11 routed again. No cell was added,
removed, moved or resized, fill and taps included (846,678 instances before and after). The stage needed no
timing repair. The register's D has 257.3 ps of setup and 57.9 ps of hold slack in the stage's own timing.

Routing keeps every other net. A scratch session reads the patched DEF, holds every other net as special wiring,
and routes only the changed nets, keeping their old wiring for the router to patch. A changed net that ends up
above M4 is routed again with M4 as its top layer, and the term prefers nets that have no wire above M4. The new
wiring is spliced into the 800b DEF. Routing the changed nets afresh with M4 as the top layer was tried first,
on release 1.4's 800b layout with one NAND2's inputs swapped: a net that had M5 wire lost its M5 and V4 shapes,
and the report failed it. In a later trial the new branch to a net with M5 wire went up to M5, so the term now
prefers nets without such wire.

The masks of the change, from ``metal_eco_report.txt``::

    layers whose shapes changed (the masks of the change):
      M1 11 nets, V1 11 nets, M2 11 nets, V2 10 nets, M3 10 nets, V3 8 nets, M4 8 nets

M5 to M9, V4 to V9 and Pad are unchanged, and the configuration's ``[frozen]`` table holds them with base layers,
placement, pins, pin order, outline, ports and the clock tree. Its footprint goal is 0 and was met.

The own report was seen failing on a cell moved by one site, a resized spare, a removed filler, a changed M5
wire, a changed net left off the splice list and a router violation report that is not empty, and the term
search on a netlist that already has the term.

The fault runs
--------------

``scripts/run_faults.sh REVISION`` replaces ``run_faults_800b.sh``. It runs the cases side by side
(``FAULT_JOBS``, 3 in the own-check lane), each a single-threaded simulation built without optimization. In
``release15``, 800b's 12 cases took 644 s and 800c's 7 took 596 s, against about 95 minutes for 800b's six in
``release14``.

800b: the five earlier faults fail as before, and five faults are new:

================================ ================================================ ==========
fault                            case it fails                                    run
================================ ================================================ ==========
``carry_stops_at_bit_30``        the wrap to 0 after 0xFFFFFFFF                   reset_core
``pending_survives_core_reset``  a core reset after a write not yet in effect     regs
``write_dropped_in_init_sweep``  a write held across a core reset                 regs
``written_cleared_by_cfg_reset`` a write lost to a ``cfg_clk`` reset while        reset_cfg
                                 another value waits behind a held release
``load_beats_write``             a second write racing the first one's load       regs
================================ ================================================ ==========

- The ``cfg_clk`` reset that takes a request down before the core samples it has no plausible fault. Every path
  from ``reg_req`` into the block starts at a ``cfg_clk`` register, and the core samples a registered request
  within a few ``clk`` cycles, so such a write is one whose request no ``cfg_clk`` edge saw. Only an
  asynchronous capture of ``reg_req`` could take it. The interface now says so. The new step instead loses a
  write while another value waits.
- Step 1 no longer depends on the seed. Every other write during traffic waits for a release shown with ready
  held low, and ``write_while_waiting`` failed reset_core at each of seeds 1 to 12, while the patched RTL passed
  at all 12.

800c: the unpatched 800b RTL with the 800c bench and five faults each fail at least one run, and the patched RTL
passes all three:

============================ ================================================ ===============
fault                        step that fails                                  runs
============================ ================================================ ===============
unpatched 800b RTL           ID against 0x534E0102                            all three
``revision_left_01``         ID against 0x534E0102                            all three
``status_stuck_zero``        STATUS[1] while a written value waits            regs, reset_cfg
``status_follows_write``     STATUS[1] while a written value waits            regs, reset_cfg
``status_compares_values``   STATUS[1] 0 with no write outstanding            all three
``status_one_cycle_late``    STATUS and RELEASES reads racing the transfer     regs
============================ ================================================ ===============

Diff of ``tb/`` against release 1.4 (``git diff --stat 508c012 -- tb/``), additions only::

     tb/tob_tb.sv     | 1 +
     tb/tob_tests.svh | 7 +++++++
     2 files changed, 8 insertions(+)

They check ID against the interface's 0x534E0100 as a literal (the bench compared it with the RTL package's own
constant) and STATUS[31:1] as 0 after a reset. Both were seen failing, the first on the 800b RTL. 800b's bench
patch adds its literal ID, STATUS reading 0x1 while a write waits, and the steps above. The patched tree is
release 1.4's with lines added. 800c's bench patch adds its literal ID and the STATUS[1] checks, and changes two
lines of 800b's patch: the ID literal and 800b's STATUS check, which becomes the check for STATUS[1] = 1.

CI
--

CI took 1,444 s in release 1.4. Timed one step at a time, nearly all of the rise was the build of 800b's bench:
its main initial block is one function of 176,086 lines, which the compiler took about 12 minutes to optimize.
The bench runner now builds without optimization (about 75 s), and the runs take about five times longer, still
seconds each, with the same verdicts, cycle counts and figures. The sign-off command's bench, mutants and
coverage run in a lane of their own beside the other steps, each step prints its log and wall time, and threads
are pinned for each step.

``.ci/run`` in a clean clone of commit 669533b with an empty HOME gave ``13 passed, 0 failed`` in 704 s, beside
the last two sign-off runs of ``release15``. ``ci-bench`` took 602 s and set the total, and the 800c lint and
bench steps took 6 and 195 s. An earlier clean clone at commit 8ac3082 gave 13 passed in 627 s. Later commits
change documents and records only.

Not run or not checked
----------------------

- The protocol models (``make model``, outside CI and sign-off).
- The 800b and 800c sign-off runs ran after ``make signoff`` had ended, in its build, as described above. The
  order of commit 669533b, with the own checks ahead of the revisions' runs, has not run as one ``make signoff``.
- The STATUS checks after a core reset, in the ``cfg_clk`` sweep and against a racing write were not each seen
  failing, since every fault stops at its first failing check. The chain cut's swap for a chain that would end
  on a synchronizer's first stage never ran, since no cut landed there.
- A STATUS[1] of 1 after a write repeated after a core reset cannot be seen at the ports: the output register is
  empty after the reset, so the value takes effect in the next cycle.
- The new bench steps ran in Verilator only, not in the simulator.
- The spare flip-flops are held only after the clock tree, as design review R15-1 asks, because a held
  flip-flop can stop the tree builder. No log of this release shows that stop, and a trial with them held
  before the tree built without it (specification, Spare cells, Stage).
