# ==============================================================================
# reset_repeaters.tcl
# Repeaters on long core reset trunk nets, on the routed database
# ==============================================================================

# The core reset tree is dont_touch, so no repair acts on its nets after the
# tree is built. A trunk whose branches spread far then misses the 0.5 ns
# transition limit at ss at its farthest branch (0.526 ns at
# core_reset_branch_4 in run f22). This stage gives each trunk's branches
# that lie over 600 um (Manhattan) from the trunk a buf_12 of their own at
# their centre, places it alone, and reroutes the nets that changed. Every
# other cell and wire stays as routed.

read_db $::env(ODB_IN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(REPORT_FILE) w]

source $::env(LAYOUT_DIR)/keepouts.tcl
set keepouts [layout_keepouts $block 2.0]
set reach [expr {round(600.0 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Far branches
# ------------------------------------------------------------------------------
set plans {}
foreach trunk [$block getInsts] {
  if {![regexp {^core_reset_trunk_[0-9]+$} [$trunk getName]]} continue
  set net [output_net $trunk]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$trunk getName] drives no net."
  }
  lassign [centre $trunk] trunk_x trunk_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $trunk_x) + abs($y - $trunk_y) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend plans [list $trunk $net $far]
  }
}
if {[llength $plans] == 0} {
  puts $report "No branch lies over 600 um from its trunk."
}

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------
# The cells keep their places during the legalization of the new buffers,
# which then move to the nearest free sites.
remove_fillers
set changed_nets {}
set added {}
set index 0
foreach plan $plans {
  lassign $plan trunk net far
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  lassign [clear_of_keepouts $x $y $keepouts] x y

  # The tree's buffers and nets are dont_touch, which the insertion refuses,
  # so it is lifted for the edit and set again after.
  set held [concat [list $trunk] [lmap iterm $far {$iterm getInst}]]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 0
  set name core_reset_repeater_far_$index
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 \
    -load_pins [lmap iterm $far {sta::db_to_sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name]]
  $buffer rename $name
  set new_net [output_net $buffer]
  $new_net rename ${name}_out
  $net setDoNotTouch 1
  $new_net setDoNotTouch 1
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  lappend changed_nets $net $new_net
  lappend added $buffer
  puts $report [format "%-20s %-30s %d branches to %s at (%.1f, %.1f): %s" [$trunk getName] [$net getName] \
    [llength $far] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [join [lmap iterm $far {[$iterm getInst] getName}] " "]]
  incr index
}

if {[llength $added] > 0} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    lappend statuses $inst [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach buffer $added {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lassign [$buffer getLocation] x y
    puts $report [format "%s placed at (%.2f, %.2f)" [$buffer getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  check_placement
}
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# The layer capacities are those of the routing stage (route_setup.tcl).
if {[llength $changed_nets] > 0} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  set_routing_layers -clock met3-met4
  set_routing_layers -signal met1-met4

  global_route -start_incremental
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(DRC_REPORT) -verbose 1
  check_antennas -report_file $::env(ANTENNA_REPORT)
}

puts $report "Repeaters added: [llength $added], nets rerouted: [llength $changed_nets]"
close $report
write_db $::env(ODB_OUT)
