# Usage: the layout tool runs this with CLOCK_DESIGN (a .odb, or a .def with CLOCK_SPEF) and optional
# CLOCK_CORNERS, CLOCK_MAX_INSERTION_PS, CLOCK_MAX_SKEW_PS and CLOCK_SDC, from the repository's root.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design [setting CLOCK_DESIGN ""]
set spef [setting CLOCK_SPEF ""]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set corners [setting CLOCK_CORNERS "SS TT FF"]
set max_insertion [setting CLOCK_MAX_INSERTION_PS 350]
set max_skew [setting CLOCK_MAX_SKEW_PS 80]

# ONE CORNER
# Each corner is timed in a session of its own, so the figures of one corner never mix with another's.
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib

  if {[string match *.odb $design]} {
    read_db $design
  } else {
    read_def $design
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The tree is measured without the setup and hold derates, which belong to the timing checks.
  unset_timing_derate

  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    set_wire_rc -clock -layers {M4 M3}
    estimate_parasitics -placement
  }

  # Gates are kept apart from the end points: they sit higher in the tree by design.
  set gate_pins {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends {}
    foreach pin [all_registers -clock $name -clock_pins] {
      lappend ends [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
    if {![llength $ends]} continue
    set late [lindex [lsort -real -index 0 $ends] end]
    set early [lindex [lsort -real -index 1 $ends] 0]
    set gate_count 0
    set gate_latest 0.0
    foreach pin $gate_pins {
      set clocks [lmap gate_clock [get_property $pin clocks] { get_name $gate_clock }]
      if {$name ni $clocks} continue
      incr gate_count
      set gate_latest [expr {max($gate_latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "clock_report: %s %s %d %d %.1f %.1f %.1f %s %s" $corner $name [llength $ends] $gate_count \
      [lindex $early 1] [lindex $late 0] $gate_latest [lindex $early 2] [lindex $late 2]]
  }
  exit 0
}

# ALL CORNERS
if {$design eq "" || ![file exists $design]} {
  puts stderr "clock_report: no design '$design' (set CLOCK_DESIGN to a .odb, or a .def with CLOCK_SPEF)"
  exit 2
}
if {$spef ne "" && ![file exists $spef]} {
  puts stderr "clock_report: no parasitics file '$spef'"
  exit 2
}

set rows {}
foreach corner $corners {
  if {[catch {exec env CLOCK_REPORT_CORNER=$corner [info nameofexecutable] -exit [info script] 2>@1} output]} {
    puts stderr $output
    puts stderr "clock_report: the session for corner $corner failed"
    exit 2
  }
  set found 0
  foreach line [split $output "\n"] {
    if {[regexp {^clock_report: (.*)$} $line -> fields]} {
      lappend rows $fields
      incr found
    }
  }
  if {!$found} {
    puts stderr $output
    puts stderr "clock_report: corner $corner gave no clock"
    exit 2
  }
}

# TABLE
set failures 0
puts [format "%-6s %-8s %7s %6s %10s %10s %8s %10s  %s" corner clock sinks gates "min (ps)" "max (ps)" \
  "skew" "gate max" verdict]
foreach row $rows {
  lassign $row corner clock sinks gates early late gate_latest early_pin late_pin
  set insertion [expr {max($late, $gate_latest)}]
  set skew [expr {$late - $early}]
  set verdict pass
  if {$insertion > $max_insertion || $skew > $max_skew} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-6s %-8s %7d %6d %10.1f %10.1f %8.1f %10.1f  %s" $corner $clock $sinks $gates $early $late $skew \
    $gate_latest $verdict]
  lappend pins "$corner $clock: earliest $early_pin, latest $late_pin"
}
foreach line $pins { puts $line }
puts "limits: insertion $max_insertion ps, skew $max_skew ps (register and macro clock pins; gate pins count for insertion)"
if {$failures} {
  puts "clock_report: FAIL in $failures row(s)"
  exit 1
}
puts "clock_report: PASS"
exit 0
