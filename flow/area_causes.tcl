# ==============================================================================
# area_causes.tcl
# Repair cell area by reason, unit and net
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]

# Cells of the netlist from synthesis, read from its Verilog
set synth_masters [dict create]
set synth_area [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> master_name name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$master isBlock]} continue
  dict set synth_masters $name $master_name
  dict set synth_area $name [expr {[$master getWidth] * [$master getHeight]}]
}
close $netlist
if {[dict size $synth_masters] == 0} {
  utl::error FLW 980 "No cells read from $::env(SYNTH_NETLIST)."
}

# ------------------------------------------------------------------------------
# Reasons
# ------------------------------------------------------------------------------
# Each step names the cells that it adds. The timing-driven placement buffers
# and sizes for the clock and for the slew, load and fanout limits at once,
# so its buffers are split further by the load that they serve below.
set reasons {
  rebuffer   "placement buffering (timing and limits)"
  load_slew  "slew limit"
  max_cap    "capacitance limit"
  max_fanout "fanout limit"
  hold       "hold"
  remap      "logic rebuilt for setup"
  input      "port buffers"
  output     "port buffers"
}
set buffer_prefixes {rebuffer load_slew max_cap max_fanout}

proc prefix_of {name} {
  if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return $prefix
  }
  return ""
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\\?/} $name -> unit]} {
    return $unit
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  upvar 1 buffer_prefixes buffer_prefixes
  return [expr {[lsearch -exact $buffer_prefixes [prefix_of [$inst getName]]] >= 0}]
}

# ------------------------------------------------------------------------------
# Cells by reason
# ------------------------------------------------------------------------------
set by_reason [dict create]
set resized_count 0
set resized_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set prefix [prefix_of $name]
  if {[dict exists $reasons $prefix]} {
    dict update by_reason [dict get $reasons $prefix] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] count total
      set entry [list [incr count] [expr {$total + $area}]]
    }
  } elseif {[dict exists $synth_masters $name] && [dict get $synth_masters $name] ne [$master getName]} {
    incr resized_count
    set resized_area [expr {$resized_area + $area - [dict get $synth_area $name]}]
  }
}

# Synthesis cells that the repair took out
set removed_count 0
set removed_area 0
dict for {name area} $synth_area {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
    set removed_area [expr {$removed_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Buffer trees by net
# ------------------------------------------------------------------------------
# Each buffer is traced up to the net that synthesis made, and its tree down
# to the pins that are no buffers. A tree's unit is the driver's, or else that
# of most registers among its loads.
set trees [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set current $inst
  set root ""
  for {set step 0} {$step < 64} {incr step} {
    set input_net "NULL"
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
        break
      }
    }
    if {$input_net eq "NULL"} break
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [is_buffer $driver]} {
      set current $driver
      continue
    }
    set root [$input_net getName]
    break
  }
  if {$root eq ""} {
    set root "(no root)"
  }
  dict update trees $root entry {
    lassign [expr {[info exists entry] ? $entry : {0 0}}] count total
    set entry [list [incr count] [expr {$total + $area}]]
  }
}

proc tree_loads {net} {
  upvar 1 buffer_prefixes buffer_prefixes
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend loads [$inst getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

set rows {}
set unit_totals [dict create]
set heavy_area 0
set heavy_count 0
set heavy_nets 0
set light_area 0
set light_count 0
set light_nets 0
set heavy_loads 64
dict for {root entry} $trees {
  lassign $entry count area
  set net [$block findNet $root]
  set loads {}
  set unit ""
  set driver "-"
  if {$net ne "NULL"} {
    set loads [tree_loads $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver_inst [$iterm getInst]
      set driver [$driver_inst getName]
      set unit [unit_of $driver]
      # A port's own buffer stands for the port
      if {[prefix_of $driver] eq "input"} {
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach bterm [[$input getNet] getBTerms] {
              set driver "port [$bterm getName] through $driver"
              set unit "(ports)"
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set driver "port [$bterm getName]"
      set unit "(ports)"
    }
  }
  if {$unit eq ""} {
    set votes [dict create]
    foreach load $loads {
      set load_unit [unit_of $load]
      if {$load_unit ne ""} {
        dict incr votes $load_unit
      }
    }
    set unit "(flat logic)"
    set best 0
    dict for {name votes_for} $votes {
      if {$votes_for > $best} {
        set best $votes_for
        set unit $name
      }
    }
  }
  dict update unit_totals $unit total {
    set total [expr {([info exists total] ? $total : 0) + $area}]
  }
  if {[llength $loads] >= $heavy_loads} {
    set heavy_area [expr {$heavy_area + $area}]
    incr heavy_count $count
    incr heavy_nets
  } else {
    set light_area [expr {$light_area + $area}]
    incr light_count $count
    incr light_nets
  }
  lappend rows [list $area $count [llength $loads] $unit $root $driver]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(REPORT_FILE) w]
puts $report "Repair cell area of $::env(ODB_FILE)"
puts $report "against the netlist of $::env(SYNTH_NETLIST)"
puts $report ""
puts $report [format "%-44s %7s %12s" "reason" "cells" "area (um2)"]
dict for {reason entry} $by_reason {
  lassign $entry count area
  puts $report [format "%-44s %7d %12.0f" $reason $count [expr {$area / $area_unit}]]
}
puts $report [format "%-44s %7d %12.0f" "synthesis cells resized (area change)" $resized_count \
  [expr {$resized_area / $area_unit}]]
puts $report [format "%-44s %7d %12.0f" "synthesis cells taken out" $removed_count \
  [expr {-$removed_area / $area_unit}]]
puts $report ""
puts $report [format "Buffer trees with %d loads or more (heavy nets): %d buffers, %.0f um2 on %d nets" \
  $heavy_loads $heavy_count [expr {$heavy_area / $area_unit}] $heavy_nets]
puts $report [format "Buffer trees with fewer loads: %d buffers, %.0f um2 on %d nets" \
  $light_count [expr {$light_area / $area_unit}] $light_nets]
puts $report ""
puts $report "Buffer area by unit"
foreach entry [lsort -real -decreasing -index 1 [lmap {unit total} $unit_totals {list $unit $total}]] {
  lassign $entry unit total
  puts $report [format "  %-28s %10.0f" $unit [expr {$total / $area_unit}]]
}
puts $report ""
puts $report "The ten nets with the most buffer area"
puts $report [format "  %10s %7s %7s  %-24s %s" "area (um2)" "buffers" "loads" "unit" "net (driver)"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row area count loads unit root driver
  puts $report [format "  %10.0f %7d %7d  %-24s %s (%s)" [expr {$area / $area_unit}] $count $loads $unit $root $driver]
}
close $report
