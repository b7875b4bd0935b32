Clock tree: trunk, gated branches and macro clock pins
=======================================================

Runs r0 to r5 at ``LEVELS`` = 16 (commit 3e4262f RTL, placement reused), clock tree stage only, 4 threads.
Insertion and skew are from ``scripts/clock_report.tcl`` at SS without derates, over register and macro clock
pins.

The stock tree (r0) reported 357 to 387 ps of insertion, but that figure left out the macro clock pins, which
the stage had hung on register leaves. Measured over every sink, r0 spread from 346 to 512 ps, with 166 ps of
skew, so the limits of 350 ps and 80 ps were both missed.

We placed a trunk of three BUFx16f from the ``clk`` pin to a hub at the mean of the sinks, on M6/M7 with a
double-width rule, gave each macro clock pin its own buffer, and moved each clock gate to the centre of its
registers (the store-bank gates sat 40 to 70 um from them). Building every net in one call (r1) balanced the
gated branches against nothing, which gave 324 ps of skew. Building the gate nets first and the hub tree second
(r3) let the hub tree see the delay behind each gate. Larger buffers and wider gate clusters (r5) and routing the
upper clock nets on M6/M7 (r4) brought the tree within 9 ps of the limit.

===== ============================================ ================ ======= ============ ===========
run   settings                                     SS min-max (ps)  skew    WNS / TNS    hold (ps)
===== ============================================ ================ ======= ============ ===========
r0    stock tree, macros on register leaves        345.9-511.8      165.9   -1.3 / -3.2  +2.4
r1    trunk, gates moved, one call                 342.1-665.6      323.5   +0.0 / 0     -39.0
r3    gate nets first, then the hub net            368.7-413.2      44.5    +25.1 / 0    +15.8
r5    r3 with BUFx24/x16f, 40-sink gate clusters   346.0-385.3      39.3    +54.4 / 0    +16.5
r4    r5 with clock routing on M6-M7               316.2-359.3      43.1    +47.4 / 0    +16.5
===== ============================================ ================ ======= ============ ===========

The latest sinks in r4 were gated last-print rows in the north-west. The die then shrank with ``LEVELS`` = 12,
and the full pass (run record *First full layout pass at 12 levels*) took the tree further.
