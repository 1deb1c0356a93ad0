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
# Grid
# ------------------------------------------------------------------------------
# The core is cut into the fewest equal tiles of at most 250 um a side, and a
# tile whose standard cells cover 2% of it or more holds logic and gets one
# cluster at its centre. No logic of such a tile is then more than about
# 175 um from a cluster.
set pitch_limit   250.0
set logic_share   0.02
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($pitch_limit * $dbu)))}]
set rows    [expr {int(ceil($core_height / ($pitch_limit * $dbu)))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]

set tile_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[string match *tapvpwrvgnd* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
  set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
  dict incr tile_area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Role, kit cell and the input pins tied low. The flop's reset is held low,
# so it holds 0, and its clock pin joins the root-gated core clock, since a
# register that no clock reaches fails the constraints check.
set cluster_cells {
  flop   dfrtp_1  {D RESET_B}
  mux    mux2_1   {A0 A1 S}
  nand_0 nand2_1  {A B}
  nand_1 nand2_1  {A B}
  nor_0  nor2_1   {A B}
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
# Clusters
# ------------------------------------------------------------------------------
# The cells of a cluster are set side by side on the row at the tile's
# centre, and the detailed placement legalizes them with the rest.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster 0
set cell_area 0
set lines {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set area [expr {[dict exists $tile_area "$column $row"] ? [dict get $tile_area "$column $row"] : 0}]
    if {$area < $logic_share * $pitch_x * $pitch_y} continue

    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [clear_of_keepouts $x $y $keepouts] x y
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set name [format spare_c%02d $cluster]

    set width 0
    foreach {role cell pins} $cluster_cells {
      incr width [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]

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
    lappend lines [format "  %s  tile %2d,%2d  at (%7.1f, %7.1f)  tile logic %4.1f%%" $name $column $row \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {100.0 * $area / ($pitch_x * $pitch_y)}]]
    incr cluster
  }
}
global_connect

utl::report [format "Spare cells: %d clusters on tiles of %.1f x %.1f um, %d cells, %.1f um2" \
  $cluster [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]] \
  [expr {$cluster * [llength $cluster_cells] / 3}] [expr {$cell_area / double($dbu * $dbu)}]]
utl::report [join $lines \n]
