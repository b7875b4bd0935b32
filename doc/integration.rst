Snipefly-TOB integration notes
==============================

Snipefly-TOB is one of four slices of the matching ASIC and is delivered as a hard block of about
240 x 240 um core, with signal pins on all four edges, signals on M1 to M7 and its own power mesh on M8 and M9.
The top routes no signal over the block. These notes give what the top needs: pin order, clocks and resets,
port budgets, the power feed and the views handed over.

Pin order
---------

Pins on the west and east edges are on M4 and those on the north and south edges on M5, all on a 0.48 um
pitch (ten tracks). Buses run from their highest bit in the direction given, except the scan ports, which run
from bit 0. Distances are from the
core's south-west corner and are rounded. The floorplan script places the pins by port name in this order.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Edge
     - Direction
     - Order
     - Span (um)
   * - west
     - north to south
     - ``gw_order_valid``, ``gw_order_ready``, ``gw_order_data[159:0]``, a 4 um gap, ``gw_ack_valid``,
       ``gw_ack_ready``, ``gw_ack_data[63:0]``
     - y 148 to 35
   * - north
     - west to east
     - ``md_print_valid``, ``md_print_ready``, ``md_print_data[63:0]``, a 4 um gap, ``md_state_valid``,
       ``md_state_ready``, ``md_state_data[95:0]``
     - x 10 to 93
   * - east
     - north to south
     - ``mc_release_valid``, ``mc_release_ready``, ``mc_release_data[159:0]``
     - y 95 to 17
   * - south
     - west to east
     - ``clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_clk``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x 5 to 60

The gateway pins face the ingress in the west centre and stay below the ladder macro row. The market-data pins
sit above the western ladder macros and route south over them on M5. ``clk`` is the first pin at the
south-west corner, and ``clk`` and ``cfg_clk`` each have 2 um of free edge on both sides. Edge counts are 228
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
     - 1.298 ns (first stepping), 1.25 ns (second stepping), 10 ns in ``shift``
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
     - static within a mode

The two resets may come in any order and may overlap. After ``rst_n`` rises the gateway and market-data ports
stay not ready for about 260 ``clk`` cycles while the block initializes its memories, so the top waits for
ready. The agent that drives ``rst_n`` or ``cfg_rst_n`` must follow the register-port rules for resets in the
interface document.

The block's Liberty view carries its clock insertion delay, so the top can balance the clocks of the gateway and
the matching core against it.

Port budgets
------------

The top owns the share of the period outside the block, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Ports
     - Clock
     - Outside share
     - 770 MHz (ps)
     - 800 MHz (ps)
   * - ``gw_*``
     - ``clk``
     - 40%
     - 519
     - 500
   * - ``md_*``
     - ``clk``
     - 45%
     - 584
     - 563
   * - ``mc_*``
     - ``clk``
     - 50%
     - 649
     - 625
   * - ``reg_*``
     - ``cfg_clk``
     - 40%
     - 4,000
     - 4,000

Scan
----

The block has 8 chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``cfg_clk``, and each chain runs from
``scan_in[i]`` to ``scan_out[i]``. The chain lengths are fixed after stitching and are reported with the
hand-off. The top connects the chains to its test controller and shifts at 100 MHz with both clocks at 10 ns.

Power
-----

We assume that power and ground bumps sit directly over the block on a 40 um square grid, with VDD and VSS in
a checkerboard. Over a 240 um core that is 6 x 6 = 36 sites, 18 per rail, with the first row and column 20 um
in from the core edges. We chose this pitch for four reasons:

- It is a usual pitch for fine-pitch flip-chip bumps. A coarse grid of 150 um or more would give the block
  one or two bumps per rail.
- Every point of the block lies within about 45 um of a bump of each rail. The M8/M9 mesh then adds little drop, and
  most of the budget is left for the M5/M6 straps and the M1/M2 rails, where the macros make the current
  uneven.
- With the macros' 25.2 mW and about as much again for the cells (an estimate until the power run on the
  routed netlist), each bump carries about 4 mA at 0.70 V, far below any bump's limit.
- 240 um is a whole number of pitches, so all four slices get the same mesh and bump pattern.

The M9 (vertical) and M8 (horizontal) meshes each have a VDD/VSS strap pair every 40 um, centred on the bump
columns and rows, so that each bump lands on a strap of its own rail. The grid script sets the strap widths for
the block's design target below. The sign-off configuration feeds each rail at its bump sites on M9.

The static IR drop limit is 3% per rail (21 mV at 0.70 V). The drops of the block and of the top add, so the
limit is shared:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Share
     - At 0.70 V
   * - block, from the bumps on M9 to every cell and macro pin
     - 2.0% (design target)
     - 14 mV
   * - top, from the package to the bumps
     - 1.0%
     - 7 mV
   * - total
     - 3.0%
     - 21 mV

The block is signed off against the full 3% on its own, and its measured drop is reported with the hand-off.
Where the block needs more than 2.0%, the top's share shrinks by the same amount, and the top's sign-off
checks the sum.

Hand-off views
--------------

The Makefile builds these views from the routed database of each stepping (770 MHz and 800 MHz).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - full layout, macros included
   * - LEF
     - outline, signal pins as in this note, power pins on the M9 straps, obstructions on M1 to M9
   * - Liberty
     - block timing at the slow corner (setup) and the fast corner (hold), ``func`` mode, with the clock
       insertion delay
   * - Netlist
     - routed Verilog netlist with the macros as instances
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
