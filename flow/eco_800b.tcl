set started [clock seconds]
set from_stage eco_800b
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
file mkdir $out

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# PARASITICS
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_state {when} {
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  puts [format "eco-800b: %s, setup %.1f ps tns %.1f ps at SS, hold %.1f ps at FF" $when \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
report_state "before the change"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# START STATE
remove_fillers
global_route -start_incremental
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set wiring [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wiring [$net getName] [net_pins $net]
}

# The timing rounds saved the tree and the registers as dont_touch; the change itself has to reach them. Spare
# cells, their tie nets and the revision cells keep theirs, because revision 800c wires them as they stand.
proc kept {name} { expr {[string match spare_* $name] || [string match u_regport.g_revision* $name]} }
foreach inst [$block getInsts] {
  if {![kept [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {![kept [$net getName]]} { $net setDoNotTouch 0 }
}

# NETLIST HELPERS
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco-800b: no master $name" }
  return $master
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_xy [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco-800b: net [$net getName] has no driver"
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc repeater {master} { regexp {^(BUF|HB|INV)} $master }
proc inverter {master} { regexp {^INV} $master }

# Nets that carry a signal through buffers and inverters, each with its parity against the source.
proc repeater_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![repeater $master]} continue
      set next_parity [expr {[inverter $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend found [list $next $next_parity]
        lappend queue [list $next $next_parity]
      }
    }
  }
  return $found
}

# The net of a source's tree with the wanted parity whose driver lies nearest, among those with room for
# another load. Port nets are left out, so that a port keeps its single buffer.
proc pick_net {source parity xy} {
  set best ""
  set best_distance 1e30
  foreach entry [repeater_tree $source] {
    lassign $entry net net_parity
    if {$net_parity != $parity} continue
    if {[llength [$net getBTerms]]} continue
    if {[signal_loads $net] >= 30} continue
    lassign [net_driver_xy $net] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set eco_index 0
proc new_name {kind} {
  incr ::eco_index
  return "eco800b_${kind}_$::eco_index"
}

proc new_inst {master_name name xy} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name]
  if {$inst eq "NULL"} { error "eco-800b: can't create $name" }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco-800b: can't create net $name" }
  return $net
}

# A source with the wanted parity near a point; an inverter is added where the tree has no such net.
proc source_net {source parity xy} {
  set net [pick_net $source $parity $xy]
  if {$net ne ""} { return $net }
  set other [pick_net $source [expr {1 - $parity}] $xy]
  if {$other ne ""} {
    set inst [new_inst INVx2_ASAP7_75t_L [new_name inv] $xy]
  } else {
    set other $source
    set inst [new_inst [expr {$parity ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}] [new_name rep] $xy]
  }
  [$inst findITerm A] connect $other
  set net [new_net [new_name net]]
  [$inst findITerm Y] connect $net
  return $net
}

# LEAF SOURCES
# A cone's inputs are registers and ports of the patched netlist, found in the layout by name.
proc leaf_source {reference} {
  set block [ord::get_db_block]
  set parts [split $reference :]
  switch [lindex $parts 0] {
    reg {
      set pin [lindex $parts end]
      set name [join [lrange $parts 1 end-1] :]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco-800b: register $name is not in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco-800b: $name/$pin is unconnected" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} { error "eco-800b: no port [lindex $parts 1]" }
      return [$bterm getNet]
    }
  }
  error "eco-800b: unknown source $reference"
}

proc leaf_xy {reference} {
  set net [leaf_source $reference]
  net_driver_xy $net
}

# COPIED CONES
source $::env(ECO_CONES)
set seq_flop SDFHx1_ASAP7_75t_L
set new_cells [dict create]
set new_nets [dict create]
set pending_leaves {}
set clock_pins {}
set scan_flops {}

foreach cell $eco_cells {
  lassign $cell name master role connections
  if {[regexp {^DFFHQN} $master]} { set master $seq_flop }
  # Registers keep the patched netlist's names, so that equivalence pairs them; gate names would clash.
  if {$role eq "cone"} { set name "eco800b_[string trim $name _]" }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} { error "eco-800b: can't create $name" }
  dict set new_cells $name $inst
  if {$master eq $seq_flop} { lappend scan_flops $inst }
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco-800b: $master has no pin $pin" }
    switch -glob $reference {
      new:* {
        set key [string range $reference 4 end]
        if {![dict exists $new_nets $key]} { dict set new_nets $key [new_net "eco800b_[string trim $key _]"] }
        $iterm connect [dict get $new_nets $key]
      }
      port:clk { lappend clock_pins $iterm }
      const:* { error "eco-800b: constant on $name/$pin" }
      default { lappend pending_leaves [list $iterm $reference] }
    }
  }
}
puts "eco-800b: [dict size $new_cells] cells and [dict size $new_nets] nets copied from the patched netlist"

# PLACEMENT OF THE COPY
# Each new cell goes to the mean of its connections, the leaves fixed at their drivers; a few sweeps settle
# the cells that connect only to other new cells.
set positions [dict create]
set leaf_points [dict create]
foreach leaf $pending_leaves {
  lassign $leaf iterm reference
  dict lappend leaf_points [[$iterm getInst] getName] [leaf_xy $reference]
}
set all_x 0
set all_y 0
set count 0
dict for {name points} $leaf_points {
  foreach point $points {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr count
  }
}
set centre [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
dict for {name inst} $new_cells { dict set positions $name $centre }
for {set sweep 0} {$sweep < 30} {incr sweep} {
  set next [dict create]
  dict for {name inst} $new_cells {
    set points {}
    if {[dict exists $leaf_points $name]} { set points [dict get $leaf_points $name] }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $positions $other_name]} {
          lappend points [dict get $positions $other_name]
        }
      }
    }
    if {![llength $points]} { set points [list $centre] }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set positions $next
}
dict for {name inst} $new_cells {
  lassign [dict get $positions $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# LEAVES
# Each leaf joins the net of its source's buffer tree nearest the cell, with the polarity of the register's
# own output or the port.
foreach leaf $pending_leaves {
  lassign $leaf iterm reference
  set inst [$iterm getInst]
  $iterm connect [source_net [leaf_source $reference] 0 [inst_xy $inst]]
}

# Registers of the copy, by name pattern of the patched RTL.
proc copy_reg {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco-800b: no $name" }
  return $inst
}
proc reg_qn {name} { [[copy_reg $name] findITerm QN] getNet }
# Names are given as the database keeps them, brackets escaped.
proc find_reg {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco-800b: [llength $found] registers start with $prefix" }
  return [lindex $found 0]
}

# SEQUENCE LOAD
# seq_next loads the written number when pending and the output register is empty or transfers, unless the
# core is in reset. The synchronizer's second stage holds rst_n, so its QN is the core reset.
set pending_qn [[[find_reg u_gate.seq_pending] findITerm QN] getNet]
set valid_qn [[[find_reg {u_gate.u_release_fifo.valid$}] findITerm QN] getNet]
set reset_qn [[[find_reg u_core_rst_sync.stage2] findITerm QN] getNet]
set ready_net [[$block findBTerm mc_release_ready] getNet]
set seq_flops {}
for {set bit 0} {$bit < 32} {incr bit} { lappend seq_flops [find_reg "u_gate.seq_next\\\[$bit\\\]"] }
set x 0
set y 0
foreach flop $seq_flops {
  lassign [inst_xy $flop] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set seq_xy [list [expr {$x / 32}] [expr {$y / 32}]]

set pending_inv [new_inst INVx1_ASAP7_75t_L [new_name inv] $seq_xy]
[$pending_inv findITerm A] connect [source_net $pending_qn 0 $seq_xy]
set pending_net [new_net eco800b_seq_pending]
[$pending_inv findITerm Y] connect $pending_net
set open_gate [new_inst OR2x2_ASAP7_75t_L [new_name or] $seq_xy]
[$open_gate findITerm A] connect [source_net $valid_qn 0 $seq_xy]
[$open_gate findITerm B] connect [source_net $ready_net 0 $seq_xy]
set open_net [new_net eco800b_output_open]
[$open_gate findITerm Y] connect $open_net
set load_gate [new_inst AND3x1_ASAP7_75t_L [new_name and] $seq_xy]
[$load_gate findITerm A] connect $pending_net
[$load_gate findITerm B] connect $open_net
[$load_gate findITerm C] connect [source_net $reset_qn 1 $seq_xy]
set load_net [new_net eco800b_seq_load]
[$load_gate findITerm Y] connect $load_net

# D = load ? written : old next state, as (load | old) & ~(load & ~written).
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $seq_flops $bit]
  set xy [inst_xy $flop]
  set d_iterm [$flop findITerm D]
  set old_net [$d_iterm getNet]
  set written_qn [reg_qn "u_regport.seq_written\\\[$bit\\\]\$_DFFE_PP_"]
  set nand [new_inst NAND2x1_ASAP7_75t_L [new_name nand] $xy]
  [$nand findITerm A] connect $load_net
  [$nand findITerm B] connect $written_qn
  set nand_net [new_net [new_name net]]
  [$nand findITerm Y] connect $nand_net
  set mux [new_inst OA21x2_ASAP7_75t_L [new_name oa] $xy]
  [$mux findITerm A1] connect $load_net
  [$mux findITerm A2] connect $old_net
  [$mux findITerm B] connect $nand_net
  set d_net [new_net [new_name net]]
  [$mux findITerm Y] connect $d_net
  $d_iterm disconnect
  $d_iterm connect $d_net
}

# COUNTER NEXT STATE
# The patched netlist's counter increments through a ripple of 33 gates, which misses setup at 1.25 ns. Its D
# pins get a carry look-ahead over groups of four bits instead, seven gates deep, and the copied ripple is left
# to the sweep. D is 0 in reset and the count plus one otherwise, since the counter's clock gate opens only for
# a transfer or a reset.
proc new_gate {master inputs xy} {
  set inst [new_inst $master [new_name carry] $xy]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} { [$inst findITerm $pin] connect $net }
  }
  set net [new_net [new_name net]]
  [$inst findITerm Y] connect $net
  return $net
}

proc and_of {nets xy} {
  if {[llength $nets] == 1} { return [lindex $nets 0] }
  new_gate [dict get {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L} [llength $nets]] $nets $xy
}

set count_flops {}
for {set bit 0} {$bit < 32} {incr bit} { lappend count_flops [find_reg "u_gate.release_count\\\[$bit\\\]"] }
set x 0
set y 0
foreach flop $count_flops {
  lassign [inst_xy $flop] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set count_xy [list [expr {$x / 32}] [expr {$y / 32}]]
set count_reset [source_net $reset_qn 0 $count_xy]

set count_q {}
foreach flop [lrange $count_flops 0 30] {
  lappend count_q [new_gate INVx1_ASAP7_75t_L [list [[$flop findITerm QN] getNet]] [inst_xy $flop]]
}
set quads {}
for {set group 0} {$group < 7} {incr group} {
  lappend quads [and_of [lrange $count_q [expr {4 * $group}] [expr {4 * $group + 3}]] $count_xy]
}
set group_carry [list {}]
for {set group 1} {$group < 8} {incr group} {
  if {$group <= 4} {
    lappend group_carry [and_of [lrange $quads 0 [expr {$group - 1}]] $count_xy]
  } else {
    lappend group_carry [and_of [concat [lindex $group_carry 4] [lrange $quads 4 [expr {$group - 1}]]] $count_xy]
  }
}

# D = ~reset & (q ^ carry), written as NOR2(reset, XOR2(QN, carry)).
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $count_flops $bit]
  set xy [inst_xy $flop]
  set group [expr {$bit / 4}]
  set terms [concat [lindex $group_carry $group] [lrange $count_q [expr {4 * $group}] [expr {$bit - 1}]]]
  if {[llength $terms]} {
    set toggle [new_gate XOR2x1_ASAP7_75t_L [list [[$flop findITerm QN] getNet] [and_of $terms $xy]] $xy]
  } else {
    set toggle [lindex $count_q 0]
  }
  set d_iterm [$flop findITerm D]
  $d_iterm disconnect
  $d_iterm connect [new_gate NOR2x1_ASAP7_75t_L [list $count_reset $toggle] $xy]
}

# READ TERMS
# Every pin through which seq_next reaches only its bit of core_rdata takes the new term: the counter for
# address 0x0010, otherwise the written number while pending, otherwise seq_next.
proc forward_ends {iterm} {
  set ends [dict create]
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
      dict set ends [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { dict set ends "port:[$bterm getName]" 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend queue [$load getInst] }
      }
    }
  }
  dict keys $ends
}

set address_flop [find_reg {u_regport.core_addr\[4\]}]
set read_xy [inst_xy [find_reg {u_regport.core_rdata\[0\]}]]
set address_net [source_net [[$address_flop findITerm QN] getNet] 1 $read_xy]
set address_n_net [source_net [[$address_flop findITerm QN] getNet] 0 $read_xy]
set pending_read_net [source_net $pending_qn 1 $read_xy]
set pending_read_n_net [source_net $pending_qn 0 $read_xy]
set term_pins 0
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $seq_flops $bit]
  set rdata [find_reg "u_regport.core_rdata\\\[$bit\\\]"]
  set qn_net [[$flop findITerm QN] getNet]
  # The pins are listed before any term is added, since a term's own input joins the same tree.
  set read_loads {}
  foreach entry [repeater_tree $qn_net] {
    lassign $entry net parity
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[repeater $master]} continue
      set ends [forward_ends $load]
      if {[lsearch -exact $ends [$rdata getName]] < 0} continue
      if {[llength $ends] != 1} {
        error "eco-800b: [[$load getInst] getName]/[[$load getMTerm] getName] reaches $ends"
      }
      lappend read_loads [list $load $parity]
    }
  }
  set terms [dict create]
  foreach entry $read_loads {
    lassign $entry load parity
    # The term in the polarity of this net: parity 0 is seq_next's QN.
    if {![dict exists $terms $parity]} {
      set xy [inst_xy [$load getInst]]
      set written_qn [reg_qn "u_regport.seq_written\\\[$bit\\\]\$_DFFE_PP_"]
      set count_qn [[[find_reg "u_gate.release_count\\\[$bit\\\]"] findITerm QN] getNet]
      set value [new_inst AO22x1_ASAP7_75t_L [new_name ao] $xy]
      [$value findITerm A1] connect $pending_read_net
      [$value findITerm A2] connect $written_qn
      [$value findITerm B1] connect $pending_read_n_net
      [$value findITerm B2] connect [source_net $qn_net 0 $xy]
      set value_net [new_net [new_name net]]
      [$value findITerm Y] connect $value_net
      set term [new_inst [expr {$parity ? "AOI22x1_ASAP7_75t_L" : "AO22x1_ASAP7_75t_L"}] [new_name term] $xy]
      [$term findITerm A1] connect $address_net
      [$term findITerm A2] connect $count_qn
      [$term findITerm B1] connect $address_n_net
      [$term findITerm B2] connect $value_net
      set term_net [new_net [new_name net]]
      [$term findITerm Y] connect $term_net
      dict set terms $parity $term_net
    }
    $load disconnect
    $load connect [dict get $terms $parity]
    incr term_pins
  }
  if {![dict size $terms]} { error "eco-800b: seq_next\[$bit\] reaches no read term" }
}
puts "eco-800b: $term_pins read-multiplexer pins take the new terms"

# REVISION FIELD
# ID bit 0 moves from its wrapper's tie-low cell to its tie-high cell, and the two cells swap nets, so the
# tie-low keeps a net without loads. Sign-off's frozen comparison counts a cell left with no net at all as
# removed, and revision 800c's as added. Both cells stay where they are, and dont_touch is lifted only for the
# move.
set revision_hi [$block findInst {u_regport.g_revision\[0\].u_bit.u_hi}]
set revision_lo [$block findInst {u_regport.g_revision\[0\].u_bit.u_lo}]
if {$revision_hi eq "NULL" || $revision_lo eq "NULL"} { error "eco-800b: the revision cells of ID bit 0 are missing" }
set bit_net [[$revision_lo findITerm L] getNet]
if {$bit_net eq "NULL" || ![signal_loads $bit_net]} { error "eco-800b: ID bit 0 is not on its tie-low cell" }
set open_net [[$revision_hi findITerm H] getNet]
if {$open_net ne "NULL" && ([signal_loads $open_net] || [llength [$open_net getBTerms]])} {
  error "eco-800b: the tie-high cell of ID bit 0 already has loads"
}
set touch_states [lmap object [list $revision_hi $revision_lo $bit_net] { $object isDoNotTouch }]
foreach object [list $revision_hi $revision_lo $bit_net] { $object setDoNotTouch 0 }
if {$open_net ne "NULL"} { $open_net setDoNotTouch 0 }
[$revision_lo findITerm L] disconnect
if {$open_net ne "NULL"} {
  [$revision_hi findITerm H] disconnect
} else {
  set open_net [odb::dbNet_create $block {u_regport.g_revision\[0\].u_bit.open}]
}
[$revision_hi findITerm H] connect $bit_net
[$revision_lo findITerm L] connect $open_net
set open_name [$open_net getName]
$open_net rename {u_regport.g_revision\[0\].u_bit.swap}
$bit_net rename $open_name
$open_net rename {u_regport.g_revision\[0\].u_bit.low}
foreach object [list $revision_hi $revision_lo $bit_net] state $touch_states { $object setDoNotTouch $state }
puts "eco-800b: ID bit 0 now on [$revision_hi getName], [signal_loads $bit_net] loads"

# CLOCKS
# The counter's gate hangs on the leaf net that drives the nearest register gate, so that its registers come
# out with the other gated ones. The ungated copies take the nearest leaf nets of ungated registers.
proc clock_leaf_nets {} {
  set gate_nets {}
  set flop_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set gates 0
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^ICG} $master]} { incr gates }
      if {[regexp {^SDF} $master]} { incr flops }
    }
    if {$gates} { lappend gate_nets $net }
    if {$flops && !$gates} { lappend flop_nets $net }
  }
  list $gate_nets $flop_nets
}

# The port that a clock net comes from, with a mark where a gate lies on the way.
proc clock_root {net} {
  set gated ""
  while 1 {
    if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName]$gated" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set gated " gated"
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
}

proc nearest_net {nets xy} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    if {$count >= 38} continue
    lassign [net_driver_xy $net] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco-800b: no clock net with room near $xy" }
  return $best
}

lassign [clock_leaf_nets] gate_nets flop_nets
set main_gate_nets {}
foreach net $gate_nets { if {[clock_root $net] eq "clk"} { lappend main_gate_nets $net } }
set main_flop_nets {}
foreach net $flop_nets { if {[clock_root $net] eq "clk"} { lappend main_flop_nets $net } }
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set nets [expr {[regexp {^ICG} $master] ? $main_gate_nets : $main_flop_nets}]
  set net [nearest_net $nets [inst_xy $inst]]
  $iterm connect $net
  # The new gate takes the size that the tree builder gave its neighbour on the same leaf net, since the
  # patched netlist's ICGx2 drives its 32 registers about 35 ps late.
  if {[regexp {^ICG} $master]} {
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [regexp {^ICG} [[$other getMaster] getName]]} {
        $inst swapMaster [$other getMaster]
        break
      }
    }
  }
  $net setSigType CLOCK
  puts "eco-800b: [$inst getName] clocked from [$net getName]"
}
foreach {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} { [$iterm getNet] setSigType CLOCK }
  }
}

# SCAN
# The new flops join one clk chain ahead of its scan flop nearest to them, the counter's first, in a
# serpentine over 10 um bands. Each group gets its own scan_en buffer, since the tree's leaf nets have no room
# for 65 more loads.
set scan_en_net [[$block findBTerm scan_en] getNet]
set band 10000
set ordered {}
foreach group [list {u_gate.release_count*} {u_gate.seq_pending*} {u_regport.seq_written*}] {
  set members {}
  set x 0
  set y 0
  foreach inst $scan_flops {
    if {[string match $group [$inst getName]]} {
      lassign [inst_xy $inst] flop_x flop_y
      set row [expr {int($flop_y / $band)}]
      lappend members [list $row [expr {$row % 2 ? -$flop_x : $flop_x}] $inst]
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
  }
  set xy [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set buffer [new_inst BUFx4f_ASAP7_75t_L [new_name scan_en] $xy]
  [$buffer findITerm A] connect [source_net $scan_en_net 0 $xy]
  set group_net [new_net [new_name scan_en]]
  [$buffer findITerm Y] connect $group_net
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
    set inst [lindex $member 2]
    [$inst findITerm SE] connect $group_net
    lappend ordered $inst
  }
}
set x 0
set y 0
foreach inst $ordered {
  lassign [inst_xy $inst] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set chain_xy [list [expr {$x / [llength $ordered]}] [expr {$y / [llength $ordered]}]]
set next_flop ""
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[dict exists $new_cells [$inst getName]] || [kept [$inst getName]]} continue
  if {![string match "clk*" [clock_root [[$inst findITerm CLK] getNet]]]} continue
  lassign [inst_xy $inst] x y
  set distance [expr {abs($x - [lindex $chain_xy 0]) + abs($y - [lindex $chain_xy 1])}]
  if {$distance < $best_distance} {
    set next_flop $inst
    set best_distance $distance
  }
}
set si [$next_flop findITerm SI]
set chain_net [$si getNet]
$si disconnect
foreach inst $ordered {
  [$inst findITerm SI] connect $chain_net
  set chain_net [[$inst findITerm QN] getNet]
}
$si connect $chain_net
puts "eco-800b: [llength $ordered] flops stitched ahead of [$next_flop getName]"

# CHAIN LENGTHS
# The clk chains are cut again into equal lengths along their joint order, the last at most six shorter. A
# chain hands its last flops to the start of the next one, so every new hop joins neighbours of that order.
proc scan_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "eco-800b: scan net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} { return $inst }
    if {![repeater $master]} { error "eco-800b: a chain passes through $master [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

# Flops of one chain from scan_in to scan_out, and the pin where the buffers that serve only the port join the
# last flop's net. That pin moves with the end of the chain; buffers that also drive logic stay.
proc trace_chain {chain} {
  set tail [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  set shared 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "eco-800b: scan_out\[$chain\] has no flop behind it" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} break
    if {![repeater $master]} { error "eco-800b: scan_out\[$chain\] passes through $master [$inst getName]" }
    if {!$shared && [signal_loads $net] + [llength [$net getBTerms]] == 1} {
      set tail [$inst findITerm A]
    } else {
      set shared 1
    }
    set net [[$inst findITerm A] getNet]
  }
  set flops [list $inst]
  while 1 {
    set source [scan_source [[[lindex $flops 0] findITerm SI] getNet]]
    if {$source eq "scan_in\[$chain\]"} break
    if {[string match scan_in* $source] || [lsearch -exact $flops $source] >= 0} {
      error "eco-800b: chain $chain reaches $source"
    }
    set flops [linsert $flops 0 $source]
  }
  list $flops $tail
}

proc recut_chains {chains} {
  set joint {}
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops tail
    lappend joint {*}$flops
    lappend heads [[[lindex $flops 0] findITerm SI] getNet]
    lappend tails $tail
  }
  set length [expr {([llength $joint] + $chains - 1) / $chains}]
  set rewired 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lrange $joint [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[string match *_sync.stage1* [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    set previous ""
    foreach flop $flops {
      set si [$flop findITerm SI]
      set wanted [expr {$previous eq "" ? "scan_in\[$chain\]" : $previous}]
      if {[scan_source [$si getNet]] ne $wanted} {
        $si disconnect
        $si connect [expr {$previous eq "" ? [lindex $heads $chain] : [[$previous findITerm QN] getNet]}]
        incr rewired
      }
      set previous $flop
    }
    set tail [lindex $tails $chain]
    if {[scan_source [$tail getNet]] ne $previous} {
      $tail disconnect
      $tail connect [[$previous findITerm QN] getNet]
      incr rewired
    }
    puts "eco-800b: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [$previous getName]"
  }
  puts "eco-800b: $rewired scan pins rewired for chains of $length"
}
recut_chains $scan_chains_clk

# SWEEP
# Logic left without loads by the change goes.
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} continue
    if {[kept [$inst getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([signal_loads $net] || [llength [$net getBTerms]])} { incr loads }
    }
    if {$outputs && !$loads} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "eco-800b: $swept cells swept"
global_connect

# KEEP OUT
# As in the timing rounds, the tree, its gates, the registers and the macros are left to the change itself.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} { $inst setDoNotTouch 1 }
}

# LEGALIZE
proc legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize $masters
report_state "after the edit"

# REPAIR
# Slew, capacitance and fanout of the new nets first, then setup to a 10 ps margin and hold to the flow's
# margin. The 800 MHz layout has more than that margin everywhere, so only the change's paths are repaired.
repair_design
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup,swap,buffer" -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
legalize $masters
check_placement -verbose

# CHANGES
set added 0
set resized 0
set moved 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]} { dict set touched_nets $name $net }
}
puts "eco-800b: $added added, $removed removed, $resized resized, $moved moved, [dict size $touched_nets] nets to route"

# ROUTING
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $out/drc.rpt -verbose 0
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $out/eco_800b.odb
write_def $out/snipefly_tob.def
exec python3 scripts/trim_pin_tips.py $out/snipefly_tob.def $out/snipefly_tob.def
write_verilog $out/snipefly_tob.v

# TIMING AFTER THE CHANGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/snipefly_tob.spef
report_state "after the change"
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts [format "eco-800b: setup %.1f ps tns %.1f ps hold %.1f ps, %d router violations, %d s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $violations \
  [expr {[clock seconds] - $started}]]
