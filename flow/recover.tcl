set from_stage finish
# Only the slow corner is loaded: a move to RVT slows data paths alone, so hold at the fast corner can only gain.
set corners {slow SS}
source flow/load.tcl
set block [ord::get_db_block]
file mkdir $build/recover
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Sign-off checks slew and capacitance on the scan-enable tree in every mode, whatever its constant, so the
# tree is timed here as well.
unset_case_analysis [get_ports scan_en]
# Sign-off's extraction read a recovered RVT inverter's net 1.2% slower than this stage does (320.7 against
# 316.8 ps on the 320 ps limit), so swaps keep every slew a margin under the limit.
set_max_transition $recovery_max_slew [current_design]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/finish/snipefly_tob.spef
}
set floor $recovery_setup_floor
set start_setup [sta::worst_slack -max]
set start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "recover: start, setup %.1f ps at SS, floor %.1f ps, %d slew or capacitance violations" $start_setup \
  $floor $start_electrical]

# CANDIDATES
# Logic cells in LVT whose RVT twin has the same footprint. The clock tree, its gates and the registers keep
# their LVT cells: the ECO rounds leave registers as frozen, so a register moved to RVT could not come back.
# Spares stay LVT, the flavour that a metal-only change expects of them.
proc twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} { return "" }
  set cell [get_lib_cells -quiet */${stem}_ASAP7_75t_R]
  if {$cell eq ""} { return "" }
  return [lindex $cell 0]
}
set candidates [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(ICG|SDF|DFF|DHL|DLL|ASYNC|TAP|FILL|DECAP)} $master]} continue
  if {[string match spare_* [get_full_name $cell]]} continue
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set faster [lindex [get_lib_cells */$master] 0]
  set slower [twin $master]
  if {$slower eq ""} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$outputs eq ""} continue
  dict set candidates [get_full_name $cell] [list $cell $faster $slower $outputs]
}
puts "recover: [dict size $candidates] candidates"

# Worst setup slack through a cell's outputs, in ps.
proc cell_slack {outputs} {
  set worst 1e9
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# RVT cells that drive a pin over its slew or capacitance limit, or feed such a driver through up to three
# levels of logic, since a weak driver upstream slows the input slew of the next.
proc electrical_sources {} {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} { return {} }
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set frontier {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $pin]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin { lappend frontier [get_cells -of_objects $driver] }
  }
  set sources [dict create]
  set seen [dict create]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach cell $frontier {
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} { dict set sources $name 1 }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend next [get_cells -of_objects $driver]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $sources]
}

# SWAPS BY SLACK
# Each pass moves to RVT every cell whose slack is more than the pass's margin above the floor, then moves back
# those of its cells whose slack fell under the floor, until none does. Margins fall pass by pass, so cells on
# near-critical paths are tried last, one small step at a time. RVT cells behind a pin over its slew or
# capacitance limit go back as well, since RVT drives more weakly. A cell moved back is not tried again.
set swapped [dict create]
set kept [dict create]
foreach margin {400 250 150 100 70 50 35 25 15 8 0} {
  set batch [dict create]
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
    lassign $entry cell faster slower outputs
    if {[cell_slack $outputs] > $floor + $margin} {
      replace_cell $cell $slower
      dict set batch $name 1
    }
  }
  set tried [dict size $batch]
  while {1} {
    set failed [dict create]
    dict for {name flag} $batch {
      if {[cell_slack [lindex [dict get $candidates $name] 3]] < $floor} { dict set failed $name 1 }
    }
    foreach name [electrical_sources] {
      if {[dict exists $candidates $name]} { dict set failed $name 1 }
    }
    if {![dict size $failed]} break
    dict for {name flag} $failed {
      lassign [dict get $candidates $name] cell faster
      replace_cell $cell $faster
      dict unset batch $name
      dict unset swapped $name
      dict set kept $name 1
    }
  }
  set swapped [dict merge $swapped $batch]
  puts [format "recover: margin %3d ps, %5d swapped, %4d moved back, %5d in RVT, setup %.1f ps" \
    $margin $tried [expr {$tried - [dict size $batch]}] [dict size $swapped] [sta::worst_slack -max]]
}

# FLOOR
set end_setup [sta::worst_slack -max]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "recover: end, %d cells in RVT, setup %.1f ps at SS, %d slew or capacitance violations" \
  [dict size $swapped] $end_setup $electrical]
report_check_types -max_slew -max_capacitance -violators
if {$end_setup < min($floor, $start_setup) || $electrical > $start_electrical} {
  error "recover: the recovered layout is under the floor or over a slew or capacitance limit"
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# FILL
# Fill follows the threshold implant of its neighbours, so it is placed again. Cells and wires stay as routed.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE LAYOUT
write_db $build/recover/recover.odb
write_def $build/recover/snipefly_tob.def
exec python3 scripts/trim_pin_tips.py $build/recover/snipefly_tob.def $build/recover/snipefly_tob.def
write_verilog $build/recover/snipefly_tob.v
file copy -force $build/finish/snipefly_tob.spef $build/recover/snipefly_tob.spef
