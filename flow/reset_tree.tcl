# ==============================================================================
# reset_tree.tcl
# Core reset net built as a placed buffer tree
# ==============================================================================

source $::env(LAYOUT_DIR)/keepouts.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Tree parameters
# ------------------------------------------------------------------------------
# The constraints limit every transition to 0.5 ns, which binds the tree at
# ss. A leaf of at most 24 reset pins within 400 um (half perimeter) loads its
# buf_8 with up to about 0.2 pF, 0.3 to 0.4 ns of slew. A branch takes up to
# four leaves on a buf_12, and a trunk up to four branches on a buf_16, until
# three or fewer remain for the root buffer beside the bypass mux. The root's
# wires get a buf_8 every 600 um, which keeps the root's load under 0.4 pF and
# each repeater's under 0.15 pF. Repair after placement may size these
# buffers up where a slew limit is missed, and the tree is then locked
# (reset_tree_lock.tcl).
set levels {
  leaf   24 sky130_fd_sc_hd__buf_8
  branch  4 sky130_fd_sc_hd__buf_12
  trunk   4 sky130_fd_sc_hd__buf_16
}
set leaf_span      400.0
set root_fanout    3
set root_cell      sky130_fd_sc_hd__buf_16
set repeater_cell  sky130_fd_sc_hd__buf_8
set repeater_space 600.0

set keepouts [layout_keepouts $block 2.0]

proc is_repeater {master_name} {
  return [regexp {__((clk)?(buf|inv)|bufinv|dlygate|dlymetal|clkdlybuf)} $master_name]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y object} split across the longer side of their box, in shares
# proportional to the groups wanted, until each group holds at most fanout
# items within a half perimeter of span (dbu)
proc split_groups {items fanout span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $fanout && $width + $height <= $span)} {
    return [list $items]
  }
  set wanted [expr {max(2, int(ceil(double($count) / $fanout)))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($wanted / 2) / $wanted)))}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $fanout $span] \
            [split_groups [lrange $items $cut end] $fanout $span]]
}

proc group_centre {items keepouts core} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set x [expr {round($sum_x / [llength $items])}]
  set y [expr {round($sum_y / [llength $items])}]
  lassign [clear_of_keepouts $x $y $keepouts] x y
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  return [list $x $y]
}

# One buffer before the given input pins, placed at x y in dbu
proc tree_buffer {cell pins x y name} {
  set sta_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $sta_pins \
              -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
              -buffer_name $name -net_name $name]]
  # The router numbers the names that it is given, so they are set again.
  # A net may not share its name with an instance in the written netlist.
  $inst rename $name
  [driven_net $inst] rename ${name}_out
  return $inst
}

# ------------------------------------------------------------------------------
# Core reset net
# ------------------------------------------------------------------------------
set stages [get_cells -quiet u_core_reset/second_stage*]
if {[llength $stages] != 1} {
  utl::error FLW 960 "Found [llength $stages] second stages of u_core_reset."
}
set mux ""
set net [[[sta::sta_to_db_inst $stages] findITerm Q] getNet]
for {set step 0} {$step < 8 && $mux eq ""} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {__mux2i?_} $master_name]} {
      set mux [$iterm getInst]
    } elseif {[is_repeater $master_name]} {
      set next [driven_net [$iterm getInst]]
    }
  }
  if {$next eq ""} break
  set net $next
}
if {$mux eq ""} {
  utl::error FLW 961 "No bypass mux after the core reset synchronizer."
}
set root_net [driven_net $mux]

# Reset pins and any repeaters that synthesis put on the net
set sinks {}
set old_buffers {}
set pending [list $root_net]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [driven_net $inst]
      continue
    }
    lappend sinks $iterm
  }
}
if {[llength $old_buffers] > 0} {
  # remove_buffers with no argument would strip every buffer of the design
  remove_buffers [lmap inst $old_buffers {sta::db_inst_to_sta $inst}]
}
set pin_count [llength $sinks]
if {$pin_count == 0} {
  utl::error FLW 962 "The core reset net has no sinks."
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
set nodes [lmap iterm $sinks {concat [pin_centre $iterm] [list $iterm]}]
set span [expr {round($leaf_span * $dbu)}]
set level_counts {}
for {set depth 0} {[llength $level_counts] == 0 || [llength $nodes] > $root_fanout} {incr depth} {
  # Levels beyond the list repeat its last entry
  lassign [lrange $levels [expr {3 * min($depth, [llength $levels] / 3 - 1)}] end] level fanout cell
  if {$depth >= [llength $levels] / 3} {
    set level $level$depth
  }
  set groups [split_groups $nodes $fanout $span]
  set nodes {}
  set index 0
  foreach group $groups {
    lassign [group_centre $group $keepouts $core] x y
    set inst [tree_buffer $cell [lmap item $group {lindex $item 2}] $x $y core_reset_${level}_$index]
    lappend nodes [list $x $y [$inst findITerm A]]
    incr index
  }
  lappend level_counts "$index ${level}s of at most $fanout"
  set span [expr {1 << 40}]
}

# ------------------------------------------------------------------------------
# Root and repeaters
# ------------------------------------------------------------------------------
# Repeaters stand on the L-shaped path from the root to each top buffer,
# first along x, at every multiple of the spacing counted from the root.
set mux_box [$mux getBBox]
set root_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set root_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
set space [expr {round($repeater_space * $dbu)}]
set repeaters 0
set deepest 0
set index 0
foreach node $nodes {
  lassign $node x y pin
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set count [expr {max(0, int(ceil(double($length) / $space)) - 1)}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$step * $space}]
    set run_x [expr {abs($x - $root_x)}]
    if {$along <= $run_x} {
      set point_x [expr {$root_x + ($x > $root_x ? $along : -$along)}]
      set point_y $root_y
    } else {
      set point_x $x
      set point_y [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $run_x)}]
    }
    lassign [clear_of_keepouts $point_x $point_y $keepouts] point_x point_y
    set inst [tree_buffer $repeater_cell [list $pin] $point_x $point_y core_reset_repeater_${index}_$step]
    set pin [$inst findITerm A]
    incr repeaters
  }
  set deepest [expr {max($deepest, $count)}]
  lset nodes $index 2 $pin
  incr index
}
lassign [clear_of_keepouts $root_x $root_y $keepouts] root_x root_y
set root [tree_buffer $root_cell [lmap node $nodes {lindex $node 2}] $root_x $root_y core_reset_root]

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------
# Every net from the bypass mux to the reset pins is dont_touch, so that the
# repair may size the tree's buffers but neither buffers nor unbuffers them.
set tree_nets [list $root_net]
set pending [list [driven_net $root]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match core_reset_* [$inst getName]]} {
      lappend pending [driven_net $inst]
    }
  }
}
set_dont_touch [lmap net $tree_nets {sta::db_net_to_sta $net}]

utl::report [format "Core reset tree: %d reset pins, %s, %d repeaters every %.0f um,\
  %d buffers in series at most, %d nets dont_touch, %d synthesis buffers removed" \
  $pin_count [join $level_counts ", "] $repeaters $repeater_space \
  [expr {$deepest + [llength $level_counts] + 1}] [llength $tree_nets] [llength $old_buffers]]
