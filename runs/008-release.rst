Release 1.0
===========

Run ``release1``: ``make signoff THREADS=8`` in a clean clone of commit 2993df2, with ``build`` linked to an
empty cache folder. Make rebuilt both revisions from the RTL (synthesis, layout, repair on the routed wires,
leakage recovery, GDS, views, pictures, the 800 MHz ECO round with its equivalence proofs and views), then ran
``signoff run`` with ``--record`` on both configurations, one after the other, and ``make own-checks``. The
recovered layout came out equal, line for line, to the one of run ``close2``.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working
tree at the same sign-off files reads ``LOCK PASS``. ``record`` wrote the figures to ``runs/signoff.csv``
instead of comparing them, as ``--record`` asks. ``antenna``: the kit has no antenna rules. ``frozen`` applies
to the 800 MHz configuration only, where it passed 6 of 6 on a layout with 458 cells resized in place and 6
moved. Make ended with exit 0 after 62 minutes.

``make own-checks`` on the same build passed every check::

    check_floorplan: PASS
    SS     clk        15096    298      265.9      310.7     44.8      268.8  pass
    clock_report: PASS
    SLVT share 1.04% (limit 28.00%)
    shifted 2355 cycles, checked 3668 bits, 0 mismatches
    SCAN PASS
    XCHECK PASS
    touched          6    0.01%  (added, removed or moved; limit 4.00%, 2922 cells)
    SLVT 881 of 73044 standard cells, 1.21% (limit 28.00%)
    eco_report: PASS
    TT     cells                0.0603
    SS     cells                0.5917

Figures of both configurations:

=============================== =================== =================== =================
figure                          770 MHz             800 MHz             limit
=============================== =================== =================== =================
setup slack, SS                 +46.9 ps            +17.9 ps            0
hold slack, FF                  +10.1 ps            +10.1 ps            0
static IR drop                  2.39% (16.7 mV)     2.45% (17.1 mV)     3%
power at TT                     62.85 mW            64.39 mW            -
clock latency / skew (sign-off) 294 ps / 25 ps      294 ps / 25 ps      -
cells added, removed, moved     -                   0 / 0 / 6           4% added or moved
cells resized in place          -                   458                 -
router and deck violations      0 / 0               0 / 0               0
mutants, all / control          29 of 30 / 20 of 20 29 of 30 / 20 of 20 26 / 14
lines / branches covered        99.7% / 99.4%       99.7% / 99.4%       90% / 90%
=============================== =================== =================== =================

Excerpts of both runs' timing and IR reports are in ``excerpts/``. Not run in ``release1``: the protocol
models (``make model``, outside CI and sign-off) and CI itself, which ran on commit e48a727 in a clean clone
with an empty HOME (9 passed, 0 failed).
