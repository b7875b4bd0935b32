# FAILING PATHS BY CLASS
# One corner a session, as sign-off times it: CLASS_CORNER slow (setup) or fast (hold), the layout's DEF or
# database and a SPEF, the func SDC at CLK_PERIOD_PS.
set corner_name $::env(CLASS_CORNER)
set corners [dict create $corner_name [expr {$corner_name eq "slow" ? "SS" : "FF"}]]
set check [expr {$corner_name eq "slow" ? "max" : "min"}]
set from_stage layout
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(CLASS_SPEF)
set_propagated_clock [all_clocks]
set out [open $::env(CLASS_OUT) w]

# CLASSES
# A path takes the first class that fits: a port at either end, then the ladder's compare and shift (from the
# read row or the C4 operands) with its bypass (the select, and the written row back to the read row), then a macro at either end,
# then a clock gate's enable, then the gate's capture into its output rings, then the unit of its end register.
proc is_port {pin} { $pin is_top_level_port }
proc instance_of {pin} {
  if {[is_port $pin]} { return "" }
  return [get_name [$pin instance]]
}
proc is_macro {name} {
  if {$name eq ""} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
proc port_group {pin} {
  regsub {\[.*} [get_full_name $pin] {} name
  regsub {_.*} $name {} prefix
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  set edge ""
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [$box xMin]
    set y [$box yMin]
    if {$x <= [$die xMin] + 1000} { set edge west } elseif {$x >= [$die xMax] - 1000} { set edge east } \
      elseif {$y <= [$die yMin] + 1000} { set edge south } else { set edge north }
  }
  return "${prefix}_ $edge"
}
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.(u_[a-z_]+)} $name -> unit sub]} { return "$unit.$sub" }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return top
}
proc path_class {start end} {
  if {[is_port $start]} { return "input [port_group $start]" }
  if {[is_port $end]} { return "output [port_group $end]" }
  set from [instance_of $start]
  set to [instance_of $end]
  if {[regexp {^u_ladder\.(g_read_bank|c4_|c3_bypass)} $from] \
      || ([string match u_ladder.g_back_bank* $from] && [string match u_ladder.g_read_bank* $to])} {
    return "ladder compare, shift and bypass"
  }
  if {[is_macro $from] || [is_macro $to]} { return "through a macro" }
  if {[regexp {^u_icg/ENA$|\.u_icg/ENA$} [get_full_name $end]]} { return "clock gate enable" }
  if {[string match u_gate.* $from] && [regexp {^u_gate\.u_(release|reject)_fifo} $to]} { return "gate capture to output rings" }
  return "register to register, [unit_of $to]"
}

# PATH SPLIT
# Start is the arrival at the path's first pin (launch clock latency and clock to output, or the input delay),
# cell delay each later arc through an instance, wire delay each arc between instances, and skew the
# capture clock's latency less the launch clock's.
proc path_split {path_end} {
  set cell 0.0
  set wire 0.0
  set cells {}
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {![is_port $pin] && ![is_port [lindex $previous 0]] \
          && [instance_of $pin] eq [instance_of [lindex $previous 0]]} {
        set cell [expr {$cell + $step}]
        lappend cells [instance_of $pin]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set first [[lindex [$path_end points] 0] pin]
  set start [expr {[[lindex [$path_end points] 0] arrival] * 1e12}]
  set skew ""
  if {![is_port $first] && ![$path_end is_output_delay]} {
    set check [expr {[$path_end min_max] eq "max" ? "max" : "min"}]
    foreach pin [get_pins -of_objects [get_cells [instance_of $first]]] {
      if {[get_property $pin is_register_clock]} {
        set launch [get_property $pin arrival_${check}_rise]
        set skew [expr {[$path_end target_clk_delay] * 1e12 - $launch}]
      }
    }
  }
  list $cell $wire $skew $cells $start
}
proc vt_mix {cells} {
  set mix [dict create R 0 L 0 SL 0 other 0]
  foreach name [lsort -unique $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr mix $vt } else { dict incr mix other }
  }
  return "RVT [dict get $mix R] LVT [dict get $mix L] SLVT [dict get $mix SL] other [dict get $mix other]"
}

# FAILING ENDPOINTS
set path_ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set classes [dict create]
foreach path_end $path_ends {
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set end [[lindex $points end] pin]
  set split [path_split $path_end]
  set class [path_class $start $end]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack start [get_full_name $start] \
      end [get_full_name $end] split $split arrival [expr {[$path_end data_arrival_time] * 1e12}]]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + $slack}]
  }
}

# REPORT
set total_tns 0.0
foreach path_end $path_ends { set total_tns [expr {$total_tns + [$path_end slack] * 1e12}] }
set wns [expr {[llength $path_ends] ? [[lindex $path_ends 0] slack] * 1e12 : 0.0}]
puts $out [format "classes: %s at %s, clk %s ps: %d failing endpoints, WNS %.1f ps, TNS %.1f ps" \
  [expr {$check eq "max" ? "setup" : "hold"}] $corner_name [expr {[get_property [get_clocks clk] period]}] \
  [llength $path_ends] $wns $total_tns]
puts $out [format "%-44s %6s %8s %10s %8s %8s %8s %8s  %s" class count worst tns start cell wire skew "vt of cells on the worst path"]
dict for {class info} $classes {
  lassign [dict get $info split] cell wire skew cells start
  set skew [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
  puts $out [format "%-44s %6d %8.1f %10.1f %8.1f %8.1f %8.1f %8s  %s" $class [dict get $info count] [dict get $info worst] \
    [dict get $info tns] $start $cell $wire $skew [vt_mix $cells]]
  puts $out [format "    worst: %s -> %s, %d cells" [dict get $info start] [dict get $info end] [llength [lsort -unique $cells]]]
}
close $out
