First full layout pass at 12 levels
====================================

Runs 1 to 7, scratch builds from the RTL as of commit d612ec9 (``LEVELS`` = 12), synthesis to routed database,
GDS and views, 4 threads. Sign-off figures are from ``signoff run --only slack,electrical,clocks,sdc,constrained``
on run 7.

Hold. Run 1 stopped hold repair at its buffer cap (13,307 buffers, RSZ-0508). At zero margin only 76 endpoints
failed hold, but the 20 ps margin turned 12,261 into misses. Most were scan hops between registers under
different clock gates: 5,456 of 13,730 hops crossed between separately built gate trees, up to 43 ps apart at
FF. The library gives the scan input an unconditional hold check, so shift-only repair would not help. Chains
are now stitched one clock gate at a time and the margin is 6 ps, which left 1,933 hold buffers.

Clock. Timing repair had swapped clock buffers and gates to SLVT, and the tree builder picked 707 SLVT leaf
buffers by itself. Clock nets and cells are now held after the tree, and SLVT cells are barred while it is
built. Leaf clusters of 32 sinks with BUFx16f took one level off the tree between runs 6 and 7.

Ports. 266 input and 250 output buffers are inserted after global placement, so every switching port has one.

===== ===================================== ========= ========== ======== ============= ================== ======
run   change                                WNS (ps)  hold (ps)  hold     overflow /    insertion / skew   SLVT
                                                                 buffers  router DRC    at SS (ps)
===== ===================================== ========= ========== ======== ============= ================== ======
1     scripts as before, new floorplan      +150      +16.7      13,307   not routed    157-361 (estimate) -
2     hold margin 4, clock on M6-M7, ports  -         -          7,037    0 / 0         -                  -
3     chains by clock gate, SLVT fillers    +169      +5.4       3,218    0 / 0         320 / 45.7         2.64%
4     LVT leaf buffer named                 +125      +5.2       2,871    0 / 0         344 / 44.6         1.95%
5     SLVT barred while building the tree   +193      +5.8       2,925    0 / 0         330 / 35.9         2.03%
6     clean rerun from synthesis            +151      +0.8       1,718    0 / 0         359.8 / 59.3       1.03%
7     leaf clusters of 32, hold margin 6    +172      +5.9       1,933    0 / 0         335.8 / 62.9       1.84%
===== ===================================== ========= ========== ======== ============= ================== ======

Run 7: 53,633 cells at synthesis and 61,178 after layout (fill and taps aside), 10,271 um2 of cells and
14,747 um2 of macros, 50.0% of the 223.6 by 223.8 um core. Sign-off read +172 ps setup and +5.9 ps hold at
1.298 ns, clock slew 26 ps and port skew 13.5 ps, and passed slack, electrical, clocks, sdc and constrained.

Insertion delay has little margin: the same scripts gave 330 to 360 ps depending on placement, and run 6 failed
at 359.8 ps. The ladder macros are clocked 25 to 35 ps ahead of the registers, which is most of the skew.

Not run in this pass: DRC, LVS, IR drop, power, the scan shift simulation, and the full sign-off.
