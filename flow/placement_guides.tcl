# ==============================================================================
# placement_guides.tcl
# Placement regions that follow the data flow
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  10.0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Instance names keep the hierarchy as escaped slashes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Each guide is an inclusive region: its members stay inside the box, and
# other cells may use the space left over.
proc guide {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [microns [$core xMin]])}]
  set y0 [expr {max($y0, [microns [$core yMin]])}]
  set x1 [expr {min($x1, [microns [$core xMax]])}]
  set y1 [expr {min($y1, [microns [$core yMax]])}]
  if {[llength $members] == 0} {
    utl::error FLW 911 "Placement guide $name has no members."
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  utl::report [format "Guide %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" \
    $name [llength $members] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set buffers [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set lower_row {}
set upper_row {}
foreach inst $buffers {
  if {[$inst getOrient] eq "R0"} {
    lappend lower_row $inst
  } else {
    lappend upper_row $inst
  }
}
proc row_extent {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  return [list [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
               [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
               [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
               [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}
lassign [row_extent $lower_row] lower_x0 lower_y0 lower_x1 lower_y1
lassign [row_extent $upper_row] upper_x0 upper_y0 upper_x1 upper_y1

set guides [expr {[info exists ::env(PLACEMENT_GUIDES)] ? $::env(PLACEMENT_GUIDES) : ""}]

# ------------------------------------------------------------------------------
# rx write strip
# ------------------------------------------------------------------------------
# The rx registers sit in one strip between the south core edge and the
# lower buffer row, beside the sample pins and the write ports that face
# south. They drive both rows, so the upper row's write pins are reached
# through the west strip and the column channel.
if {"rx_strip" in $guides} {
  guide rx_strip [microns [$core xMin]] [microns [$core yMin]] $lower_x1 [expr {$lower_y0 - $halo}] \
    [instances_matching {u_rx_ingress/* u_rx_reset/*}]
}

# ------------------------------------------------------------------------------
# Read address registers
# ------------------------------------------------------------------------------
# Most read address pins of the four buffers sit on their east faces, next
# to the read channel. The registers that drive them are found through the
# pins and placed in the channel around the pins' centre.
if {"read_address" in $guides} {
  set address_pins {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match addr1* $pin] || $pin eq "csb1"} {
        lappend address_pins [get_pins [plain_name $inst]/$pin]
      }
    }
  }
  set registers {}
  set pin_x 0.0
  foreach pin $address_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + [microns $x]}]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell ne ""} {
        lappend registers [$block findInst [get_full_name $cell]]
      }
    }
  }
  set pin_x [expr {$pin_x / [llength $address_pins]}]
  guide read_address [expr {$pin_x - 150.0}] [expr {$lower_y1 + $halo}] \
    [expr {$pin_x + 150.0}] [expr {$upper_y0 - $halo}] [lsort -unique $registers]
}

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------
# The root gate and the registers of the ungated branch sit just inside the
# core_clk pin, so that the branch to them is short and the gated tree
# starts where the clock enters.
if {"clock_root" in $guides} {
  set clock_pin [[$block findBTerm core_clk] getBBox]
  set clock_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
  set sinks {}
  foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  guide clock_root [expr {$clock_x - 40.0}] [expr {[microns [$core yMax]] - 40.0}] \
    [expr {$clock_x + 40.0}] [microns [$core yMax]] $sinks
}

# ------------------------------------------------------------------------------
# Symbol loop
# ------------------------------------------------------------------------------
# The branch metric lanes and the ACS array hold most of the core clock's
# sinks. Their registers go in one region north of the buffer block, centred
# under the core_clk pin, so that the core tree is short.
if {"symbol_loop" in $guides} {
  set clock_pin [[$block findBTerm core_clk] getBBox]
  set clock_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
  set loop_width [expr {[info exists ::env(LOOP_WIDTH)] ? $::env(LOOP_WIDTH) : 900.0}]
  guide symbol_loop [expr {$clock_x - $loop_width / 2}] [expr {$upper_y1 + $halo}] \
    [expr {$clock_x + $loop_width / 2}] [microns [$core yMax]] \
    [instances_matching {u_branch_metric/* u_acs_array/*}]
}
