set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

set spare_pitch 25.0                         ;# grid of clusters, um
set spare_reach 20.0                         ;# farthest cell from a cluster, um
set spare_edge 1.5                           ;# no cluster closer to the core edge, um

# GRID
# Lines are centred on the core, and each way takes the fewest that bring the outer lines within
# spare_reach / sqrt(2) of the edges, so that no corner lies farther than spare_reach from a grid point.
# The 228.15 um core gets nine lines each way from 14.075 um.
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set edge_reach [expr {$spare_reach / sqrt(2.0)}]
set spare_columns [expr {int(ceil(($core_width - 2 * $edge_reach) / $spare_pitch)) + 1}]
set spare_rows [expr {int(ceil(($core_height - 2 * $edge_reach) / $spare_pitch)) + 1}]
set pitch [ord::microns_to_dbu $spare_pitch]
set first_x [expr {([$core xMax] - [$core xMin] - ($spare_columns - 1) * $pitch) / 2}]
set first_y [expr {([$core yMax] - [$core yMin] - ($spare_rows - 1) * $pitch) / 2}]
puts [format "spares: grid of %d columns from %.3f um and %d rows from %.3f um" $spare_columns \
  [ord::dbu_to_microns $first_x] $spare_rows [ord::dbu_to_microns $first_y]]

# KEEP-OUTS
# Macros with their cut rows and the release head's fence. The pin channels stay open, because repair and
# legalization put cells there that need a cluster close by.
set cut [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $cut}] [expr {[$box yMin] - $cut}] \
    [expr {[$box xMax] + $cut}] [expr {[$box yMax] + $cut}]]
}
set fences 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr fences
  }
}
set edge [ord::microns_to_dbu $spare_edge]
set inside [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
  [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

proc free_point {x y inside keepouts} {
  lassign $inside x_low y_low x_high y_high
  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} { return 0 }
  foreach box $keepouts {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} { return 0 }
  }
  return 1
}

# Nearest free point within a square of the given half side, or nothing. The nearest point outside a union of
# boxes takes each coordinate from the point itself or from an edge of a box, so only those are tried.
proc nearest_free {x y reach inside keepouts} {
  set xs [list $x [lindex $inside 0] [lindex $inside 2]]
  set ys [list $y [lindex $inside 1] [lindex $inside 3]]
  foreach box $keepouts {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set best {}
  set best_distance {}
  foreach candidate_x [lsort -integer -unique $xs] {
    if {abs($candidate_x - $x) > $reach} continue
    foreach candidate_y [lsort -integer -unique $ys] {
      if {abs($candidate_y - $y) > $reach} continue
      if {![free_point $candidate_x $candidate_y $inside $keepouts]} continue
      set distance [expr {hypot($candidate_x - $x, $candidate_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $candidate_x $candidate_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# CLUSTERS
# Cells stand side by side in two rows around the grid point, and detailed placement legalizes them with the
# rest. The clock gate goes into every second cluster, in a checkerboard over the grid.
set spare_cells {
  tie TIELOx1_ASAP7_75t_L   inv0 INVx2_ASAP7_75t_L    inv1 INVx2_ASAP7_75t_L   nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L   nor1 NOR2x1_ASAP7_75t_L  and AND2x2_ASAP7_75t_L
  or OR2x2_ASAP7_75t_L      ao22 AO22x1_ASAP7_75t_L   oa21 OA21x2_ASAP7_75t_L  buf0 BUFx4f_ASAP7_75t_L
  buf1 BUFx4f_ASAP7_75t_L   dff SDFHx1_ASAP7_75t_L    icg ICGx2_ASAP7_75t_L
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [ord::microns_to_dbu [expr {$spare_pitch / 2.0}]]

set clusters 0
set moved 0
set dropped {}
set spare_count 0
set spare_inputs 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set name [format "spare_%02d_%02d" $column $row]
    set x [expr {[$core xMin] + $first_x + $column * $pitch}]
    set y [expr {[$core yMin] + $first_y + $row * $pitch}]
    if {![free_point $x $y $inside $keepouts]} {
      set point [nearest_free $x $y $reach $inside $keepouts]
      if {$point eq {}} {
        lappend dropped $name
        continue
      }
      lassign $point x y
      incr moved
    }

    set tie_net [odb::dbNet_create $block ${name}_lo]
    set cells {}
    set width 0
    foreach {suffix master_name} $spare_cells {
      if {$suffix eq "icg" && ($column + $row) % 2} continue
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$suffix]
      lappend cells $inst
      incr width [[$inst getMaster] getWidth]
    }
    [[lindex $cells 0] findITerm L] connect $tie_net
    foreach inst [lrange $cells 1 end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
          incr spare_inputs
        }
      }
    }

    # The tie and the gates are held at once: with the tie free, repair gave each spare input a tie cell of its
    # own. The flip-flop and the clock gate are held only after the clock tree.
    set row_width [expr {$width / 2}]
    set left [expr {$x - $row_width / 2}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set cell_x $left
    set cell_y $bottom
    foreach inst $cells {
      if {$cell_x > $left && $cell_x - $left + [[$inst getMaster] getWidth] > $row_width + $site_width} {
        set cell_x $left
        set cell_y [expr {$bottom - $row_height}]
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    incr spare_count [llength $cells]
    incr clusters
  }
}
global_connect
puts "spares: $clusters clusters of $spare_count cells, $moved moved off a macro or the fence ($fences fence boxes),\
 [llength $dropped] grid points without a cluster"
if {[llength $dropped]} { puts "spares: no cluster at [join $dropped {, }]" }

# REVISION CELLS
# Global placement leaves a cell with an open output anywhere, so the open cell of each revision pair is put
# beside the one that carries the bit, where a metal change can reach both. Both are held, or repair removes
# tie cells whose loads a neighbouring tie can serve.
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach side {hi lo} {
    set inst [$block findInst "u_regport.g_revision\[$bit\].u_bit.u_$side"]
    if {$inst eq "NULL"} { error "spares: revision bit $bit has no u_$side cell" }
    lappend pair $inst
  }
  set used {}
  set open {}
  foreach inst $pair {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend used $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $used] != 1} { error "spares: revision bit $bit has [llength $used] cells with a load, not one" }
  lassign [[lindex $used 0] getLocation] x y
  [lindex $open 0] setLocation [expr {$x + [[[lindex $used 0] getMaster] getWidth]}] $y
  [lindex $open 0] setPlacementStatus PLACED
  foreach inst $pair { $inst setDoNotTouch 1 }
}
puts "spares: 8 revision pairs side by side"

# SAVE
write_db $build/place/3_spares.odb
write_def $build/place/3_spares.def
