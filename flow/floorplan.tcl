set from_stage synth
source flow/load.tcl
set block [ord::get_db_block]

# CORE SIZE
# The core holds the synthesized cells and the macros at the planned utilization, on whole rows and sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set site_width 0.054
set row_height 0.270
set sized_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: sized from this netlist %.2f x %.2f um" $sized_width $sized_height]

# The outline is fixed at RTL freeze from the product's first synthesis, so later netlists keep it and only their
# utilization moves. The product is told by its ladder macros, two levels each.
set ladder_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_ladder* [$inst getName]]} {
    incr ladder_macros
  }
}
set levels [expr {2 * $ladder_macros}]
if {![dict exists $core_outlines $levels]} {
  error "floorplan: no core outline for LEVELS $levels in flow/settings.tcl"
}
lassign [dict get $core_outlines $levels] core_width core_height
puts "floorplan: LEVELS $levels from $ladder_macros ladder macros"
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_spacing}] [expr {$core_height + 2 * $core_spacing}]] \
  -core_area [list $core_spacing $core_spacing [expr {$core_width + $core_spacing}] [expr {$core_height + $core_spacing}]]
source $platform/openRoad/make_tracks.tcl

# SAVE
file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
