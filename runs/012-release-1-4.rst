Release 1.4
===========

Run ``release14``: ``make signoff THREADS=8`` in a clean clone of commit 508c012 beside the locked limits, with
``build`` linked to an empty cache folder. Make rebuilt the 770 MHz grade from the RTL, the 800 and 850 MHz
grades by their rounds, and revision 800b by its functional ECO on the 800 MHz layout, ran ``signoff run`` with
``--record`` on the four configurations, one after the other, and then ``make own-checks``.

A first start of the same run at commit f99b2a3 stopped after 17 minutes, at the 800b equivalence against the
RTL. Its recipe took the path of the patched synthesis stages when make read the file, before a fresh build had
made that folder, and copied ``/synth/stages``. The working tree had the folder from earlier runs, so it had
not shown. Commit 5d42cf5 moved the lookup into the recipe, and the run was started again from an empty build.
That second start had signed off the 770 and 800 MHz grades (the same verdicts and figures as below) when the
machine was shut down, which ended the run and emptied the cache folder that held its build. Commits 69c49ed and
508c012 add the own check ``unchanged-800b``, and the run was started a third time, from an empty build, at
commit 508c012.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` and ``goals`` passed in all four configurations. ``record`` wrote the figures of all four configurations
to ``runs/signoff.csv`` and compared none: the three grades' rows came out unchanged, and revision 800b's rows are
new. Make ended with exit 0 after 262 minutes (07:52 to 12:14 UTC), of which ``make faults-800b`` took about 95
(its six cases one after the other). ``make own-checks`` passed every check, ``unchanged-800b`` among them
(outline, 11 macros, pins and both supply nets of the 800b layout equal to the 800 MHz layout's). The 770, 800 and
850 MHz figures equal release 1.3's: the excerpts that ``scripts/signoff_excerpts.py`` writes from the three runs
differ from release 1.3's in the run name alone, and their synthesized cells, cell area, power, slacks and clock
reports are the same. The 800b figures equal those of trial ``so800b_b`` (setup +14.9 ps, hold +10.8 ps, 41.65 mW,
472 cells touched).

The change
----------

Revision 800b makes SEQUENCE writable and gives RELEASES its own counter. The specification (Functional ECO) and
the interface (Registers, Where requests meet) were written first. A review of that text by reading, from the
interface, the specification and the change, found seven faults with failing cases, among them the release
that enters the output register at the edge that serves the write, a second write served in the cycle in which
the first loads, and the window that the ports show. The text was changed for each of them (commit 0c27b84).
That review ran after the RTL patch had been written (commit e832ca3), and the patch already did what the
corrected text says, so it did not change. The three findings of the change's own review are design review
rows R14-1 to R14-3.

The RTL patch (``eco/800b/rtl.patch``) adds ``seq_written`` (32 flip-flops in the register port, loaded like
SCRATCH), ``seq_pending`` and a 32-bit ``release_count`` behind its own ``tob_clock_gate`` in the gate, and
changes ``seq_next``'s next state and the read multiplexer. Synthesis of the patched copy with the frozen script
gives 60,330 cells and 15,237 registers, 65 more than the frozen netlist.

The bench patch (``eco/800b/tb.patch``) makes the reference model take each release's number from the writes
whose serving window lies before it, and adds the steps to test=regs (a write behind a burst of transfers with
``mc_release_ready`` toggling, a write behind a release held with ready low for longer than the access, two
writes before the first takes effect, a core reset after a write and after one not yet in effect), to
test=reset_core (the write of 0xFFFFFFFF and the wrap to 0, writes during sustained traffic) and to
test=reset_cfg (a ``cfg_clk`` reset during a write with the core idle, once after the core must have served it,
once before it can sample it, and at each of 10 edges of the handshake, where either outcome may stand but
RELEASES must not change). RELEASES and SEQUENCE are read back after each. All 12 runs pass on the
patched RTL in Verilator and in the simulator, the unpatched bench still passes on the unpatched RTL, and the
workload still gives 500 events and 1,000 releases per kcycle and 10 cycles from print to
release.

``make faults-800b`` (``scripts/run_faults_800b.sh``) runs the three runs on the unpatched RTL and on five
planted faults of the patched RTL (``eco/800b/faults/``), and needs each to fail at least one. Three faults are
the ones the review named (RELEASES read from the sequence counter, the counter's gate without reset, a load
while a release waits). Two more were added because none of those fails the burst step or the two-write step
first: a load held off by transfers, and a second write dropped. From run ``release14``:

``build/faults_800b/summary.txt``, each failing line cut at 114 characters::

    patched                  +test=regs                 BENCH PASS
    patched                  +test=reset_core +seed=3   BENCH PASS
    patched                  +test=reset_cfg +seed=4    BENCH PASS
    unpatched                +test=regs                 BENCH FAIL test=regs cycle=2861 time=3714000: register 0008...
    unpatched                +test=reset_core +seed=3   BENCH FAIL test=reset_core cycle=59148 time=76774000: regis...
    unpatched                +test=reset_cfg +seed=4    BENCH FAIL test=reset_cfg cycle=6644 time=8624000: register...
    releases_from_sequence   +test=regs                 BENCH FAIL test=regs cycle=3015 time=3914000: register 0010...
    releases_from_sequence   +test=reset_core +seed=3   BENCH FAIL test=reset_core cycle=59225 time=76874000: regis...
    releases_from_sequence   +test=reset_cfg +seed=4    BENCH FAIL test=reset_cfg cycle=6798 time=8824000: register...
    releases_gate_no_reset   +test=regs                 BENCH FAIL test=regs cycle=24687 time=32044000: register 00...
    releases_gate_no_reset   +test=reset_core +seed=3   BENCH FAIL test=reset_core cycle=2121 time=2754000: registe...
    releases_gate_no_reset   +test=reset_cfg +seed=4    BENCH PASS
    second_write_dropped     +test=regs                 BENCH FAIL test=regs cycle=23632 time=30674000: register 00...
    second_write_dropped     +test=reset_core +seed=3   BENCH PASS
    second_write_dropped     +test=reset_cfg +seed=4    BENCH PASS
    transfer_blocks_load     +test=regs                 BENCH FAIL test=regs cycle=22062 time=28636000: cycle 22062...
    transfer_blocks_load     +test=reset_core +seed=3   BENCH PASS
    transfer_blocks_load     +test=reset_cfg +seed=4    BENCH PASS
    write_while_waiting      +test=regs                 BENCH FAIL test=regs cycle=22651 time=29400000: mc_release_...
    write_while_waiting      +test=reset_core +seed=3   BENCH FAIL test=reset_core cycle=61295 time=79560000: mc_re...
    write_while_waiting      +test=reset_cfg +seed=4    BENCH PASS

Every variant but the patched RTL fails at least one run, and the patched RTL passes all three, so the check
passed.

Each new step and the run that shows it failing:

==== ============================================== ========================================
step what                                           fails on
==== ============================================== ========================================
1    16 writes during traffic, ready at 20%         ``write_while_waiting``, reset_core
2    a write during a burst of transfers            ``transfer_blocks_load``, regs
3    a write behind a release held with ready low   ``write_while_waiting``, regs
4    two writes before the first takes effect       ``second_write_dropped``, regs
5    a write of 0xFFFFFFFF and the wrap             unpatched RTL, reset_core
6    SEQUENCE and RELEASES read back after each     ``releases_from_sequence``, all three runs
7    core reset after a write                       ``releases_gate_no_reset``, regs
8    ``cfg_clk`` reset during a write, core idle    unpatched RTL, reset_cfg
==== ============================================== ========================================

What these runs do not show:

- Step 8's case in which the reset takes the request down before the core samples it cannot fail on any of
  these variants, since none of them samples it. Only the case that must take effect is seen failing.
- Step 5 fails on the unpatched RTL's read-back of 0xFFFFFFFF, not on the wrap to 0 itself.
- Step 7 is seen failing only for the reset after a write in effect. The reset after a write not yet in effect,
  and the write held across the reset, have no fault that fails them.
- Step 1 depends on the seed. With ready at 30% and 6 or 12 writes, ``write_while_waiting`` passed reset_core.

The ECO on the routed 800 MHz layout
------------------------------------

``flow/eco_800b.tcl`` starts from ``build/eco/final`` with its SPEF. ``scripts/eco_cones.py`` walks the patched
netlist back from the 66 new registers and clock gate to other registers and ports, and finds 249 cells in their
cones. The stage creates those cells, connects each cone input to the nearest net of that register's or port's
buffer tree with the right polarity, places the copy by its connections, and then makes the two term patches
(one OA21 and one NAND2 ahead of each ``seq_next`` D pin, an AO22 pair on each of the 32 read-multiplexer pins
through which ``seq_next`` reaches its bit of ``core_rdata``). No existing cell lost its loads, so none was
swept. From its log::

    eco-800b: before the change, setup 7.1 ps tns 0.0 ps at SS, hold 10.9 ps at FF
    eco-800b: 315 cells and 315 nets copied from the patched netlist
    eco-800b: 32 read-multiplexer pins take the new terms
    eco-800b: 65 flops stitched ahead of u_store.u_records.g_entry\[0\].client_id\[3\]$_DFF_P_
    eco-800b: 0 cells swept
    eco-800b: after the edit, setup -575.3 ps tns -34716.0 ps at SS, hold 6.5 ps at FF
    eco-800b: 470 added, 0 removed, 5 resized, 0 moved, 629 nets to route
    eco-800b: after the change, setup 10.4 ps tns 0.0 ps at SS, hold 10.9 ps at FF

Before repair, the load condition drove 64 pins from one AND3 and the pending flag 64 more, which gave the
-575 ps. ``repair_design`` buffered them (6 buffers), ``repair_timing`` resized 4 cells, and hold repair to the
flow's 6 ps margin added 15 buffers on the scan hops into and out of the new chain segment. Then only the 629
changed nets were routed again, with no router violation. The equivalence check proved the result equal to the
patched netlist, register by register, and to the patched RTL.

Footprint against the routed 800 MHz layout (``make eco-report-800b``, sign-off figures)::

    frozen cells 68598, cells now 69068 (taps and fill aside)
    change       cells    share
    added          470    0.69%
    removed          0    0.00%
    moved            2    0.00%
    resized          5    0.01%
    unchanged    68593   99.99%
    touched        472    0.69%  (added, removed or moved; limit 1.00%, 685 cells)
    SLVT 3261 of 69057 standard cells, 4.72% (limit 28.00%)
    added by master:
        131  INVx1_ASAP7_75t_L
         65  SDFHx1_ASAP7_75t_L
         64  AO22x1_ASAP7_75t_L
         34  AO32x1_ASAP7_75t_L
         32  AND2x2_ASAP7_75t_L
         32  NAND2x1_ASAP7_75t_L
         32  OA21x2_ASAP7_75t_L
         28  OA211x2_ASAP7_75t_L
         22  BUFx2_ASAP7_75t_L
          4  OR2x2_ASAP7_75t_L
          3  BUFx4f_ASAP7_75t_L
          3  NOR2x1_ASAP7_75t_L
          2  AND3x1_ASAP7_75t_L
          2  AND4x1_ASAP7_75t_L
          2  BUFx4_ASAP7_75t_L
          2  BUFx6f_ASAP7_75t_L
          2  INVx2_ASAP7_75t_L
          1  AND3x1_ASAP7_75t_SL
          1  AND5x1_ASAP7_75t_L
          1  AO21x1_ASAP7_75t_L
          1  AO33x2_ASAP7_75t_L
          1  AOI211x1_ASAP7_75t_L
          1  BUFx3_ASAP7_75t_L
          1  BUFx5_ASAP7_75t_L
          1  BUFx8_ASAP7_75t_L
          1  ICGx6p67DC_ASAP7_75t_L
          1  INVx2_ASAP7_75t_SL
    eco_report: PASS

Nets rerouted, by the sign-off ``frozen`` figures: 744. By role, the added cells are the 65 scan flip-flops
(SDFHx1, 32 for ``seq_written``, 32 for the counter, one for ``seq_pending``), the counter's ICGx6p67DC, the 249
cells of the copied cones (mostly INVx1 on register outputs, AO32 and AND2 for the loads and the incrementer, OA211
for its carry), 64 cells ahead of ``seq_next`` (OA21x2 and NAND2x1 for each bit), 64 AO22x1 on the read
multiplexer's terms, three cells of the load condition, three scan-enable buffers, and the 21 buffers of
the repairs (6 for fanout and slew, 15 for hold). The 5 resized cells are repair's, and the 2 moved cells are
resized cells that legalization moved.

The new counter sits beside the register port (x 74 to 80 um, y 16 to 25 um), next to ``seq_next`` and the read
multiplexer, and the transfer strobe is the one net that comes from the release ring at the east edge.

Trials
------

The first trial hung ``seq_written`` on a leaf net below a register gate, since the search for ungated leaf nets
walked through gates. The stage's log showed it before any check ran, and the search now stops at a gate.

The second trial (run ``so800b_a``, every check but the bench, coverage, mutants and gate-level simulation) kept
the patched netlist's ICGx2 for the counter and let the new scan enables join the ``scan_en`` tree's leaf nets::

    fail slew/func/TT: 93.356 ps (at most 60), u_gate.release_count[13]$_SDFF_PP0_/CLK; 32 of 15237 pins over
    fail slew/func/SS: 31 pins over; worst u_gate.release_count[13]$_SDFF_PP0_/SE 0.4497 ns (at most 0.32)

The clock report put the counter's flip-flops 37 ps after the latest sink (339.8 ps at SS, skew 78.2 ps). The
gate now takes the size of the register gate on the same leaf net (ICGx6p67DC), each group of new flip-flops gets
a scan_en buffer of its own, and hold is repaired to the flow's margin in every case. In the third trial (run
``so800b_b``, every check) only ``record`` failed, since ``runs/signoff.csv`` had no row for 800b yet.

============================== ========== ========= ========= ================ ============== =========
run                            setup, SS  hold, FF  clock     insertion, skew  electrical     verdict
============================== ========== ========= ========= ================ ============== =========
800 MHz layout (``release13``) +17.1 ps   +10.8 ps  pass      302.8, 41.2 ps   pass           PASS
``so800b_a``                   +15.7 ps   +10.8 ps  fail      339.8, 78.2 ps   fail (SE slew) FAIL
``so800b_b``                   +14.9 ps   +10.8 ps  pass      302.8, 41.2 ps   pass           record only
``release14``, 800b            +14.9 ps   +10.8 ps  pass      302.8, 41.2 ps   pass           PASS
============================== ========== ========= ========= ================ ============== =========

The worst setup path of 800b is the new counter's own carry, ``release_count[1]`` to ``release_count[30]``
(+14.9 ps). The worst hold path is unchanged. Power at TT is 41.65 mW (0.06 mW over the 800 MHz grade) and the
static drop 1.77%. The mutation check drew its mutants from the patched RTL and caught 29 of 30 and 20 of 20 in
control. The survivor is the ack merge mutant that the base configuration lists too.

Review findings on release 1.3
------------------------------

The store run now cancels one order in each of the 64 live-bit rows twice (design review C3). The mutation check
of the 770 MHz configuration catches mutant 97 in test=store at seed 6, and its pending row is gone. Every
assertion in ``rtl/`` judges state only after the first reset (design review C4). Synthesis of the changed RTL
gives release 1.3's netlist byte for byte, and all 12 bench runs pass from zeros and from an all-ones start.

Diff of ``tb/`` against release 1.3 (``git diff --stat c27597c 508c012 -- tb/``), additions only but for two
lines of the reset check, whose scan outputs are now masked under ``+netlist`` alone::

     tb/tob_tests.svh    | 73 +++++++++++++++++++++++++++++++++++++++++++++++++++++
     tb/tob_xcheck_tb.sv | 10 ++++++--
     2 files changed, 81 insertions(+), 2 deletions(-)

The 73 lines are the store run's live-row step. Revision 800b's bench changes stay in ``eco/800b/tb.patch`` and
touch ``tb/`` only in the copy under ``build/``. That patch replaces the model's stamp of each release's number
at the time it is expected by a choice at the time it is seen, which with no write in flight must equal the
running number, as before.

CI
--

``.ci/run`` in a clean clone of commit 508c012 with an empty HOME gave ``11 passed, 0 failed`` in 1,423 s, beside
the release run's build. Again in a clean clone of commit 7fce246 (this record's first commit), on an otherwise
idle machine, it gave ``11 passed, 0 failed`` in 1,444 s. CI passes, but it misses its 20-minute aim by about 4
minutes (release 1.3: 735 s). Only the total and the sign-off command's own step times were measured: in the
second run the mutation check ended 486 s into the bench step and the early sign-off's constraint checks took 177
s. The steps new in this release (the lint and the 12 bench runs of revision 800b's patched copy, and the store
run's live-row step, which every mutant runs) were not timed one by one, so their shares of the rise are not
known. Later commits change documents and records only.

Not run or not checked
----------------------

- The protocol models (``make model``, outside CI and sign-off).
- ``so800b_a`` ran the checks named above only. The whole check set ran in ``so800b_b`` and ``release14``.
- The text review of the change ran after the RTL patch was written, not before.
- CI took 1,444 s, over its 20-minute aim; the steps were not timed one by one.
- The ID register does not tell 800b from the 800 MHz grade.
