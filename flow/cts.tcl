set from_stage place
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. Their clock
# pins come off the net for the build and go onto the register tree's nearest leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend macro_clocks [list $inst [$net getName]]
  $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr root_only

# The clock net that a sink's net comes from, up through the tree's buffers.
proc tree_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

foreach entry $macro_clocks {
  lassign $entry macro source_name
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    set source [tree_source $leaf]
    if {$source eq "NULL" || [$source getName] ne $source_name} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq "NULL"} { error "cts: no leaf of $source_name near [$macro getName]" }
  $pin connect $best
}

# TIMING AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SETUP AND HOLD
# The scan inputs keep their hold checks with scan_en held low, so shift paths are padded here as well.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# SAVE
file mkdir $build/cts
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
