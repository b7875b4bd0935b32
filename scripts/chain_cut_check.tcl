source flow/settings.tcl
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

# PROCEDURES OF THE 800B STAGE
# Only its proc commands are run, so that no step of the change itself runs here.
set flow [expr {[info exists ::env(CHAIN_FLOW)] ? $::env(CHAIN_FLOW) : "flow/eco_800b.tcl"}]
set handle [open $flow]
set command ""
foreach line [split [read $handle] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[string match "proc *" $command]} { eval $command }
  set command ""
}
close $handle

# As in the stage, every cell and net but the spare and revision cells and their nets can change.
foreach inst [$block getInsts] {
  if {![kept [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {![kept [$net getName]]} { $net setDoNotTouch 0 }
}

proc chain_lists {chains} {
  set lists {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lists [lindex [trace_chain $chain] 0]
  }
  return $lists
}

proc names {flops} { lmap flop $flops { $flop getName } }

set failures {}
proc expect {condition what} {
  if {![uplevel 1 [list expr $condition]]} { lappend ::failures $what }
}

# AS BUILT
# The layout's chains are cut already, so cutting them again must change nothing.
set built [chain_lists $scan_chains_clk]
recut_chains $scan_chains_clk
expect {[names [concat {*}[chain_lists $scan_chains_clk]]] eq [names [concat {*}$built]]} \
  "a second cut of the built chains changed their order"

# FORCED CASE
# A synchronizer's first stage from a later chain is moved to the last place of chain 0, where the cut
# falls. Both of its neighbours are rejoined, so every flop stays in exactly one chain.
set joint [concat {*}$built]
set length [expr {([llength $joint] + $scan_chains_clk - 1) / $scan_chains_clk}]
set position -1
for {set index $length} {$index < [llength $joint]} {incr index} {
  if {[string match *_sync.stage1* [[lindex $joint $index] getName]]} {
    set position $index
    break
  }
}
if {$position < 0} {
  puts "chain_cut_check: FAIL, no synchronizer first stage behind chain 0"
  exit 1
}
set stage [lindex $joint $position]
set stage_si [$stage findITerm SI]
set stage_in [$stage_si getNet]
set stage_out [[$stage findITerm QN] getNet]

set chain_of_stage [expr {$position / [llength [lindex $built 0]]}]
if {$position + 1 < [llength $joint] && [scan_source [[[lindex $joint [expr {$position + 1}]] findITerm SI] getNet]] eq $stage} {
  set next_pin [[lindex $joint [expr {$position + 1}]] findITerm SI]
} else {
  set next_pin [lindex [trace_chain $chain_of_stage] 1]
}
$next_pin disconnect
$next_pin connect $stage_in

set last [lindex $joint [expr {$length - 1}]]
set last_si [$last findITerm SI]
set last_in [$last_si getNet]
$stage_si disconnect
$stage_si connect $last_in
$last_si disconnect
$last_si connect $stage_out

set forced [chain_lists $scan_chains_clk]
set forced_joint [concat {*}$forced]
if {[lindex $forced_joint [expr {$length - 1}]] ne $stage || [llength $forced_joint] != [llength $joint]} {
  puts "chain_cut_check: FAIL, the forced case was not built ([$stage getName] not at place $length)"
  exit 1
}
puts "chain_cut_check: [$stage getName] moved from place [expr {$position + 1}] to place $length, the end of chain 0"

# CUT
recut_chains $scan_chains_clk
set cut [chain_lists $scan_chains_clk]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set flops [lindex $cut $chain]
  expect {![string match *_sync.stage1* [[lindex $flops end] getName]]} \
    "chain $chain ends on [[lindex $flops end] getName]"
  if {$chain < $scan_chains_clk - 1} {
    expect {[llength $flops] == $length} "chain $chain has [llength $flops] flops, not $length"
  }
}
set chain_0 [lindex $cut 0]
expect {[lindex $chain_0 end-1] eq $stage} "[$stage getName] is not next to last in chain 0"
expect {[lindex $chain_0 end] eq [lindex $forced_joint [expr {$length - 2}]]} \
  "chain 0 does not end on the flop that stood ahead of [$stage getName]"
expect {[lsort [names [concat {*}$cut]]] eq [lsort [names $joint]]} "the cut lost or added a flop"
puts "chain_cut_check: chain 0 ends [join [lrange [names $chain_0] end-2 end] {, }]"

if {[llength $failures]} {
  puts "chain_cut_check: FAIL, [join $failures {; }]"
  exit 1
}
puts "chain_cut_check: PASS, a cut at [$stage getName] ends chain 0 on the flop ahead of it"
