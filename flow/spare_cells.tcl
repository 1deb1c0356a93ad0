# ==============================================================================
# spare_cells.tcl
# Spare cell clusters on a grid over the logic
# ==============================================================================

source $::env(LAYOUT_DIR)/keepouts.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------
# Clusters stand on two square lattices of pitch 2R, the second offset by R
# in x and y. Every point of the core then lies within R (Manhattan) of a
# lattice point. A point gets a cluster when it is the nearest point of a
# logic cell. R is 235 um, under the 250 um reach of the spare list, which
# leaves room for legalization and for buffers that later steps add.
set radius [expr {round(235.0 * $dbu)}]
set pitch  [expr {2 * $radius}]

proc nearest_lattice_point {x y} {
  upvar 1 core core radius radius pitch pitch
  set best {}
  set best_distance {}
  foreach offset [list 0 $radius] {
    set column [expr {int(round(double($x - [$core xMin] - $offset) / $pitch))}]
    set row    [expr {int(round(double($y - [$core yMin] - $offset) / $pitch))}]
    set px [expr {[$core xMin] + $offset + $column * $pitch}]
    set py [expr {[$core yMin] + $offset + $row * $pitch}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

set logic_cells {}
set point_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[string match *tapvpwrvgnd* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  lappend logic_cells [list $x $y]
  dict lappend point_cells [nearest_lattice_point $x $y] [list $x $y]
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Role, kit cell and the input pins tied low, in their order on the row, with
# the flop near the middle. The flop's reset is held low,
# so it holds 0, and its clock pin joins the root-gated core clock, since a
# register that no clock reaches fails the constraints check.
set cluster_cells {
  mux    mux2_1   {A0 A1 S}
  nand_0 nand2_1  {A B}
  nand_1 nand2_1  {A B}
  nor_0  nor2_1   {A B}
  flop   dfrtp_1  {D RESET_B}
  nor_1  nor2_1   {A B}
  inv_0  inv_2    {A}
  inv_1  inv_2    {A}
  aoi    a21oi_1  {A1 A2 B1}
  xor    xor2_1   {A B}
  buf    buf_2    {A}
  tie    conb_1   {}
}
set root_gate [$block findInst u_clock_control/u_root_gate/u_cell]
if {$root_gate eq "NULL"} {
  utl::error FLW 970 "No root clock gate u_clock_control/u_root_gate/u_cell for the spare flops."
}
set core_clock [[$root_gate findITerm GCLK] getNet]
set keepouts [layout_keepouts $block 4.0]

# ------------------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------------------
# A cluster is centred on its point, moved clear of the macros and snapped to
# a row. Its flop stands near the middle of the row of cells.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster_width 0
set flop_offset 0
foreach {role cell pins} $cluster_cells {
  set width [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]
  if {$role eq "flop"} {
    set flop_offset [expr {$cluster_width + $width / 2}]
  }
  incr cluster_width $width
}

proc cluster_place {x y} {
  upvar 1 core core keepouts keepouts row_height row_height cluster_width cluster_width
  lassign [clear_of_keepouts $x $y $keepouts] x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {max([$core xMin], min([$core xMax] - $cluster_width, $x - $cluster_width / 2))}]
  return [list $x $y]
}

proc flop_point {place} {
  upvar 1 flop_offset flop_offset row_height row_height
  lassign $place x y
  return [list [expr {$x + $flop_offset}] [expr {$y + $row_height / 2}]]
}

set places {}
set notes {}
# A point inside a macro's keep-out moves to the median of its cells, which
# lie around the macro, rather than to the macro's nearest edge.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach point [lsort -dictionary [dict keys $point_cells]] {
  set cells [dict get $point_cells $point]
  if {[inside_keepouts {*}$point $keepouts]} {
    set point [list [median [lmap cell $cells {lindex $cell 0}]] [median [lmap cell $cells {lindex $cell 1}]]]
  }
  lappend places [cluster_place {*}$point]
  lappend notes [format "lattice      %5d cells" [llength $cells]]
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# A point moved off a macro can leave cells of its share over 240 um from any
# flop. Such cells get clusters of their own, each at the place that reaches
# the most of them. The read channel between the buffer macro rows can take
# over 20 of these, and the pruning below drops those that end up redundant.
set reach [expr {round(240.0 * $dbu)}]

proc uncovered {cells places reach} {
  upvar 1 flop_offset flop_offset row_height row_height
  set flops {}
  foreach place $places {
    lappend flops [flop_point $place]
  }
  set left {}
  foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach flop $flops {
      lassign $flop fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $cell
    }
  }
  return $left
}

# Candidate places for these lie on a 40 um grid over the core.
set candidates {}
set step [expr {round(40.0 * $dbu)}]
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    set place [cluster_place $x $y]
    lappend candidates [list $place [flop_point $place]]
  }
}

set left [uncovered $logic_cells $places $reach]
set added 0
while {[llength $left] > 0 && $added < 40} {
  set best_place {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate place flop
    lassign $flop fx fy
    set count 0
    foreach cell $left {
      lassign $cell x y
      if {abs($x - $fx) + abs($y - $fy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_place $place
    }
  }
  if {$best_count == 0} break
  lappend places $best_place
  lappend notes [format "reach        %5d cells" $best_count]
  set left [uncovered $left [list $best_place] $reach]
  incr added
}

# A cluster whose cells all lie within reach of other clusters is dropped,
# the smallest cover first.
set flops [lmap place $places {flop_point $place}]
set covers [dict create]
set cover_count {}
set cell_index 0
foreach cell $logic_cells {
  lassign $cell x y
  set count 0
  set index 0
  foreach flop $flops {
    lassign $flop fx fy
    if {abs($x - $fx) + abs($y - $fy) <= $reach} {
      dict lappend covers $index $cell_index
      incr count
    }
    incr index
  }
  lappend cover_count $count
  incr cell_index
}

set order {}
for {set index 0} {$index < [llength $places]} {incr index} {
  if {![dict exists $covers $index]} {
    dict set covers $index {}
  }
  lappend order [list $index [llength [dict get $covers $index]]]
}
set keep [lrepeat [llength $places] 1]
set dropped 0
foreach entry [lsort -integer -index 1 $order] {
  set index [lindex $entry 0]
  set needed 0
  foreach cell [dict get $covers $index] {
    if {[lindex $cover_count $cell] <= 1} {
      set needed 1
      break
    }
  }
  if {$needed} continue
  foreach cell [dict get $covers $index] {
    lset cover_count $cell [expr {[lindex $cover_count $cell] - 1}]
  }
  lset keep $index 0
  incr dropped
}
set kept_places {}
set kept_notes {}
foreach place $places note $notes flag $keep {
  if {$flag} {
    lappend kept_places $place
    lappend kept_notes $note
  }
}
set places $kept_places
set notes $kept_notes

if {[llength $left] > 0} {
  utl::error FLW 971 "Spare cells: [llength $left] logic cells lie over 240 um from every cluster's flop."
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# The detailed placement legalizes the cells with the rest.
set cluster 0
set cell_area 0
set lines {}
foreach place $places note $notes {
  lassign $place x y
  set name [format spare_c%02d $cluster]

  set tie_net [odb::dbNet_create $block ${name}_lo]
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  [$tie findITerm LO] connect $tie_net
  foreach {role cell pins} $cluster_cells {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$role eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block $master ${name}_$role]
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie_net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $core_clock
    } else {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  $tie_net setDoNotTouch 1
  lassign $place x y
  lappend lines [format "  %s  at (%7.1f, %7.1f)  %s" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $note]
  incr cluster
}
global_connect

utl::report [format "Spare cells: %d clusters, %d added and %d dropped for reach, on a lattice of pitch %.1f um, %d cells, %.1f um2" \
  $cluster $added $dropped [ord::dbu_to_microns $pitch] \
  [expr {$cluster * [llength $cluster_cells] / 3}] [expr {$cell_area / double($dbu * $dbu)}]]
utl::report [join $lines \n]
