800 MHz stepping by timing ECO
==============================

The rounds run on the frozen 770 MHz layout, which is the leakage-recovered layout of run record *Closure of the 770 MHz stepping*, with
``make eco`` (``flow/eco.tcl``, 8 threads). Each round times the layout with the previous round's extraction at
1.25 ns, repairs setup at SS to a 10 ps margin with Vt swaps and sizes first and buffers last, repairs hold at
FF only where the setup repair broke it, legalizes new and resized cells among locked ones, and routes again the
nets whose pins changed or moved. The budget is 4% of the frozen cells added, removed or moved over all rounds
(2,922 of 73,055); a swap in place is reported but not charged. The clock tree, its gates, the registers and the
macros are held as frozen. No RTL or test change was needed, so ``eco/`` holds no patch.

Round 1
-------

Before the round, the recovered layout missed 1.25 ns by 7.8 ps at SS (TNS -1,572.8 ps), as the recovery's
40 ps floor at 770 MHz less the 48 ps that every register path loses predicts. The worst paths ran through the
store's allocation bitmaps, the ladder's back banks and the gate's sequence counter, on chains of RVT cells::

    u_store.g_bank[3].u_alloc.allocated[131]$_SDFF_PP0_/D   1476.04  1483.88   -7.84 (VIOLATED)
    u_ladder.g_back_bank[5].bank[45]$_DFF_P_/D             1463.48  1471.20   -7.72 (VIOLATED)
    u_gate.seq_next[31]$_SDFFE_PP0P_/D                     1487.94  1495.46   -7.52 (VIOLATED)

    _069040_/Y (OA331x1_ASAP7_75t_R) 64.93   _069041_/Y (OA331x1_ASAP7_75t_R) 56.70   _069042_/Y (OA331x1_ASAP7_75t_R) 55.43

The round moved 458 cells back from RVT to LVT or SLVT, or to another size, in their places, and 6 of them moved
to legal sites. No buffer was added, and hold needed no repair::

    eco: 0 added, 0 removed, 458 resized, 0 moved, 61 nets to route again
    eco: 6 cells added, removed or moved, against a budget of 2922
    eco: round 1 setup 10.0 ps tns 0.0 ps hold 10.3 ps, 0 router violations, 23 s

``make eco-report`` on the round's layout against the frozen one:

=========== ======== ========
change      cells    share
=========== ======== ========
added       0        0.00%
removed     0        0.00%
moved       6        0.01%
resized     458      0.63%
unchanged   72,597   99.37%
touched     6        0.01% (limit 4.00%, 2,922 cells)
=========== ======== ========

SLVT went from 759 to 881 cells (1.04% to 1.21%, cap 28%). The round's netlist was proved equal to the frozen
netlist (register by register, scan in place) and to the RTL. The paths that remain nearest to the limit are the
same allocation bitmaps, ladder back banks and release-active flags, at +10.0 to +10.5 ps in the flow's timing.
Hold at FF is set by scan hops into the release sequencer and the ingress, at +10.3 ps.

Sign-off
--------

Run ``close2_800``: ``signoff run signoff/snipefly_tob_800.toml -j 8`` on the round's layout, built with the
layout of run record *Closure of the 770 MHz stepping*. Verdict SIGNOFF FAIL with 29 checks passed and only ``record`` failed, because the run
was not recorded and setup slack and wire length moved by more than 2% from ``full800``'s::

    PASS  frozen       6 of 6 items passed, 277 s
    PASS  slack        36 of 36 items passed, 590 s
    PASS  drc          3 of 3 items passed, 1356 s
    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.017941, recorded as 0.11466 (within 0.025)

``frozen`` now judges a changed layout: ports, netlist, clock tree, logic, pins, pin order and outline kept,
with 0 cells added, 0 removed, 458 resized and 6 moved, and 730 nets rerouted (the router also moves wires of
neighbouring nets). The pending row for ``frozen`` was removed.

================================= =================== =================
figure (1.25 ns)                  close2_800          limit
================================= =================== =================
setup slack, SS                   +17.9 ps            0
hold slack, FF                    +10.1 ps            0
static IR drop                    2.45% (17.1 mV)     3%
power at TT                       64.39 mW            -
SLVT share                        1.21%               28%
cells added or moved              6 (0.01%)           4%
router and deck violations        0 / 0               0
================================= =================== =================

Sign-off reads 7.9 ps more setup slack than the round's own timing (+10.0 ps), inside the 10 ps margin that the
round keeps. Not run here: a second round, which had nothing to repair.
