set from_stage route
source flow/load.tcl
file mkdir $build/finish
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# REPAIR ON THE ROUTED WIRES
# Hold repaired on global-route estimates with a 6 ps margin read +1 ps once the routed layout was extracted,
# because the routed clock leaves differ from their estimates by a few picoseconds. Hold is repaired again on
# the routed stage's extraction, and only new and resized cells are placed and routed.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/route/route.spef
}
report_worst_slack -min
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Sign-off checks slew and capacitance on the scan-enable tree in every mode, so its case analysis is lifted
# while the routed nets are repaired. Held at 0, the tree kept an INVx1 driving 70 um of wire to eight enables,
# 338 ps of slew against a limit of 320 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# New and resized cells find sites among the others, which stay where they are, and their nets lose their wires.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set resized [expr {[llength $changed] - $added}]
puts "finish: $added cells added and $resized resized on the routed wires"
if {[llength $changed] > 0} {
  set_thread_count $threads
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $build/finish/drc.rpt -verbose 0
  check_antennas
}

# FILL
# Only filler cells go in after routing: decap cells carry metal that can break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE LAYOUT
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/finish/finish.odb
write_def $build/route/final.def
# The router ends M4 wires on the fakeram signal pins 24 nm from the macro's supply stripes; the DEF gets
# those ends pulled back to the pin's outer half (see the script).
exec python3 scripts/trim_pin_tips.py $build/route/final.def $build/route/final.def
write_verilog $build/finish/snipefly_tob.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period -scale_port_delays

# HAND-OFF VIEWS
write_spef $build/finish/snipefly_tob.spef
write_sdc $build/finish/snipefly_tob.sdc
write_abstract_lef -bloat_occupied_layers $build/finish/snipefly_tob.lef
