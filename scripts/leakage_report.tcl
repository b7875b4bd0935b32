# Usage: openroad -no_init -exit scripts/leakage_report.tcl, with LEAKAGE_DEF (a routed DEF) and optional
# LEAKAGE_CORNERS, from the repository's root. Prints the leakage of standard cells and macros per corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design [expr {[info exists ::env(LEAKAGE_DEF)] ? $::env(LEAKAGE_DEF) : ""}]
set corners [expr {[info exists ::env(LEAKAGE_CORNERS)] ? $::env(LEAKAGE_CORNERS) : "TT SS"}]

# ONE CORNER
if {[info exists ::env(LEAKAGE_CORNER)]} {
  set corner $::env(LEAKAGE_CORNER)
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
  read_def $design

  # Leakage does not depend on activity, so no activity is set.
  set totals [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0]
  set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0]
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    if {[string match fakeram* $cell]} {
      set group macro
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
      set group [dict get {R RVT L LVT SL SLVT} $flavour]
    } else {
      continue
    }
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    dict set totals $group [expr {[dict get $totals $group] + $leakage}]
    dict incr counts $group
  }
  foreach group {RVT LVT SLVT macro} {
    puts [format "leakage: %s %s %d %.6f" $corner $group [dict get $counts $group] \
      [expr {1e3 * [dict get $totals $group]}]]
  }
  exit 0
}

# ALL CORNERS
if {$design eq "" || ![file exists $design]} {
  puts stderr "leakage_report: no design '$design' (set LEAKAGE_DEF)"
  exit 2
}
puts [format "%-6s %-6s %7s %12s" corner group cells "leakage (mW)"]
foreach corner $corners {
  if {[catch {exec env LEAKAGE_CORNER=$corner [info nameofexecutable] -no_init -exit [info script] 2>@1} output]} {
    puts stderr $output
    puts stderr "leakage_report: the session for corner $corner failed"
    exit 2
  }
  set rows [regexp -all -inline -line {^leakage: .*$} $output]
  if {[llength $rows] != 4} {
    puts stderr $output
    puts stderr "leakage_report: corner $corner gave [llength $rows] of 4 rows"
    exit 2
  }
  set cells 0.0
  foreach row $rows {
    lassign $row -> row_corner group count milliwatts
    puts [format "%-6s %-6s %7d %12.4f" $row_corner $group $count $milliwatts]
    if {$group ne "macro"} { set cells [expr {$cells + $milliwatts}] }
  }
  puts [format "%-6s %-6s %7s %12.4f" $corner cells "" $cells]
}
