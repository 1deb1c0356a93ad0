# ==============================================================================
# gate_placement.tcl
# Clock gates moved to the centre of their sinks
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Clock network tracing
# ------------------------------------------------------------------------------
proc is_clock_gate {master_name} {
  return [regexp {__s?dlclkp_\d+$} $master_name]
}

proc is_clock_buffer {master_name} {
  return [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master_name]
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Leaf clock pins at any depth behind a net, through buffers and further gates
proc leaf_pins {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst        [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name    [[$iterm getMTerm] getName]
      if {[is_clock_gate $master_name] && $pin_name eq "CLK"} {
        set next [output_net $inst GCLK]
      } elseif {[is_clock_buffer $master_name]} {
        set next [output_net $inst X]
        if {$next eq ""} {
          set next [output_net $inst Y]
        }
      } else {
        lappend leaves $iterm
        continue
      }
      if {$next ne ""} {
        lappend pending $next
      }
    }
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Areas a gate must not land in
# ------------------------------------------------------------------------------
# Macros count with their halo, and placement blockages and regions with
# their own box. A gate that lands inside one is pushed to its nearest edge,
# because detailed placement would otherwise move it by up to a macro's half
# width.
set clearance [expr {round(2.0 * $dbu)}]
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

# ------------------------------------------------------------------------------
# Gate placement
# ------------------------------------------------------------------------------
# Gates held in a region, such as the root gate, keep their place.
set lines {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_clock_gate [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getGroup] ne "NULL"} {
    lappend lines [format "  %-58s kept in group %s" $name [[$inst getGroup] getName]]
    continue
  }
  set gclk_net [output_net $inst GCLK]
  if {$gclk_net eq ""} {
    utl::warn FLW 921 "Clock gate $name drives no net, left in place."
    continue
  }
  set leaves [leaf_pins $gclk_net]
  if {[llength $leaves] == 0} {
    utl::warn FLW 922 "Clock gate $name has no sinks, left in place."
    continue
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $leaves {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $leaves])}]
  set y [expr {round($sum_y / [llength $leaves])}]
  lassign [clear_of_keepouts $x $y $keepouts] x y

  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set x [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $x))}]
  set y [expr {max([$core yMin] + $half_height, min([$core yMax] - $half_height, $y))}]

  set old_box [$inst getBBox]
  set old_x [expr {([$old_box xMin] + [$old_box xMax]) / 2}]
  set old_y [expr {([$old_box yMin] + [$old_box yMax]) / 2}]
  $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
  $inst setPlacementStatus PLACED
  incr placed
  lappend lines [format "  %-58s %5d sinks at (%7.1f, %7.1f), moved %7.1f um" \
    $name [llength $leaves] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
}

utl::report "Clock gates placed at the centre of their sinks: $placed"
utl::report [join $lines \n]
