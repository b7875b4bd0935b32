set from_stage floorplan
source flow/load.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros of one master under one unit, in the order of their index in the name.
proc find_macros {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Facing pairs from x0 rightwards: the left macro of a pair turns its pins east, the right one west, and both
# are flipped so the clock pin lies at the south end. Pairs abut back to back; an odd macro keeps a channel.
proc place_pairs {names x0 y0 width channel} {
  set x $x0
  foreach {left right} $names {
    place_macro -macro_name $left -location [list $x $y0] -orientation R180
    set x [expr {$x + $width + $channel}]
    if {$right ne ""} {
      place_macro -macro_name $right -location [list $x $y0] -orientation MX
      set x [expr {$x + $width}]
    }
  }
}

set ram_width 16.72
set ram_height 84.0

# LADDER ROW, NORTH EDGE
# Level slices run west to east in macro order, so the row is centred on the core.
set ladder [find_macros fakeram_256x128 u_ladder*]
set pairs [expr {([llength $ladder] + 1) / 2}]
set ladder_width [expr {[llength $ladder] * $ram_width + $pairs * $ladder_channel}]
set ladder_x [expr {round(($core_left + $core_right - $ladder_width) / 2.0 / 0.054) * 0.054}]
set ladder_y [expr {$core_top - $ladder_north_gap - $ram_height}]
if {$ladder_x - $core_left < $macro_halo} {
  error "macros: the ladder row of [llength $ladder] macros is wider than the core"
}
place_pairs $ladder $ladder_x $ladder_y $ram_width $ladder_channel

# ORDER STORE, SOUTH-EAST
# Two facing pairs side by side, with the release sequencer and gate between them and the east edge.
set store [find_macros fakeram_256x128 u_store*]
set store_width [expr {[llength $store] * $ram_width + [llength $store] / 2 * $ladder_channel}]
set store_x [expr {round(($core_right - $store_east_gap - $store_width) / 0.054) * 0.054}]
place_pairs $store $store_x [expr {$core_bottom + $store_south_gap}] $ram_width $ladder_channel

# INSTRUMENT STATE, WEST CENTRE
# Pins face east, towards the ingress arbiter.
set state [find_macros fakeram_256x64 u_state*]
set state_height 42.0
foreach name $state {
  place_macro -macro_name $name -orientation R180 \
    -location [list [expr {$core_left + $state_west_gap}] [expr {($core_bottom + $core_top - $state_height) / 2.0}]]
}

set placed [expr {[llength $ladder] + [llength $store] + [llength $state]}]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr total
    $inst setPlacementStatus FIRM
  }
}
if {$placed != $total} {
  error "macros: $placed of $total macros found by name"
}
puts "macros: [llength $ladder] ladder, [llength $store] store, [llength $state] state"
puts [format "macros: ladder row from %.2f to %.2f um" [expr {$ladder_x - $core_left}] \
  [expr {$ladder_x - $core_left + $ladder_width}]]

# CHANNEL BLOCKAGES
# Pin channels keep the placer's cells out, so the router has them for the 256 wires of each macro. Each
# blockage spans the gap between the two macros as placed.
foreach group [list $ladder $store] {
  foreach {left right} $group {
    if {$right eq ""} continue
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
  }
}

# ROWS, HALOS AND TAPS
# Rows are cut around each macro, and every row end and every 25 um get a tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SAVE
file mkdir $build/macros
write_db $build/macros/macros.odb
write_def $build/macros/macros.def
