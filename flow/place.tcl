set from_stage scan
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# RELEASE OUTPUT STAGE
# The release queue's head register drives mc_release_*, so it is fenced beside those pins. The 160-bit bus
# then crosses the die between registers, in a whole cycle, and the output paths stay short.
set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
  if {![string match mc_release_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$pin_low eq {} || [$box yMin] < $pin_low} { set pin_low [$box yMin] }
  if {$pin_high eq {} || [$box yMax] > $pin_high} { set pin_high [$box yMax] }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block release_head]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu 12.0]}] \
  [expr {$pin_low - [ord::microns_to_dbu 6.0]}] [expr {[$core xMax] - [ord::microns_to_dbu 4.0]}] \
  [expr {$pin_high + [ord::microns_to_dbu 6.0]}]
set group [odb::dbGroup_create $region release_head]
set head_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_gate\.u_release_fifo\.(head|valid)} [$inst getName]]} continue
  $group addInst $inst
  incr head_count
}
puts "place: $head_count release head registers fenced beside the mc_release pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
file mkdir $build/place
write_db $build/place/3_gpl.odb
write_def $build/place/3_gpl.def
write_verilog $build/place/3_gpl.v

# PLACEMENT CHECKS
# Constraints that name nothing, untimed endpoints, misplaced macros and cells off the supply nets stop the flow.
set faults {}
foreach line [split $sdc_messages "\n"] {
  if {[string match "*not found*" $line]} { lappend faults "constraints: $line" }
}

tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
foreach line [split $unconstrained "\n"] {
  if {[string match "*unconstrained endpoint*" $line]} { lappend faults "timing: [string trim $line]" }
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend faults "macro: [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro: [$inst getName] is off the grid" }
  if {[$inst getOrient] ni {R180 MX}} { lappend faults "macro: [$inst getName] is turned [$inst getOrient]" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

foreach fault [lrange $faults 0 49] { puts "place: $fault" }
if {[llength $faults]} {
  error "place: [llength $faults] faults after global placement"
}
puts "place: global placement checks passed"
if {[info exists ::env(FLOW_STOP_AFTER)] && $::env(FLOW_STOP_AFTER) eq "global"} {
  exit 0
}

# SPARE CELLS
source flow/spares.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to the pin. Clock inputs and scan_en, which is held by
# case analysis and has its own tree, are left out.
buffer_ports -inputs -outputs
puts "place: [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output buffers"

# DETAILED PLACEMENT AND REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# Spares and revision cells are fixed where legalization put them, so that no later stage moves them. Repair
# must have left every spare and every tie as the spare stage made them.
set fixed 0
set tied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set tie_net [regsub {_[a-z0-9]+$} $name _lo]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] eq $tie_net} { incr tied }
    }
  } elseif {![string match u_regport.g_revision* $name]} {
    continue
  }
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "place: $fixed spare and revision cells fixed, $tied spare inputs on their tie nets"
if {$fixed != $spare_count + 16 || $tied != $spare_inputs} {
  error "place: repair changed the spares, $fixed cells and $tied tied inputs against $spare_count + 16 and $spare_inputs"
}
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_db $build/place/place.odb
write_def $build/place/place.def
