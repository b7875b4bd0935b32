set started [clock seconds]
set round $::env(ECO_ROUND)
set from_stage eco_[expr {$round - 1}]
set stage eco_$round
source flow/load.tcl
set block [ord::get_db_block]
set out $build/$stage
file mkdir $out

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# PARASITICS
# Each round times the layout that it starts from with the previous round's extraction, at both corners.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/$from_stage/snipefly_tob.spef
}
puts "eco: round $round at a clk period of [get_property [get_clocks clk] period] ps"

# Worst paths for setup at the slow corner and hold at the fast one.
proc report_round {when} {
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -fields {fanout cap slew}
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -fields {fanout cap slew}
  puts [format "eco: %s, setup %.1f ps tns %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $when \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
report_round "before the round"

# Sorted pins of a net, to find the nets that a repair rewired.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# KEEP OUT
# The clock tree, its gates, the registers and the macros stay as frozen, so no clock pin sees a new load
# and the tree keeps its LVT cells. Spares and revision cells stay for a metal-only change.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} { $inst setDoNotTouch 1 }
  if {[regexp {^(spare_|u_regport\.g_revision)} [$inst getName]]} { $inst setDoNotTouch 1 }
  if {[$inst isDoNotTouch]} { incr kept }
}
puts "eco: $kept cells kept as they are"

# START STATE
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set wiring [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wiring [$net getName] [net_pins $net]
}

# Cells added or removed since the start of the round. Cells given another master in place count for nothing;
# those that legalization moves are counted after it.
proc added_cells {masters} {
  set count 0
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
    if {![dict exists $masters [$inst getName]]} { incr count }
  }
  dict for {name master} $masters {
    if {![dict exists $names $name]} { incr count }
  }
  return $count
}

# Share of the cells that the rest of the budget allows as new buffers, in percent.
proc buffer_percent {masters} {
  set left [expr {$::env(ECO_TOUCH_BUDGET) - [added_cells $masters]}]
  expr {max(0.0, 100.0 * $left / [llength [[ord::get_db_block] getInsts]])}
}

# SETUP
# Thresholds and sizes go first, since they leave the netlist as it is; buffers come last, for the paths
# that are still short, out of what is left of the budget of changed cells for the whole change.
# Setup is repaired to a 10 ps margin, the difference seen between this flow's extraction and sign-off's.
set setup_margin 10
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -skip_last_gasp -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap,buffer" -skip_last_gasp \
  -skip_buffer_removal -max_buffer_percent [buffer_percent $masters]

# HOLD
# The fast corner is padded only where the setup repair broke it.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 -max_buffer_percent [buffer_percent $masters]
}


# LEGALIZE
# Every cell that the repairs left as it was is locked, so only new and resized cells look for sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGES
# A swap between Vt flavours of one cell in its place keeps its pins where they were, so its wires stay.
proc vt_twins {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_stem
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_stem
  expr {$old_stem eq $new_stem}
}
set added 0
set resized 0
set resized_moved 0
set moved 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[dict get $places $name] ne [$inst getLocation]} {
      incr resized_moved
    } elseif {[vt_twins [dict get $masters $name] [[$inst getMaster] getName]]} {
      continue
    }
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]} { dict set touched_nets $name $net }
}
puts "eco: $added added, $removed removed, $resized resized, $moved moved, [dict size $touched_nets] nets to route again"

# A round over its budget of added, removed and moved cells stops here, before routing.
set spent [expr {$added + $removed + $moved + $resized_moved}]
puts "eco: $spent cells added, removed or moved, against a budget of $::env(ECO_TOUCH_BUDGET)"
if {$spent > $::env(ECO_TOUCH_BUDGET)} {
  error "eco: round $round added, removed or moved $spent cells, over its budget of $::env(ECO_TOUCH_BUDGET)"
}

# ROUTING
# Nets whose pins changed or moved lose their wires and are routed anew; all others keep theirs.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $out/drc.rpt -verbose 0
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/$stage.odb
write_def $out/snipefly_tob.def
# The router ends M4 wires on the fakeram signal pins 24 nm from the macro's supply stripes; the DEF gets
# those ends pulled back to the pin's outer half (see the script).
exec python3 scripts/trim_pin_tips.py $out/snipefly_tob.def $out/snipefly_tob.def
write_verilog $out/snipefly_tob.v

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/snipefly_tob.spef
report_round "after the round"
report_clock_min_period -scale_port_delays
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts [format "eco: round %d setup %.1f ps tns %.1f ps hold %.1f ps, %d router violations, %d s" $round \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $violations \
  [expr {[clock seconds] - $started}]]
