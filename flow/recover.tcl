set from_stage finish
# Only the slow corner is loaded: a move to RVT slows data paths alone, so hold at the fast corner can only gain.
set corners {slow SS}
source flow/load.tcl
set block [ord::get_db_block]
file mkdir $build/recover
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/finish/snipefly_tob.spef
}
set floor $recovery_setup_floor
set start_setup [sta::worst_slack -max]
puts [format "recover: start, setup %.1f ps at SS, floor %.1f ps" $start_setup $floor]

# CANDIDATES
# Logic cells in LVT whose RVT twin has the same footprint. The clock tree, its gates and the registers keep
# their LVT cells: the ECO rounds leave registers as frozen, so a register moved to RVT could not come back.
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

# SWAPS BY SLACK
# Each pass moves to RVT every cell whose slack is more than the pass's margin above the floor, then moves back
# those of its cells whose slack fell under the floor, until none does. Margins fall pass by pass, so cells on
# near-critical paths are tried last, one small step at a time.
set swapped [dict create]
foreach margin {400 250 150 100 70 50 35 25 15 8 0} {
  set batch {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name]} continue
    lassign $entry cell faster slower outputs
    if {[cell_slack $outputs] > $floor + $margin} {
      replace_cell $cell $slower
      lappend batch $name
    }
  }
  set reverted 0
  while {1} {
    set failed {}
    foreach name $batch {
      if {[cell_slack [lindex [dict get $candidates $name] 3]] < $floor} { lappend failed $name }
    }
    if {![llength $failed]} break
    foreach name $failed {
      lassign [dict get $candidates $name] cell faster
      replace_cell $cell $faster
      incr reverted
    }
    set batch [lmap name $batch { expr {$name in $failed ? [continue] : $name} }]
  }
  foreach name $batch { dict set swapped $name 1 }
  puts [format "recover: margin %3d ps, %5d swapped, %4d moved back, %5d in RVT, setup %.1f ps" \
    $margin [expr {[llength $batch] + $reverted}] $reverted [dict size $swapped] [sta::worst_slack -max]]
}

# FLOOR
set end_setup [sta::worst_slack -max]
puts [format "recover: end, %d cells in RVT, setup %.1f ps at SS" [dict size $swapped] $end_setup]
if {$end_setup < min($floor, $start_setup)} {
  error "recover: the recovered layout is under the floor"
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
