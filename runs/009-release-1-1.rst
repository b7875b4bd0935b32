Release 1.1
===========

Run ``release11``: ``make signoff THREADS=8`` in a clean clone of commit f0b0936 beside the locked limits, with
``build`` linked to an empty cache folder. Make rebuilt both revisions from the RTL, ran ``signoff run`` with
``--record`` on both configurations, one after the other, and then ``make own-checks``. Release 1.1 puts the
``clk`` pin back at the south-west corner, fences the release queue's head register beside its pins, limits
fanout in the constraints and fixes the work queue's stop rule.

The verdict lines::

    SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed in both, since the clone stood beside the locked limits. ``record`` wrote the figures to
``runs/signoff.csv``. ``frozen`` applies to the 800 MHz configuration only. Make ended with exit 0 after 72
minutes, and ``make own-checks`` passed every check.

Clock tree from the corner
--------------------------

With the pin at the corner and the tree of release 1.0, the tree stage of the corner build (before the RTL
fix) read 334.4 ps at the latest sink at SS, by placement estimates without derates::

    clk_trunk_buf_0   BUFx16f_L   (  5.0    2.2)  in   4.5  out  28.1
    clk_trunk_buf_1   BUFx16f_L   (  5.0   95.3)  in  37.4  out  66.2
    clk_trunk_buf_2   BUFx16f_L   ( 92.3  102.9)  in  76.3  out 102.5
    clkbuf_0          BUFx16f_L   ( 92.4  100.2)  in 103.0  out 128.5
    clkbuf_2_0_0      BUFx16f_L   ( 47.4  123.1)  in 137.2  out 168.3
    clkbuf_3_1__f     BUFx16f_L   ( 17.4  148.0)  in 173.6  out 206.0
    clkbuf_leaf_10    BUFx12_L    ( 15.4  169.6)  in 214.5  out 263.1
    last-print gate   ICGx8DC_L   ( 10.3  173.6)  in 268.0  out 288.9
    clkbuf_0 (gate)   BUFx12f_L   ( 11.5  174.2)  in 289.2  out 310.7
    clkbuf_leaf_1     BUFx12f_L   (  5.5  178.2)  in 312.4  out 333.9   to a last-print row in the north-west

The trunk takes 103 ps (three stages of 24 to 29 ps and 10 ps of wire on each 90 um leg), the hub's tree five
levels of 30 to 49 ps and the gate's own tree two more. Every register arrived between 316 and 334 ps, so the
builder had padded every branch to the deepest. We tried three changes at the tree stage, each on the same
placement, and read the latest sink's path stage by stage:

============================================ ========= ============ ============= ===============================
tree stage, corner pin                       latest    setup after  hold buffers  note
                                             at SS     repair                     
============================================ ========= ============ ============= ===============================
release 1.0 tree (``tree-lvt``)              334.4 ps  +137.9 ps    2,261         
gates of up to 40 registers drive them       331.3 ps  +137.5 ps    2,966         four record-buffer gates of 118
directly (``tree-direct``)                                                        registers over 110 x 130 um had
                                                                                  trees of 105 to 120 ps
gate copies, 40 registers each               320.7 ps  +50.0 ps     2,613         117 clock pins over the 60 ps
(``tree-copies40``)                                                               slew limit at TT
gate copies, 20 registers within 40 um       322.1 ps  +69.4 ps     3,252         enables reach copies across
(``tree-copies20``)                                                               the die
tree balanced in LVT, buffers swapped to     288.3 ps  +99.4 ps     2,016         kept
SLVT (``tree-slvt``)                                                              
copies and SLVT (``tree-copies20-slvt``)     276.7 ps  +58.2 ps     2,659         setup and hold cost too high
============================================ ========= ============ ============= ===============================

Copying the gates removed the deep gated trees, but the builder then padded the rest to the copies, and the
enables had to reach copies spread across the die. The SLVT swap makes every stage of the trunk and the tree
about 15% faster at once, which is what a tree that is deep everywhere needs, and it cost no setup. It is kept,
and the gates and the trunk are as in release 1.0. The tree has 1,222 buffers, which add 1.7 points to the SLVT
share and 0.06 mW of leakage at TT.

On the routed layout of ``release11`` the project's clock report reads:

    SS     clk        15096    298      241.3      280.8     39.5      244.0  pass
    TT     clk        15096    298      191.4      220.2     28.8      192.5  pass
    FF     clk        15096    298      163.4      190.4     27.0      165.3  pass

Insertion at SS is 280.8 ps, 69.2 ps under the limit, against 310.7 ps with the centre pin of release 1.0.

Release head register
---------------------

On the recovered layout of release 1.0 the worst output path at 1.25 ns ran from the release queue's head
register, about 150 um west of the ``mc_release`` pins, through six repeaters, with 22.3 ps to spare::

    u_gate.u_release_fifo.head[91]/QN   60.8   374.5
    load_slew10426/Y (BUFx2_R)          95.9   470.5
    _068488_/Y (INVx1_R)               114.9   585.4
    rebuffer6383/Y, rebuffer6384/Y     135.0   720.2
    rebuffer2976/Y (BUFx2_R)            66.4   786.6
    output10228/Y (BUFx2_R)             58.4   845.0
    mc_release_data[111]                       846.5   required 868.8

The sequencer and the rest of the gate trade with the state macro, the ladder and the store every cycle and
stay where the placer puts them. The head register alone is fenced in an 8 um strip beside the pins. At
placement and 1.25 ns (ideal clocks) the latest arrival at an output went from 436 ps to 302 ps and the worst path into
the head register from +130 to +141 ps. The placer then brought the queue's ring east as well. Global routing
reports its crowded edges (390 over the adjusted capacity, all with free tracks) between the ladder engine and
the store in the centre, none in the east quarter.

The lost event slot
-------------------

The probe ``+test=workload +seed=13`` counted 2,998 events where the sustained phase requires 3,000. Two slots
were lost with every input offered and every output ready. In both, the only thing that held the slot was the
release sequencer's stop flag for its work queue. A resume was waiting for the gate to drain behind a walk of
four records, with two items queued behind it, so three of the seven entries were in use, and the flag rose at
three. The ingress reads the flag one cycle before it accepts, so at most four more items can arrive after it
rises: three events in flight and the new one. Four free entries hold them, so the flag rose one entry early.
It is a fault of the RTL, and the fix changes ``QUEUE_ROOM`` from 5 to 4 (commit a79b263).

A new step of the spacing test offers a band update in every slot behind walks of 1 to 16 records, and up to
five records requires all 13 events in 25 cycles. On the RTL of release 1.0 it fails in both simulators::

    BENCH FAIL test=spacing cycle=11147 ...: walk of 4 records: 13 events took 27 cycles from the first
    acceptance, 25 expected

It passes with the fix, and walks of 16 records fill the queue to its last entry. The sustained workload now
runs at seeds 7 and 13. To stay within the sign-off command's 12 bench runs, the halt test runs inside the basic
run. Seed 37 lost slots on the old RTL too and passes now. It is not in the list.

ECO round at 800 MHz
--------------------

One round on the recovered layout closed 1.25 ns::

    eco: before the round, setup -14.8 ps tns -1324.1 ps at SS, hold 10.5 ps at FF and 33.5 ps at SS
    eco: 0 added, 0 removed, 319 resized, 0 moved, 31 nets to route again
    eco: 4 cells added, removed or moved, against a budget of 2869
    eco: round 1 setup 9.9 ps tns 0.0 ps hold 10.5 ps, 0 router violations, 19 s

The project's change report counts 4 instances touched (0.01%, limit 4%) and SLVT 3,364 of 71,718 cells
(4.69%). The round's netlist was proved equal to the frozen netlist and to the RTL, and ``frozen`` passed.

Figures
-------

=============================== =================== =================== =================
figure                          770 MHz             800 MHz             limit
=============================== =================== =================== =================
setup slack, SS                 +41.9 ps            +16.7 ps            0
hold slack, FF                  +10.2 ps            +10.2 ps            0
static IR drop                  2.78%               2.85%               3%
power at TT                     63.76 mW            65.33 mW            -
clock insertion / skew at SS    280.8 / 39.5 ps     tree as frozen      350 / 80 ps
SLVT share                      4.62%               4.69%               28%
synthesized cells               61,618              61,618              -
mutants                         29 of 30, control   29 of 30, control   26 / 14
                                20 of 20            20 of 20
=============================== =================== =================== =================

The mutant that survives makes the ack merge prefer other acks over a band reject, whose order the interface
leaves free. Excerpts of both runs' timing and IR reports are in ``excerpts/``.

Not run in ``release11``: the protocol models (``make model``, outside CI and sign-off). CI ran on the release
commit in a clean clone with an empty HOME (9 passed, 0 failed, 839 s). The tree-stage trials above ran on the placement of the
corner build before the RTL fix, with 7 or 8 threads, and were not routed, except ``tree-slvt``, whose routed
build read 303.2 ps. A sign-off of that build without the bench checks (``trial770``) passed every check it
ran but ``goals``, whose figures come from the bench.
