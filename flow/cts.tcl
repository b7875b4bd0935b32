set from_stage place
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The trunk and the tree above the leaves run on M6 and M7, where the wire has about half the resistance of M4 and
# M5. The router takes the same layers from the settings, so routed delays match the tree's estimate.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leaf nets route mostly on M3 and M4 (upright and across); the trunk and upper levels are priced by their own layers.
set_wire_rc -clock -layers {M4 M3}

# Mean location of the loads on a net, in database units.
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# CLOCK GATES
# Placement puts a gate near its enable logic, up to 60 um from the registers it clocks. Each gate moves to the
# centre of its registers, so its own tree stays short and the gate is clocked later, which helps the enable.
# A macro's gate drives only the macro's clock pin, so it lands beside that pin. Spare gates clock nothing.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set centre [load_centre [[$inst findITerm GCLK] getNet]]
  if {$centre eq {}} continue
  lassign $centre x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend gates $inst
}
puts "cts: [llength $gates] clock gates moved to their registers"

# TRUNK
# The hub sits at the mean of the clock's end points: registers, registers behind gates and macro pins.
set clk_net [[$block findBTerm clk] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $gates} {
    lassign [load_centre [[$inst findITerm GCLK] getNet]] x y loads
  } else {
    lassign [$iterm getAvgXY] found x y
    set loads 1
  }
  incr sum_x [expr {$x * $loads}]
  incr sum_y [expr {$y * $loads}]
  incr count $loads
}
set hub_x [expr {$sum_x / $count}]
set hub_y [expr {$sum_y / $count}]

# The trunk runs north from the port on M7 and then across on M6 to the hub, with a buffer at the port, one at
# the hub and others spread evenly along the way, at most 130 um apart. Every load of the port moves to the
# hub's net.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set rise [expr {abs($hub_y - $port_y)}]
set length [expr {$rise + abs($hub_x - $port_x)}]
set pieces [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu 130.0])))}]
set points [list [list $port_x $port_y]]
for {set piece 1} {$piece <= $pieces} {incr piece} {
  set along [expr {$length * $piece / $pieces}]
  if {$along <= $rise} {
    lappend points [list $port_x [expr {$port_y + ($hub_y > $port_y ? $along : -$along)}]]
  } else {
    set across [expr {$along - $rise}]
    lappend points [list [expr {$port_x + ($hub_x > $port_x ? $across : -$across)}] $hub_y]
  }
}

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_master [$db findMaster $cts_root_buffer]
set sinks [$clk_net getITerms]
set input_net $clk_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buf_$index"]
  set net [odb::dbNet_create $block "clk_trunk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  if {$index < [llength $points] - 1} { assign_ndr -ndr clock_trunk -net [$net getName] }
  set input_net $net
  incr index
}
set hub_net $input_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $hub_net
}
detailed_placement
puts [format "cts: trunk of %d buffers from (%.1f %.1f) to the hub at (%.1f %.1f), %d loads" [llength $points] \
  [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] [ord::dbu_to_microns $hub_x] \
  [ord::dbu_to_microns $hub_y] [llength $sinks]]

# CLOCK TREE
# The gates' trees and cfg_clk's are built first. The hub's tree then sees the delay behind each gate and
# balances the gated registers with the rest; built in one call, each net got a tree of its own, unbalanced.
set gate_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
# The tree builder sizes its leaf buffers from every library it has, so SLVT is barred while it runs.
set slvt_clock_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL}
set_dont_use $slvt_clock_cells
set cfg_net [[[$block findBTerm cfg_clk] getNet] getName]
# A gate drives at most a few dozen registers close by, so its clusters are wider than the main tree's.
clock_tree_synthesis -clk_nets [concat $gate_nets [list $cfg_net]] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_size 40 -sink_clustering_max_diameter 60 -apply_ndr none \
  -no_tree_balance
# Leaf clusters of 32 registers keep the hub's tree to five to seven levels, where 24 gave six to eight and 360 ps.
clock_tree_synthesis -clk_nets [list [$hub_net getName]] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_buffer $cts_leaf_buffer -max_skew $cts_max_skew -sink_clustering_size 32 \
  -sink_clustering_max_diameter 50 -apply_ndr root_only
unset_dont_use $slvt_clock_cells

# SLVT CLOCK BUFFERS
# Every buffer of the trunk and the trees becomes its SLVT twin once the tree is balanced. Each stage is then
# about a sixth faster, which keeps the insertion from the south-west corner under its limit. Gates stay LVT.
set clock_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr clock_swaps
  }
}
puts "cts: $clock_swaps clock buffers in SLVT"

# CLOCK CELLS
# Timing repair would size the tree's buffers and gates. The tree stays as built.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] setDoNotTouch 1
    incr clock_cells
  }
}
foreach gate $gates {
  $gate setDoNotTouch 1
}
puts "cts: $clock_cells clock cells and [llength $gates] gates kept as built"

# SPARE CELLS
# Spare flip-flops and clock gates are held only from here on. The tree builder has been seen to stop on a held
# spare flop (ODB-0370), so they stay free until it has run.
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr spare_count
}
puts "cts: $spare_count spare cells kept as placed"

# TIMING AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP AND HOLD
# The scan inputs keep an unconditional hold check in the cell library, so shift paths are timed and padded in
# the functional mode as well, with the same clock tree and the same result as in shift mode.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "cts: [llength [get_cells -quiet hold*]] hold buffers"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# SAVE
file mkdir $build/cts
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
