Second whole sign-off of the 770 MHz layout, and the 800 MHz ECO round
=======================================================================

Run ``full2``: the flow at commit 148d233 (frozen RTL, pulled-back pin wire ends, empty fakeram cells in the
GDS) built by ``make final views picture`` with 8 threads in 2 min 49 s, then ``signoff run
signoff/snipefly_tob.toml -j 8 --record`` in 33 min. The layout is the one of ``full1`` apart from the trimmed
wire ends: the build is repeatable at a fixed thread count.

Verdict SIGNOFF FAIL with 26 checks passed and only ``mutants`` failed::

    PASS  drc          3 of 3 items passed, 1486 s
            note: 60831 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 521 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
    PASS  slack        36 of 36 items passed, 814 s
    PASS  ir           2 of 2 items passed, 1334 s
    FAIL  mutants      1 of 2 items passed, 1824 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The M4.S.2 markers of ``full1`` are gone, and ``structure`` passes with the reserved port bits listed. The clone
that ``full2`` ran in held the bench of commit 148d233. The bench of commit 2490513 catches 26 of 30 mutants and
16 of 20 in control logic, in the CI run of that commit (``mutants 2 of 2 items passed``) and in run
``bench770`` on this layout (record below the table).

================================ ======================= =================================
figure                           full2                   limit
================================ ======================= =================================
setup slack, SS, 1.298 ns        +162.7 ps               0
hold slack, FF                   +0.9 ps                 0
clock latency / skew (sign-off)  332 ps / 22 ps          -
insertion / skew (clock-check)   306-348 ps / 42 ps      350 ps / 80 ps
static IR drop                   2.67% (18.7 mV)         3%
power                            63.4 mW (macros 46.1)   -
SLVT share (vt-check)            1.08%                   28%
utilization after layout         51.1%                   -
router and deck violations       0 / 0                   0
lines / branches covered         99.3% / 99.0%           90% / 90%
================================ ======================= =================================

The project's own checks on the same build (``make own-checks``) all passed: the floorplan check, the clock
report at SS, TT and FF, the SLVT share, the scan shift simulation through all eight chains (15,172 of 15,172
scan flops chained), the four-state reset check and the ECO change report.

800 MHz. ``make eco`` read the routed layout at 1.25 ns: setup +104.3 ps at SS and hold +1.0 ps at FF before
the round, so the round changed no cell (0 of 71,491 touched, SLVT 1.08%) and wrote a layout equal to the 770 MHz
one. Its netlist was proved equal to the frozen netlist and to the RTL. Sign-off of
``signoff/snipefly_tob_800.toml`` cannot judge ``frozen`` on a layout equal to its start (``error run:
frozen.start is the final layout itself``), which stands in the pending list with that cause.

Run ``full800``: ``signoff run signoff/snipefly_tob_800.toml -j 8 --record`` on the same layout with the bench of
commit 2490513, 31 min. Verdict SIGNOFF FAIL: 27 checks passed, ``frozen`` open as above, and ``record`` failed
only on the pending row for the figures file that this run wrote (``nothing fails under the pending row
snipefly_tob_800:record: remove the row``), which is now removed. Figures: setup slack +114.7 ps at SS and hold
+0.9 ps at FF at 1.25 ns, IR drop 2.74%, power 64.9 mW, mutants 26 of 30 and 16 of 20, DRC and LVS clean.

Run ``bench770``: ``signoff run signoff/snipefly_tob.toml --only bench,mutants,coverage,gatesim,goals --record``
on the ``full2`` layout with the bench of commit 2490513, 18 min. Bench 16 of 16, gate simulation 24 of 24,
mutants 26 of 30 (86.7%) and 16 of 20 in control logic (80%), lines 99.7%, branches 99.4%. The survivors are the
new-level macro rotation and the ack-merge preference, which change only what the specification leaves free
(which macro a new record lands in, and the order of a band reject against other acks), and a clock-gate enable
and slot selects in the store's patch queues and record buffer, which the current runs do not reach.
