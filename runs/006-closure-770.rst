Closure of the 770 MHz stepping
===============================

Runs ``close1`` and ``close2`` are whole runs of ``signoff run signoff/snipefly_tob.toml -j 8`` on layouts built
with 8 threads by ``make final views picture eco views-800``. ``close1`` ran on the layout of commit 69d9652
and ``close2`` on that of commit 60d75da (the slew repair below), whose finish stage differs from the build only
in the wording of one log line. The starting point is run ``full2`` (run
run record *Second whole sign-off of the 770 MHz layout, and the 800 MHz ECO round*). ``before_recovery`` is ``--only power`` on the finish stage's DEF of the ``close2`` build, the same
layout before the leakage recovery.

Clock insertion
---------------

In ``full2`` the latest sink at SS arrived at 348.4 ps against the 350 ps limit. Timed without derates, every
register's clock arrived between 323 and 348 ps, gated and free branches alike, so no branch was late on its
own. Of the 348 ps, 108 ps were spent before the hub: the pin sat at the south-west corner, and the trunk ran
112 um north and 91 um east with three BUFx16f::

    clk_trunk_buf_0/Y   27.9   clk_trunk_buf_1/Y   69.3   clk_trunk_buf_2/Y  108.1   clkbuf_0_clk_trunk_2/A  110.2

The pin moved to the middle of the south edge, below the hub, so the trunk is 130 um with two buffers. Trunk
buffers are now spread evenly along the whole run, so a short last leg no longer gets a buffer of its own. The
macro clock buffers became BUFx12f, because a BUFx6f took 47 ps into the 25 fF macro pin and made two ladder
macros the latest sinks.

Hold at the fast corner
-----------------------

Hold was repaired with a 6 ps margin at global route, which read +6.05 ps there, and +0.97 ps after detailed
routing and extraction (sign-off +0.9 ps). The route stage now writes its extraction, and the finish stage
repairs hold on it with the same margin before fill: 358 hold buffers and 43 resized cells, of which 23 kept
new masters, and hold at the flow's extraction +9.4 ps.

Leakage recovery
----------------

The recovery stage swaps logic cells from LVT to RVT by slack with a 40 ps floor at SS (specification, Leakage
recovery). Flip-flops, clock cells and gates stay LVT::

    recover: start, setup 113.1 ps at SS, floor 40.0 ps, 0 slew or capacitance violations
    recover: 55598 candidates
    recover: margin 400 ps, 22118 swapped,   16 moved back, 22102 in RVT, setup 113.3 ps
    recover: margin 100 ps,  4586 swapped,    0 moved back, 49201 in RVT, setup 99.1 ps
    recover: margin  25 ps,   432 swapped,    6 moved back, 53028 in RVT, setup 40.3 ps
    recover: margin   0 ps,   331 swapped,  324 moved back, 53333 in RVT, setup 40.2 ps
    recover: end, 53333 cells in RVT, setup 40.2 ps at SS, 0 slew or capacitance violations

Leakage per corner from ``make leakage-report`` (no activity needed):

============================== =============== ============== ============== ==============
layout                         cells, TT (mW)  cells, SS (mW) macros (mW)    RVT / LVT / SLVT
============================== =============== ============== ============== ==============
finish stage, before recovery  0.0968          0.935          1.418          0 / 72,285 / 759
recovered                      0.0603          0.592          1.418          53,333 / 18,952 / 759
============================== =============== ============== ============== ==============

The standard cells lose 38% of their leakage at TT and 37% at SS. What is left is mostly in the 15,172
flip-flops and the clock tree, which stay LVT. The macros' stated leakage (typical view only) is 94% of the
block's leakage at TT and does not change, so the whole block gains little: sign-off's power at TT with the
testbench's activity is 63.06 mW before (leakage 1.527 mW, run ``before_recovery``) and 62.85 mW after
(leakage 1.483 mW, run ``close1``). The recovered layout is kept: it meets every bar of the first stepping,
and the ECO dry run below needed few changes.

Slew on the scan-enable tree
----------------------------

``close1`` failed ``electrical``::

    fail slew/func/SS: 85 pins over; worst u_store.u_records.g_entry[3].u_body_gate.u_icg/SE 0.3945 ns (at most 0.32)

The flow's constraints hold ``scan_en`` at 0, so its tree was never repaired for slew, while sign-off checks
slew in every mode. ``rebuffer303``, an INVx1 from placement repair, drove 70 um of wire to eight enables (338 ps
at LVT in the flow's timing once the case analysis is lifted) and became RVT in the recovery. The finish stage
now lifts the case analysis while it repairs the routed nets (2 cells resized, 1 buffer added), and the recovery
times the tree and moves back any RVT cell that drives, or feeds within three levels, a pin over its slew or
capacitance limit. ``close2`` passes ``electrical`` 13 of 13.

800 MHz dry run
---------------

``make eco`` on the recovered layout, before freezing::

    eco: before the round, setup -7.8 ps tns -1572.8 ps at SS, hold 10.3 ps at FF and 31.8 ps at SS
    eco: 0 added, 0 removed, 458 resized, 0 moved, 61 nets to route again
    eco: 6 cells added, removed or moved, against a budget of 2922
    eco: round 1 setup 10.0 ps tns 0.0 ps hold 10.3 ps, 0 router violations, 23 s

One round closed 1.25 ns with 6 cells moved (0.01% of 73,055) and 458 swapped back in place; SLVT rose from 759
to 881 cells (1.21%). The round's netlist was proved equal to the frozen netlist and to the RTL. Nothing in the
recovery had to change.

Figures
-------

``close2`` ended SIGNOFF FAIL with 28 checks passed and only ``record`` failed, because the run was not
recorded and its figures moved by more than 2% from ``full2``'s (setup slack 47 ps against 163 ps, wire
length 824,301 um against 845,953 um). ``close1`` had failed ``electrical`` and ``record``.

================================= =================== =================== =================
figure                            full2               close2              limit
================================= =================== =================== =================
setup slack, SS, 1.298 ns         +162.7 ps           +46.9 ps            0
hold slack, FF                    +0.9 ps             +10.1 ps            0
insertion / skew at SS            348.4 / 42.0 ps     310.7 / 44.8 ps     350 / 80 ps
static IR drop                    2.67% (18.7 mV)     2.39% (16.7 mV)     3%
power at TT                       63.38 mW            62.85 mW            -
leakage at TT                     1.533 mW            1.483 mW            -
SLVT share                        1.08%               1.04%               28%
placed cells                      71,480              73,044              -
utilization after layout          51.1%               51.0%               -
router and deck violations        0 / 0               0 / 0               0
mutants, all / control            26 of 30 / 16 of 20 26 of 30 / 16 of 20 26 / 14
================================= =================== =================== =================

Not run here: the 800 MHz sign-off of this build (run record *800 MHz stepping by timing ECO*), and the mutant survivors' new tests, which
came after ``close2``.
