set from_stage eco_800c
source flow/load.tcl
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco-800c: no instance $name" }
  return $inst
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spares and revision cells are dont_touch, which is lifted while a pin changes its net and set again.
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  $inst setDoNotTouch $kept
}

# START STATE
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [net_pins $net]
}
set cell_count [llength [$block getInsts]]

# REVISION FIELD
# Each ID bit moves to the tie cell of its value in the patched package. The cell that carried it takes the
# other cell's open net, or a new one, because sign-off's frozen comparison counted a tie cell that lost its only
# net as removed.
set revision [expr {$::env(ECO_REVISION)}]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [[find_inst "u_regport.g_revision\\\[$bit\\\].u_bit.u_hi"] findITerm H]
  set low [[find_inst "u_regport.g_revision\\\[$bit\\\].u_bit.u_lo"] findITerm L]
  set carriers {}
  foreach iterm [list $high $low] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_loads $net]} { lappend carriers $iterm }
  }
  if {[llength $carriers] != 1} { error "eco-800c: ID bit $bit is carried by [llength $carriers] tie cells" }
  set carrier [lindex $carriers 0]
  set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
  if {$carrier eq $wanted} continue
  set bit_net [$carrier getNet]
  set open_net [$wanted getNet]
  join_pin $carrier NULL
  join_pin $wanted $bit_net
  if {$open_net eq "NULL"} { set open_net [odb::dbNet_create $block "eco800c_revision_open_$bit"] }
  join_pin $carrier $open_net
  puts "eco-800c: ID bit $bit ([$bit_net getName]) moves to [[$wanted getInst] getName]"
}

# STATUS TERM
# The read-multiplexer nets that make the term were found in the 800b netlist by their function. Each recipe
# lists the spare gates that join them, fewest first.
source $::env(ECO_TERMS)
set register [find_inst $term_register]
set d_pin [$register findITerm D]
set old_d [$d_pin getNet]
if {[$old_d getName] ne $term_d_net} { error "eco-800c: D of $term_register is [$old_d getName], not $term_d_net" }
set d_xy [centre [$d_pin getBBox]]

set cell_names {and {and} nand {nand0 nand1} nor {nor0 nor1} or {or} inv {inv0 inv1} ao22 {ao22}}
set input_pins {and {A B} nand {A B} nor {A B} or {A B} inv {A} ao22 {A1 A2 B1 B2}}

# A spare is free while every input is on its cluster's tie net and its output drives nothing.
proc free_spare {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie_net} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [signal_loads $net]} { return 0 }
  }
  return 1
}

# CLUSTERS
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} { dict lappend members $prefix $inst }
}
set clusters [dict create]
dict for {prefix cells} $members {
  set tie [$block findInst ${prefix}_tie]
  if {$tie eq "NULL"} { error "eco-800c: cluster $prefix has no tie cell" }
  set tie_net [[$tie findITerm L] getNet]
  set xs {}
  set ys {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xy [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set free [dict create]
  dict for {kind names} $cell_names {
    foreach name $names {
      set cell [$block findInst "${prefix}_$name"]
      if {$cell ne "NULL" && [free_spare $cell $tie_net]} { dict lappend free $kind $cell }
    }
  }
  dict set clusters $prefix [list $xy $free]
}
if {![dict size $clusters]} { error "eco-800c: the layout has no spare clusters" }

proc net_distance {net xy} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set here [distance [centre [$iterm getBBox]] $xy]
    if {$here < $best} { set best $here }
  }
  return $best
}

# Whether a net has wire above the ECO layers. In a trial the router took the new branch of such a net up to M5.
set eco_top_level [[[[ord::get_db] getTech] findLayer [lindex [split $eco_signal_layers -] 1]] getRoutingLevel]
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $::eco_top_level} { return 1 }
  }
  return 0
}

proc earlier {key other} {
  foreach a $key b $other {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

# The recipe whose nets have no wire above the ECO layers, then with the fewest gates, in the cluster nearest
# the register's D pin and the nets it joins.
set best ""
foreach recipe $term_recipes {
  set needed [dict create]
  foreach op $recipe { dict incr needed [lindex $op 0] }
  set nets {}
  set upper 0
  foreach op $recipe {
    foreach source [lrange $op 1 end] {
      if {[lindex $source 0] eq "net"} {
        set net [$block findNet [lindex $source 1]]
        if {$net eq "NULL"} { error "eco-800c: no net [lindex $source 1]" }
        lappend nets $net
        incr upper [upper_wire $net]
      }
    }
  }
  dict for {prefix cluster} $clusters {
    lassign $cluster xy free
    set fits 1
    dict for {kind count} $needed {
      if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} { set fits 0 }
    }
    if {!$fits} continue
    set cost [distance $xy $d_xy]
    foreach net $nets { set cost [expr {$cost + [net_distance $net $xy]}] }
    set key [list $upper [llength $recipe] $cost]
    if {$best eq "" || [earlier $key [lindex $best 0]]} {
      set best [list $key $recipe $prefix]
    }
  }
}
if {$best eq ""} { error "eco-800c: no cluster has the spares of any recipe" }
lassign $best key recipe prefix
lassign [dict get $clusters $prefix] cluster_xy free
if {[lindex $key 0]} { puts "eco-800c: every recipe joins a net with wire above $eco_signal_layers" }
puts [format "eco-800c: cluster %s at (%.2f, %.2f) um, %.1f um from the D pin of %s" $prefix \
  [expr {[lindex $cluster_xy 0] / 1000.0}] [expr {[lindex $cluster_xy 1] / 1000.0}] \
  [expr {[distance $cluster_xy $d_xy] / 1000.0}] $term_register]

set outputs {}
set used {}
set index 0
foreach op $recipe {
  set kind [lindex $op 0]
  set cells [dict get $free $kind]
  set cell [lindex $cells 0]
  dict set free $kind [lrange $cells 1 end]
  lappend used [$cell getName]
  foreach pin [dict get $input_pins $kind] source [lrange $op 1 end] {
    switch [lindex $source 0] {
      net { set net [$block findNet [lindex $source 1]] }
      op { set net [lindex $outputs [lindex $source 1]] }
      d { set net $old_d }
    }
    join_pin [$cell findITerm $pin] $net
    puts "eco-800c: [$cell getName] ([[$cell getMaster] getName]) $pin joins [$net getName]"
  }
  set output [$cell findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco800c_term_$index"]
    join_pin $output $net
  }
  lappend outputs $net
  incr index
}
join_pin $d_pin [lindex $outputs end]
puts "eco-800c: D of $term_register joins [[lindex $outputs end] getName]"

# CHANGED NETS
if {[llength [$block getInsts]] != $cell_count} { error "eco-800c: the cell count changed" }
set changed [open $out/changed_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    puts $changed $name
    incr count
  }
}
close $changed
puts "eco-800c: $count nets changed"
set spares [open $out/used_spares.txt w]
puts $spares [join $used \n]
close $spares

write_def $out/patched.def
write_verilog $out/patched.v
