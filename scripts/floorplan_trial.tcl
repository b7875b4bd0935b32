set from_stage place
source flow/load.tcl
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
set levels $::env(TRIAL_LEVELS)
file mkdir $out
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
estimate_parasitics -placement

# Worst slack of the paths that the arguments select.
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "trial: no path for $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc centre {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no instance $name"
  }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CORE AND ROW
set core [$block getCoreArea]
puts [format "trial: core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

# TIMING AFTER PLACEMENT AND REPAIR
lassign [worst] slack from to
puts [format "trial: worst slack %.1f ps, %s to %s" $slack $from $to]
lassign [worst -from [get_cells u_ladder.c4_price*]] slack from to
puts [format "trial: c4_price to its endpoints %.1f ps, %s to %s" $slack $from $to]
set gateway_inputs [get_ports -filter "direction == input" gw_*]
set gateway_outputs [get_ports -filter "direction == output" gw_*]
lassign [worst -from $gateway_inputs] slack from to
puts [format "trial: gw inputs %.1f ps, %s to %s" $slack $from $to]
lassign [worst -to $gateway_outputs] slack from to
puts [format "trial: gw outputs %.1f ps, %s to %s" $slack $from $to]

# EVENT PRICE BROADCAST
# Each bit of c3_price has one register copy per level in c4_price, bit b of level j at j * 32 + b.
set wire 0.0
set farthest 0.0
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [centre "u_ladder.c3_price\[$bit\]\$_DFFE_PP_"] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  for {set level 0} {$level < $levels} {incr level} {
    lassign [centre "u_ladder.c4_price\[[expr {$level * 32 + $bit}]\]\$_DFFE_PP_"] x y
    lappend xs $x
    lappend ys $y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} { set farthest $distance }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set wire [expr {$wire + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
puts [format "trial: c3_price to its %d copies, bounding boxes %.0f um, farthest copy %.1f um" $levels $wire $farthest]

# GLOBAL ROUTE
# The same call as the route stage, on the placed design with ideal clocks.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/congestion.rpt
puts "trial: global route done"

# OVERFLOW NEAR THE PIN CHANNELS
# Each marker of the congestion report is one edge over capacity. The soft blockages between the macros of each
# facing pair are the pin channels, and an edge within 10 um of one counts against it.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [expr {[ord::dbu_to_microns [$box xMin]] - 10}] [expr {[ord::dbu_to_microns [$box yMin]] - 10}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + 10}] [expr {[ord::dbu_to_microns [$box yMax]] + 10}]]
}
if {[llength $channels] == 0} {
  error "trial: no pin channel found"
}
set report [open $out/congestion.rpt]
set edges 0
set near 0
foreach line [split [read $report] "\n"] {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  incr edges
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} {
      incr near
      break
    }
  }
}
close $report
set markers [exec grep -c {^violation type} $out/congestion.rpt]
if {$markers != $edges} {
  error "trial: $markers markers in the congestion report, $edges of them read"
}
puts "trial: global route, $edges edges over capacity, $near within 10 um of the [llength $channels] pin channels"
