# ==============================================================================
# keepouts.tcl
# Macro, halo and blockage boxes for placed helper cells
# ==============================================================================

# Boxes that a buffer or spare cell must not land in: macros with their halo
# and a clearance, placement blockages and regions
proc layout_keepouts {block clearance_um} {
  set clearance [expr {round($clearance_um * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list \
      [expr {[$box xMin] - $left - $clearance}] [expr {[$box yMin] - $bottom - $clearance}] \
      [expr {[$box xMax] + $right + $clearance}] [expr {[$box yMax] + $top + $clearance}]]
  }
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  foreach box $boxes {
    lappend keepouts [list \
      [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  return $keepouts
}

# A point inside a keep-out goes to that box's nearest edge, repeatedly, since
# the edge can lie in a neighbouring box
proc clear_of_keepouts {x y keepouts} {
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x_min y_min x_max y_max
      if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
      set exits [list \
        [list [expr {$x - $x_min}] $x_min $y] \
        [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] \
        [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc inside_keepouts {x y keepouts} {
  foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}
