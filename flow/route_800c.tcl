set started [clock seconds]
source flow/settings.tcl
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set out $::env(ROUTE_OUT)
lassign [split $eco_signal_layers -] eco_bottom eco_top
set eco_top_level [[[[ord::get_db] getTech] findLayer $eco_top] getRoutingLevel]

# CHANGED NETS
set changed [dict create]
set names [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route-800c: no net $name" }
  dict set changed $name $net
}
close $names

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set level [[[$::shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$::shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top} { set top $level }
  }
  return $top
}

# A held net becomes special, with its shapes as special wires, so that the router takes them as fixed metal
# and neither moves nor reroutes them.
proc hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$origin xMin]}] \
          [expr {[$::shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
          [$::shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  hold $net
  incr held
}
set upper {}
dict for {name net} $changed {
  if {[top_level $net] > $eco_top_level} { lappend upper $name }
}
puts "route-800c: $held nets held, [dict size $changed] changed, [llength $upper] of them with wire above $eco_top"

# PATCH
# The changed nets keep their wiring and the router mends it: it drops the ends at pins that left a net and
# joins the new pins. Its top layer stays the flow's, because a net with wire above the top layer is routed
# anew and would lose that wire. Global routes keep to the ECO layers.
set_routing_layers -signal $eco_signal_layers
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter 64 -output_drc $out.patch_drc.rpt -verbose 1
write_def $out.patch.def

# REROUTE BELOW THE HELD LAYERS
# A changed net that had no wire above the ECO layers but got some in the patch is routed anew under them, with
# every other net held.
set again {}
dict for {name net} $changed {
  if {[lsearch -exact $upper $name] < 0 && [top_level $net] > $eco_top_level} { lappend again $name }
}
puts "route-800c: [llength $again] nets routed again below $eco_top: $again"
if {[llength $again]} {
  dict for {name net} $changed {
    if {[lsearch -exact $again $name] < 0} { hold $net }
  }
  foreach name $again {
    odb::dbWire_destroy [[dict get $changed $name] getWire]
  }
  global_route -verbose
  detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -droute_end_iter 64 \
    -output_drc $out.again_drc.rpt -verbose 1
  write_def $out.again.def
}
puts "route-800c: [expr {[clock seconds] - $started}] s"
