set from_stage pdn
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Every DFFHQN takes its scan twin SDFH of the same drive, which keeps CLK, D and QN and adds SE and SI.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

# FIRST PLACEMENT
# A quick placement gives the flops locations to stitch by; the placement stage starts afresh.
global_placement -density $place_density -skip_initial_place

# CLOCK DOMAINS
# The port that a clock pin traces back to, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which no chain serves"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# STITCHING
# Flops are ordered in a serpentine over 10 um bands from south to north, then cut into chains of equal length.
proc serpentine {flops} {
  set band [ord::microns_to_dbu 10.0]
  set rows [dict create]
  foreach flop $flops { dict lappend rows [expr {[lindex $flop 1] / $band}] $flop }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return [lmap flop $order { lindex $flop 2 }]
}

# Flops under one clock gate are stitched in a row, so a chain passes from one gate's tree to another's once per
# gate. The gates' trees are built one by one and differ by up to 45 ps at the fast corner, far more than the
# delay of a short hop, and chains that crossed them at random needed a hold buffer on every third hop.
proc gate_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
  }
  set order {}
  foreach net [serpentine $centres] {
    lappend order {*}[serpentine [dict get $groups $net]]
  }
  return $order
}

# A chain never ends on a synchronizer's first stage, whose output would then reach a port untimed.
proc first_sync_stage {inst} { string match *_sync.stage1* [$inst getName] }

proc stitch {chain flops} {
  set block [ord::get_db_block]
  if {[first_sync_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $net
  puts "scan: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set core_flops [gate_order [dict get $domains clk]]
set length [expr {([llength $core_flops] + $scan_chains_clk - 1) / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch $scan_chain_cfg [gate_order [dict get $domains cfg_clk]]

# SCAN ENABLE TREE
# The enable reaches every flop and clock gate, so it gets a tree of buffers by location, 24 loads a buffer.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $x $y $iterm]
}
set level 0
set buffers 0
while {[llength $loads] > 24} {
  set next {}
  set group_index 0
  foreach group [split_loads $loads 24] {
    set name "scan_en_buf_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads { [lindex $load 2] connect $scan_en_net }
global_connect
puts "scan: scan_en tree of $buffers buffers in $level levels"

# SAVE
file mkdir $build/scan
write_db $build/scan/scan.odb
write_def $build/scan/scan.def
write_verilog $build/scan/snipefly_tob.v
