Snipefly-TOB integration notes
==============================

Snipefly-TOB is one of four slices of the matching ASIC and is delivered as a hard block with a core of
228.15 x 228.15 um and a die of 232.47 x 232.47 um, fixed at RTL freeze (specification, RTL freeze). It has
signal pins on all four edges, signals on M2 to M7 and its own power mesh on M8 and M9.
The top routes no signal over the block. These notes give what the top needs: pin order, clocks and resets,
port budgets, the power feed and the views handed over.

Pin order
---------

Pins on the west and east edges are on M4 and those on the north and south edges on M5, at least two tracks
apart. Buses run from their highest bit. The pin script places each group in this order within a region of its
edge. The spans are those of the pins as placed, rounded, from the die's south-west corner, and they are the
same in both revisions. ``make views`` writes the full order of each revision from its placed pins as
``pin_order.csv`` (edge, order along the edge, pin, layer, x and y), and the two files are equal.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Edge
     - Direction
     - Order
     - Span (um)
   * - west
     - south to north
     - ``gw_order_valid``, ``gw_order_ready``, ``gw_order_data[159:0]``, ``gw_ack_valid``, ``gw_ack_ready``,
       ``gw_ack_data[63:0]``
     - y 100 to 122
   * - north
     - west to east
     - ``md_print_valid``, ``md_print_ready``, ``md_print_data[63:0]``, ``md_state_valid``,
       ``md_state_ready``, ``md_state_data[95:0]``
     - x 67 to 83
   * - east
     - south to north
     - ``mc_release_valid``, ``mc_release_ready``, ``mc_release_data[159:0]``
     - y 81 to 97
   * - south
     - west to east
     - ``clk`` alone at the corner, then ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_ack``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk`` at x 5.0, the rest x 75 to 85

The regions are 40 um either side of the west edge's middle, 10 um to 45% of the die width on the north edge,
15% to 55% of the die height on the east edge, and 12 um to 40% of the die width on the south edge. ``clk``
sits at the south-west corner, 5.0 um from the west edge, where the chip's tree delivers it. The gateway pins face the ingress in the west
centre, below the ladder macro row, and the market-data pins lie over the ladder row. Edge counts are 228
(west), 164 (north), 162 (east) and 104 (south).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Requirement
     - Notes
   * - ``clk``
     - 1.298 ns (770 MHz grade), 1.25 ns (800 MHz grade), 1.176 ns (850 MHz grade), 10 ns in ``shift``
     - insertion delay inside the block at most 350 ps, skew at most 80 ps
   * - ``cfg_clk``
     - 10 ns in both modes
     - asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 4 ``clk`` cycles, with ``clk`` running
     - asynchronous, synchronized inside
   * - ``cfg_rst_n``
     - low for at least 4 ``cfg_clk`` cycles, with ``cfg_clk`` running
     - asynchronous, synchronized inside
   * - ``scan_en``
     - 0 in ``func``, 1 in ``shift``
     - static within a mode. ``scan_in`` is ignored in ``func``.

The two resets may come in any order and may overlap. After ``rst_n`` rises the gateway and market-data ports
stay not ready for about 260 ``clk`` cycles while the block initializes its memories, so the top waits for
ready. The agent that drives ``rst_n`` or ``cfg_rst_n`` must follow the register-port rules for resets in the
interface document.

Inside the block ``clk`` runs on a trunk on M7 and M6 from its pin at the south-west corner, north and then
east to a hub at the centre of its sinks (specification, Clock tree). The block's Liberty views carry its clock insertion delay,
so the top can balance the clocks of the gateway and the matching core against it. The ECO rounds leave the
tree as built, so the three grades have the same insertion to within 0.1 ps. Figures from the project's clock
report on the routed 770 MHz layout of run ``release17``, without the timing derates (the 850 MHz layout reads
the same):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Note
   * - ``clk``
     - SS
     - 258.1
     - 305.9
     - 47.8
     - limit 350 ps insertion, 80 ps skew
   * - ``clk``
     - TT
     - 204.4
     - 243.2
     - 38.8
     -
   * - ``clk``
     - FF
     - 176.4
     - 210.2
     - 33.8
     -
   * - ``cfg_clk``
     - SS
     - 49.3
     - 54.1
     - 4.8
     -
   * - ``cfg_clk``
     - TT
     - 37.8
     - 41.5
     - 3.7
     -
   * - ``cfg_clk``
     - FF
     - 31.8
     - 34.8
     - 3.0
     -

Port budgets
------------

The top owns the share of the period outside the block, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 16 16

   * - Ports
     - Clock
     - Outside share
     - 770 MHz (ps)
     - 800 MHz, 800b (ps)
     - 850 MHz (ps)
   * - ``gw_*``
     - ``clk``
     - 40%
     - 519
     - 500
     - 470
   * - ``md_*``
     - ``clk``
     - 45%
     - 584
     - 563
     - 529
   * - ``mc_*``
     - ``clk``
     - 50%
     - 649
     - 625
     - 588
   * - ``reg_*``
     - ``cfg_clk``
     - 40%
     - 4,000
     - 4,000
     - 4,000

Scan
----

The block has 8 chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``cfg_clk``, and each chain runs from
``scan_in[i]`` to ``scan_out[i]``. Chains are stitched one clock gate at a time (specification, Scan), and the
``clk`` chains differ in length by at most six flip-flops: 2,176 in chains 0 to 5 and 2,170 in chain 6 in the
grades, and in revisions 800b and 800c, which add 65 flip-flops, 2,185 in chains 0 to 5 and 2,181 in chain 6.
Chain 7 has 87. The spare
flip-flops are on no chain. The top connects the chains to its test controller and shifts at 100 MHz with both
clocks at 10 ns.

Power
-----

We assume that power and ground bumps sit directly over the block on a 40 um square grid, with VDD and VSS in
a checkerboard. The first row and column lie 20 um in from the core edges, so the core holds 5 x 5 = 25 sites
from 20 to 180 um, 13 for VDD (the south-west corner site among them) and 12 for VSS. We chose this pitch for
three reasons:

- It is a usual pitch for fine-pitch flip-chip bumps. A coarse grid of 150 um or more would give the block
  one or two bumps per rail.
- Sign-off run ``release17`` measured 40.93 mW at 770 MHz, 41.57 mW at 800 MHz and 42.78 mW at 850 MHz at TT
  with the testbench's activity, 29 to 30 mW of it in the macros (typical-only view and stated power, so an
  estimate). Release 1.1 drew 63.76 and 65.33 mW. At 0.70 V, 65.3 mW is about 93 mA, or about 7 mA per VDD
  bump, far below any bump's limit.
- All four slices get the same mesh and bump pattern.

The farthest points from a bump lie at the north-east corner, about 68 um from the nearest VDD bump and 100 um
from the nearest VSS bump, so the mesh carries more current there than in the middle of the block.

The M9 (vertical) and M8 (horizontal) meshes each have a VDD/VSS strap pair every 40 um, centred on the bump
columns and rows, so that each bump lands on a strap of its own rail. The sign-off configuration feeds each
bump on its M9 strap at three points 6 um apart.

The static IR drop limit is 3% per rail (21 mV at 0.70 V), measured from the bumps on M9 to every cell and
macro pin. The block is one level and is signed off against the whole 3% from its bumps. The drop from the
package to the bumps belongs to the top, which checks it against its own budget. Sign-off run ``release17``
measured 1.65% at 770 MHz, 1.66% at 800 MHz and 1.70% at 850 MHz, against 2.78% and 2.85% in release 1.1.

The block's Liberty views carry timing only, so the top takes the block's power from this note. Most of it
follows the workload, since the macros and the larger register groups are clocked only in the cycles that use
them (specification, Power). With no accesses the macros draw only their stated power and leakage.

Hand-off views
--------------

The Makefile builds these views for each grade from its routed database, the 770 MHz layout after leakage
recovery, the 800 and 850 MHz layouts after their ECO rounds, revision 800b's layout after its functional ECO
and revision 800c's after its metal-only ECO, in ``build/views/770``, ``build/views/800``, ``build/views/850``,
``build/views/800b`` and ``build/views/800c`` (``make views views-800 views-850 views-800b views-800c``). The
router's M4 wire ends on the fakeram signal pins are pulled 16 nm outwards in the DEF, so that each lies 40 nm
from the macro's M4 supply stripe, where the abstract leaves the pin itself 24 nm from it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - standard cells and wiring; the eleven fakeram cells are placed but empty, since the kit ships no layout
       for them, and the chip's own macro layout is merged in at the top
   * - LEF
     - outline, signal pins as in this note, power pins on the M9 straps, obstructions on M1 to M9
   * - Liberty
     - block timing at SS, TT and FF in ``func`` mode, with the clock insertion delay, each corner written in a
       session of its own and without the constraints' input drivers
   * - Netlist
     - routed Verilog netlist with the macros as instances
   * - SPEF
     - extracted parasitics; ASAP7 has one set of extraction rules, so one SPEF serves every corner
   * - SDC
     - the block's constraints for ``func`` at the revision's clock and for ``shift``, as the tools read them
   * - Pin order
     - ``pin_order.csv``, written from the placed pins

Revisions
---------

The three grades and revisions 800b and 800c share the outline, pins, macros, power grid, clock tree and spare
cells. The grades differ in the clock period and in the cells that the ECO rounds gave another threshold or
size. Revision 800b is the 800 MHz grade with a writable SEQUENCE register and its own RELEASES counter
(interface, Registers), added by a functional ECO. Revision 800c is 800b with STATUS[1], added by a change of
the metal and via layers M1 to M4 alone. Software tells them apart by ID[7:0] (interface, Revisions).

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Item
     - 770 MHz
     - 800 MHz
     - 850 MHz
     - 800b
     - 800c
   * - ID
     - 0x534E0100
     - 0x534E0100
     - 0x534E0100
     - 0x534E0101
     - 0x534E0102
   * - ``clk`` period in ``func``
     - 1.298 ns
     - 1.25 ns
     - 1.176 ns
     - 1.25 ns
     - 1.25 ns
   * - Port budgets outside the block
     - 770 MHz column above
     - 800 MHz column above
     - 850 MHz column above
     - 800 MHz column above
     - 800 MHz column above
   * - Cells
     - leakage-recovered layout, most logic in RVT
     - the same cells, with one ECO round's Vt swaps and sizes (397 cells, 1 moved)
     - the 800 MHz cells, with one more round (9 moved, 1,417 resized against 770 MHz)
     - the 800 MHz cells and 484 new ones, 9 resized, 1 removed
     - the 800b cells, three spares rewired
   * - Registers
     - SEQUENCE read-only
     - SEQUENCE read-only
     - SEQUENCE read-only
     - SEQUENCE writable, RELEASES its own counter
     - as 800b, and STATUS[1]
   * - Power at TT, IR drop
     - 40.93 mW, 1.65%
     - 41.57 mW, 1.66%
     - 42.78 mW, 1.70%
     - 41.63 mW, 1.66%
     - 41.55 mW, 1.66%

Spare cells
-----------

Every revision carries 72 clusters of spare cells (1,046 cells) on a 25 um grid, for later changes of metal
alone (specification, Spare cells). No standard cell is more than 19.1 um from a cluster. Each cluster
``spare_CC_RR`` holds two INVx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AO22x1, an OA21x2, two
BUFx4f, an SDFHx1 and, in 38 clusters, an ICGx2, all LVT, with every input on the cluster's own TIELO
(``spare_CC_RR_tie``) and every output open. The spare flip-flops and clock gates have no clock, and no spare
is on a scan chain. ``make spare-report`` lists them by cluster, with their places, from any layout. Revision
800c used three spares of cluster ``spare_02_00``, near the register port.

16-level derivative
-------------------

The 16-level derivative is a second product, the same design at 16 levels per ladder with thirteen macros
(specification, 16-level derivative). It is delivered as its own hard block at 770 and 800 MHz and is told
apart by ID 0x534E0200 (interface, Revisions). Ports, port budgets, clocks, resets, modes and scan ports are
the block's, so the top's netlist does not change between the two products. The outline, pin spans and power
feed do.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Block
     - Derivative
   * - Core
     - 228.15 x 228.15 um
     - 245.97 x 245.97 um
   * - Die
     - 232.47 x 232.47 um
     - 250.29 x 250.29 um
   * - Macros
     - 10 x 256x128, 1 x 256x64
     - 12 x 256x128, 1 x 256x64
   * - West pins (``gw_*``)
     - y 100 to 122
     - y 94 to 115
   * - North pins (``md_*``)
     - x 67 to 83
     - x 70 to 85
   * - East pins (``mc_*``)
     - y 81 to 97
     - y 82 to 97
   * - South pins
     - ``clk`` at x 5.0, the rest x 75 to 85
     - ``clk`` at x 5.0, the rest x 82 to 92
   * - Bumps on the core
     - 25 (13 VDD, 12 VSS)
     - 36 (18 VDD, 18 VSS)
   * - Scan chains 0 to 6 / 7
     - 2,176 in chains 0 to 5 and 2,170 in chain 6 / 87
     - 2,431 in chains 0 to 5 and 2,428 in chain 6 / 87
   * - ``clk`` period
     - 1.298, 1.25 and 1.176 ns, and the revisions
     - 1.298 and 1.25 ns
   * - Insertion and skew at SS
     - 305.9 ps, 47.8 ps
     - 296.2 ps, 47.6 ps
   * - Power at TT, IR drop (770 / 800 MHz)
     - 40.93 / 41.57 mW, 1.65% / 1.66%
     - 48.38 / 49.13 mW, 1.55% / 1.58%

- The pins keep the block's order and regions on each edge. The regions scale with the die, so the spans move.
  ``make views-l16 views-l16-800`` writes ``pin_order.csv`` from the placed pins, with the block's columns.
- The bump grid keeps its 40 um pitch and its first row and column 20 um in from the core edges, so the larger
  core holds a sixth row and column. The M8 and M9 mesh follows the bumps.
- The views are those of the block (Hand-off views), in ``build/l16/views/770`` and ``build/l16/views/800``,
  each with the thirteen macros placed but empty in its GDS. Figures above are from sign-off run ``release17``
  and the clock reports of its own checks.
- The derivative has spare cells on the same rule (100 clusters, 1,450 cells) and revision cells reading 0x00,
  so later revisions of it can be made as the block's were.

Changes since release 1.0
-------------------------

Release 1.1 changes what the top sees in three ways. Both revisions change alike.

- ``clk`` is back at the south-west corner (x 5.0 on the south edge), where release 1.0 had it at the middle
  (x 116.2). The other groups keep their regions and order, and their spans moved by 15 to 40 um
  along their edges with the new netlist (table above).
- Insertion at the latest sink is 280.8 ps at SS, 220.2 ps at TT and 190.4 ps at FF, against 310.7, 237.2 and
  196.3 ps in release 1.0. The tree's buffers are now SLVT (specification, Clock tree), so the insertion
  changes less from SS to FF than before. The Liberty views carry the new figures.
- The block's Liberty, LEF, netlist and SPEF come from a new layout, since the RTL changed in one constant of the
  release sequencer (specification, RTL freeze). The ports and their budgets do not change.

Changes since release 1.1
-------------------------

Release 1.2 lowers power and changes what the top sees in these ways. Both revisions change alike.

- Power at TT on the workload is 40.95 mW at 770 MHz and 41.59 mW at 800 MHz, against 63.76 and 65.33 mW,
  and static IR drop is 1.73% and 1.77%, against 2.78% and 2.85% (Power above).
- Insertion at the latest sink is 302.8 ps at SS, 240.4 ps at TT and 209.6 ps at FF, against 280.8, 220.2 and 190.4 ps. The added gated
  trees of the work queue, live bits and bitmaps hold the latest sinks. The Liberty views carry the new
  figures.
- The pins keep their edges and order, and their spans moved with the new netlist: west y 107 to 129 (was 81 to
  103), north x 46 to 62 (was 42 to 58), east y 83 to 99 (was 39 to 54), south x 71 to 81 (was 55 to 65).
  ``clk`` stays at x 5.0.
- The port budgets do not change. The block's Liberty, LEF, netlist and SPEF come from a new layout, since the
  RTL changed (specification, RTL freeze).

Changes since release 1.2
-------------------------

Release 1.3 adds the 850 MHz grade. The 770 and 800 MHz grades are rebuilt from the same RTL and scripts and do
not change.

- The 850 MHz grade runs ``clk`` at 1.176 ns. Its port budgets are the same shares of the shorter period (table
  above), so the top has 470 ps outside the block at the gateway, 529 ps at market data and 588 ps at the
  matching core. The register port, ``cfg_clk`` and scan shift do not change.
- Its pins, outline, macros, grid and clock tree are those of the other grades, and its insertion at the latest
  sink is 302.9 ps at SS, 240.5 ps at TT and 209.7 ps at FF. Its Liberty views carry these figures.
- It draws 42.81 mW at TT on the workload, with a static IR drop of 1.83%.
- Its views are in ``build/views/850``. Its Liberty, netlist and SPEF differ from the 800 MHz ones only in the
  cells that its ECO round swapped or sized.

Changes since release 1.3
-------------------------

Release 1.4 adds revision 800b. The three grades are rebuilt from the same scripts, and their netlists equal
release 1.3's (the only RTL change is in assertions, which synthesis does not read).

- Software may write SEQUENCE in 800b to set the number of the next release, for instance when a standby slice
  takes over from a failed one. The write is acked at once, also while ``mc_release_ready`` is held low.
  RELEASES keeps counting transfers. Software cannot tell 800b from 800 by the ID register, which is the same.
- Pins, pin order, outline, macros, grid, port budgets and clock tree are those of the 800 MHz grade. The
  insertion at the latest sink is 302.8 ps at SS, 242.6 ps at TT and 211.9 ps at FF, and the skew 41.2 ps at SS.
- Chain 0 is 65 flip-flops longer (Scan).
- It draws 41.65 mW at TT on the workload, with a static IR drop of 1.77%.
- Its views are in ``build/views/800b``, with the same pin order as the other revisions.

Changes since release 1.4
-------------------------

Release 1.5 puts spare cells and revision cells into the base, rebuilds every grade and revision on it, and adds
revision 800c.

- Every revision's netlist, Liberty, LEF, SPEF and GDS are new. Pins, pin order, outline, macros, grid and port
  budgets do not change. Insertion at the latest sink is 316.3 ps at SS, 251.8 ps at TT and 218.1 ps at FF in
  the 770 MHz layout (was 302.8, 240.4 and 209.6 ps), with 41.9 ps of skew at SS. The Liberty views carry these
  figures.
- ID[7:0] reads 0x00 in the grades, 0x01 in 800b and 0x02 in 800c (interface, Revisions).
- Revision 800c adds STATUS[1], which reads 1 while a written SEQUENCE value is still waiting. Software that reads
  it as 0 after a SEQUENCE write knows that the next release carries the written number or a later one. 800c's
  views are in ``build/views/800c``, with the pin order of the other revisions. It differs from 800b in M1 to M4
  and V1 to V3 alone.
- 800b's ``clk`` chains are equal again (Scan).
- Spare cells for later changes of metal alone are listed under Spare cells above.

Changes since release 1.6
-------------------------

Release 1.7 mends two faults of the RTL and rebuilds every grade and revision of both products from the same
scripts (specification, RTL freeze).

- Every netlist, Liberty, LEF, SPEF and GDS is new. Outline, macros, grid, port budgets and pin order do not
  change. The pin spans move with the new netlist (tables above): in the block west y 100 to 122 (was 107 to
  129), north x 67 to 83 (was 46 to 62), east y 81 to 97 (was 83 to 99) and south x 75 to 85 (was 71 to 81),
  and in the derivative west y 94 to 115, north x 70 to 85, east y 82 to 97 and south x 82 to 92. ``clk``
  stays at x 5.0.
- Insertion at the latest sink is 305.9 ps at SS in the block (was 316.3 ps) with 47.8 ps of skew, and 296.2 ps
  with 47.6 ps in the derivative. The Liberty views carry these figures.
- The gateway keeps every slot for touched entries and for entries into a nearly full store.
- A register request still high when the core leaves reset is served after it, and ``reg_ack`` comes no
  earlier than 32 ``clk`` cycles after the core leaves reset (interface, Register port).
- The ``clk`` chains are 15 to 21 flip-flops longer in the block and 20 or 21 in the derivative (Scan).
