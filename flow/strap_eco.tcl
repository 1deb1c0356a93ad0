# ==============================================================================
# strap_eco.tcl
# Metal-only change: supply straps to the die edge
# ==============================================================================

# The met5 straps are the block's supply pins. The grid generator ends them at
# the core edge, 11 um inside the die, where a chip grid that abuts the block
# cannot reach them. This stage lengthens every horizontal met5 strap of both
# rails, and its pin shape, to the west and east edges of the die. Every other
# shape, every via and every cell stays as routed.

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set west  [$die xMin]
set east  [$die xMax]
set met5  [[ord::get_db_tech] findLayer met5]
set dbu   [$block getDefUnits]

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-4s %7s  %-18s %-18s" net straps "west end (um)" "east end (um)"]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    utl::error FLW 941 "No special net $name."
  }

  # ------------------------------------------------------------------------------
  # Straps: net, layer and direction
  # ------------------------------------------------------------------------------
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} continue
      if {[$sbox getDX] <= [$sbox getDY]} continue
      lappend straps [list $swire $sbox]
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 942 "$name has no horizontal met5 strap."
  }

  set old_west {}
  set old_east {}
  set spans {}
  foreach strap $straps {
    lassign $strap swire sbox
    lappend old_west [$sbox xMin]
    lappend old_east [$sbox xMax]
    set y_low  [$sbox yMin]
    set y_high [$sbox yMax]
    set shape  [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $met5 $west $y_low $east $y_high $shape
    lappend spans [list $y_low $y_high]
  }

  # ------------------------------------------------------------------------------
  # Pin shapes
  # ------------------------------------------------------------------------------
  # A pin shape that is not one of the straps would be lost here, so the
  # change stops on one.
  set bterm [$block findBTerm $name]
  set pin_spans {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $met5 || [lsearch -exact $spans [list [$box yMin] [$box yMax]]] < 0} {
        utl::error FLW 943 "$name has a pin shape that is no met5 strap."
      }
      lappend pin_spans [list [$box yMin] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
  if {[llength $pin_spans] != [llength $spans]} {
    utl::error FLW 944 "$name has [llength $pin_spans] pin shapes for [llength $spans] straps."
  }

  set bpin [odb::dbBPin_create $bterm]
  foreach span $pin_spans {
    odb::dbBox_create $bpin $met5 $west [lindex $span 0] $east [lindex $span 1]
  }
  $bpin setPlacementStatus $status

  set microns {}
  foreach ends [list [lsort -unique -integer $old_west] [lsort -unique -integer $old_east] $west $east] {
    set values {}
    foreach value $ends {
      lappend values [format %.2f [expr {double($value) / $dbu}]]
    }
    lappend microns [join $values ,]
  }
  puts $report [format "%-4s %7d  %-18s %-18s" $name [llength $straps] \
    "[lindex $microns 0] -> [lindex $microns 2]" "[lindex $microns 1] -> [lindex $microns 3]"]
}

close $report
write_db $::env(ODB_OUT)
