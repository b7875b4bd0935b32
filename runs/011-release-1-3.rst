Release 1.3
===========

Run ``release13``: ``make signoff THREADS=8`` in a clean clone of commit c27597c beside the locked limits and the
locked testbench, with ``build`` linked to an empty cache folder. Make rebuilt the 770 MHz grade from the RTL,
the 800 MHz grade by its ECO round on the 770 MHz layout and the new 850 MHz grade (1.176 ns) by its round on
the 800 MHz layout, ran ``signoff run`` with ``--record`` on the three configurations, one after the other, and
then ``make own-checks``. No RTL or test changed.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed in all three, since the clone stood beside the locked limits and testbench, and ``goals`` passed
in all three. ``record`` wrote the 850 MHz figures to ``runs/signoff.csv`` for the first time. Make ended with
exit 0 after 128 minutes, and ``make own-checks`` passed every check, among them both clock reports, the change
report and SLVT share of both rounds, and both leakage reports. The 770 and 800 MHz figures are exactly those of
release 1.2, and the 850 MHz round repeated the working-tree round below cell for cell (1,628 resized, 22
moved).

Diagnosis at 1.176 ns
---------------------

Before any change, the routed 800 MHz database, rebuilt in the working tree from release 1.2's scripts (the same
cells as release 1.2), was timed at 1.176 ns by
the sign-off command's timing check alone, ``signoff run signoff/snipefly_tob_850.toml --only timing --out
diag850``, with ``build/eco850/final`` linked to the 800 MHz layout. Its extraction gave::

    fail setup/func/SS: -0.056928 ns (at least 0), u_gate.capture[86]$_DFF_P_/QN to
         u_gate.u_release_fifo.head[21]$_SDFFE_PP0P_/D; 3202 of 32245 endpoints miss, by 61.4 ns in all
    figures: period_ns=1.176 setup_slack_ns=-0.056928 hold_slack_ns=0.010762

Hold at FF, the electrical checks, the clocks and the SDC checks all passed. ``scripts/path_classes.tcl`` then
read the same SPEF (``diag850/parasitics/SS.spef``) one corner a session::

    make path-classes CLASS_DB=build/eco/final/layout.odb CLASS_SPEF=diag850/parasitics/SS.spef \
      CLASS_CORNER=slow CLK_PERIOD_PS=1176 CLASS_OUT=diag_slow.txt

It found 3,443 failing endpoints at SS, since it also counts the clock gates' enable checks, and none at FF. The
specification (Speed grades) gives its table by class. The worst path of all runs from the gate's capture
register through a chain of 15 OA stages (mostly OA222 and OA332) into the release ring::

    u_gate.capture[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      0.3165  launch, behind the capture gate
    _071405_/Y (OA222x2_ASAP7_75t_R)               0.0516    0.5497
    _071408_/Y (OA222x2_ASAP7_75t_L)               0.0376    0.6889
    _079170_/Y (OA222x2_ASAP7_75t_SL)              0.0323    0.9310
    _082866_/Y (INVx6_ASAP7_75t_R)     35 loads    0.0460    1.2485
    hold13202/Y (BUFx2_ASAP7_75t_L)                0.0213    1.4575  data arrival
    u_gate.u_release_fifo.head[21]$_SDFFE_PP0P_/CLK           1.4366  capture, 56 ps before launch
                                                             -0.0569  slack (VIOLATED)

What the classes showed, in short:

- Every class missed by 21 to 57 ps, with 900 to 1,060 ps in cells and 12 to 62 ps in wires. No class needed
  buffering of long wires.
- Every worst path held 8 to 16 RVT cells, each of which loses about 14 ps against LVT at SS. RVT back to LVT
  could close every class alone and costs no SLVT budget.
- The gated launch clocks arrive 32 to 57 ps after ungated capture clocks. The tree is frozen, so the logic
  takes that up.
- An SLVT flip-flop would clock out 14 ps sooner than the LVT one. It was not needed, and the rounds keep
  registers as frozen.

No class was found out of reach of the ECO's rules, so the first round was run with the 800 MHz grade's script
unchanged. It was started once the class table had been read from ``diag850``'s extraction, while that run was
still finishing its checks of clocks and constraints, and its slack item later agreed with the table (-56.9 ps
against -57.3 ps).

Round 1
-------

``make eco-850`` ran ``flow/eco.tcl`` at 1.176 ns on the 800 MHz layout. From its log::

    eco: before the round, setup -66.9 ps tns -140785.9 ps at SS, hold 10.9 ps at FF and 32.3 ps at SS
    eco: 0 added, 0 removed, 1628 resized, 0 moved, 130 nets to route again
    eco: 22 cells added, removed or moved, against a budget of 2743
    eco: round 1 setup 9.9 ps tns 0.0 ps hold 10.9 ps, 0 router violations, 25 s

The flow's extraction read 10 ps worse than sign-off's before the round. The 22 cells are resized cells that
legalization moved. The round's netlist was proved equal to the frozen 770 MHz netlist and to the RTL. Judged by
the timing check alone (run ``r1_850``), it passed every timing item: setup +16.3 ps at SS, hold +10.7 ps at FF.
The power and IR checks alone (run ``pw850``) then read 42.81 mW at TT and 1.83% of drop, under the grade's
goals of 55.5 mW and 2.84%. No second round was needed, and no further attempt with another approach.

================================ ============ ========== ========== ============ ============ ========
round at 1.176 ns                setup at SS  TNS        hold at FF moved, added  resized      SLVT
================================ ============ ========== ========== ============ ============ ========
800 MHz layout (``diag850``)     -56.9 ps     -61.4 ns   +10.8 ps   0            393          4.75%
round 1 (``r1_850``)             +16.3 ps     0          +10.7 ps   22, 0        1,972        5.19%
================================ ============ ========== ========== ============ ============ ========

Counts are against the frozen 770 MHz layout. Round 1 itself swapped 1,267 cells from RVT to LVT, 214 from LVT
to SLVT and 86 from RVT to SLVT, and gave about 60 a new size. The standard cells now leak 0.145 mW at TT (0.140
at 770 MHz), 0.092 mW of it in SLVT cells.

Release figures
---------------

============ ========== ========== ========== ========== ========= ======= ========
grade        setup, SS  hold, FF   power, TT  IR drop    SLVT      moved   resized
============ ========== ========== ========== ========== ========= ======= ========
770 MHz      +51.4 ps   +10.8 ps   40.95 mW   1.73%      4.67%     -       -
800 MHz      +17.1 ps   +10.8 ps   41.59 mW   1.77%      4.75%     0       393
850 MHz      +16.3 ps   +10.7 ps   42.81 mW   1.83%      5.19%     22      1,972
============ ========== ========== ========== ========== ========= ======= ========

At 850 MHz the worst setup path now starts at a port, ``mc_release_ready`` into the release ring (+16.3 ps), and
the worst register path has more slack. The power rose by 1.22 mW from 800 MHz, of which the clock took 0.31,
the flip-flops 0.29, the logic 0.20 and the macros' Liberty power 0.42 mW, all in proportion to the clock,
while leakage rose by 0.005 mW (``excerpts/power_release13_850.rst``). The clock report of the 850 MHz layout
reads 0.1 ps later than the 770 MHz one at each corner, from the resized loads on the leaf nets::

    SS     clk        15096    449      261.7      302.9     41.2      266.2  pass
    TT     clk        15096    449      207.8      240.5     32.7      211.1  pass
    FF     clk        15096    449      179.9      209.7     29.8      185.4  pass

``excerpts/`` holds the three runs' timing and IR excerpts. The layout pictures did not change, since they are
drawn from the 770 MHz layout.

Not run or not checked
----------------------

- The protocol models (``make model``, outside CI and sign-off).
- ``diag850``, ``r1_850`` and ``pw850`` each ran only the checks named. The whole check set ran in ``release13``.
- The study of mutant 97 (design review C3, ``signoff/pending``) ran the mutation check alone, and the bench in
  scratch copies of the RTL from zero, all-ones and random start states, under the check's own build and both
  simulators. It proposed a test step but did not write it, since the testbench is locked.
- The allocation bitmap's assertion that fires before reset from an all-ones start (design review C4) was seen
  in that study and not examined further.
