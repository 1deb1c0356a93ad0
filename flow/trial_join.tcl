# ==============================================================================
# trial_join.tcl
# Chip grid joined to the block's supply straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report_file $::env(REPORT_FILE)
set report_lines {}

# The report says FAIL until the last step overwrites it, so a run that
# stops on an error never leaves a passing report behind.
set channel [open $report_file w]
puts $channel "FAIL: the trial join did not finish"
close $channel

proc note {text} {
  lappend ::report_lines $text
  puts $text
}

proc finish {verdict} {
  lappend ::report_lines $verdict
  set channel [open $::report_file w]
  puts $channel [join $::report_lines \n]
  close $channel
  puts $verdict
  exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {TECH_LEF ABSTRACT_LEF BLOCK_LIB WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    note "missing input: $name is not set"
    finish "FAIL: missing input"
  }
}
foreach name {TECH_LEF ABSTRACT_LEF BLOCK_LIB} {
  if {![file readable $::env($name)]} {
    note "missing input: $::env($name)"
    finish "FAIL: missing input"
  }
}

set work_dir   $::env(WORK_DIR)
set block_name struvite_demod
set rails      {VDD VSS}
set pin_layer  met5
file mkdir $work_dir

note "Trial join of $block_name"
note "abstract      $::env(ABSTRACT_LEF)"
note "timing model  $::env(BLOCK_LIB)"

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
read_liberty $::env(BLOCK_LIB)

set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set met5   [$tech findLayer $pin_layer]
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  note "the abstract holds no macro $block_name"
  finish "FAIL: block not found"
}

# ------------------------------------------------------------------------------
# Straps of the abstract
# ------------------------------------------------------------------------------
set block_width  [$master getWidth]
set block_height [$master getHeight]
note "block size    [microns $block_width] x [microns $block_height] um"

foreach rail $rails use {POWER GROUND} {
  set mterm [$master findMTerm $rail]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    note "the abstract has no $use pin $rail"
    finish "FAIL: supply pin missing"
  }
  set pin_rects($rail) {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $met5} {
        lappend pin_rects($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_rects($rail) [lsort -integer -index 1 $pin_rects($rail)]
  if {[llength $pin_rects($rail)] < 2} {
    note "$rail has [llength $pin_rects($rail)] $pin_layer shapes, too few for a strap pitch"
    finish "FAIL: no straps"
  }
}

set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $met5} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Width and pitch
set widths {}
set pitch  {}
foreach rail $rails {
  set previous {}
  foreach rect $pin_rects($rail) {
    lassign $rect x0 y0 x1 y1
    lappend widths [expr {$y1 - $y0}]
    set centre [expr {($y0 + $y1) / 2}]
    if {$previous ne "" && ($pitch eq "" || $centre - $previous < $pitch)} {
      set pitch [expr {$centre - $previous}]
    }
    set previous $centre
  }
}
set widths [lsort -unique -integer $widths]
if {[llength $widths] != 1 || $pitch <= 0} {
  note "strap widths [join $widths {, }] and smallest pitch $pitch (database units)"
  finish "FAIL: straps are not one width at one pitch"
}
set width $widths

# Every strap must lie on its rail's lattice, or no chip strap can meet it.
foreach rail $rails {
  set first_centre($rail) [expr {[lindex $pin_rects($rail) 0 1] + $width / 2}]
  set last_centre  [expr {[lindex $pin_rects($rail) end 1] + $width / 2}]
  foreach rect $pin_rects($rail) {
    set centre [expr {[lindex $rect 1] + $width / 2}]
    if {($centre - $first_centre($rail)) % $pitch != 0} {
      note "$rail strap at y = [microns $centre] um is off the [microns $pitch] um pitch"
      finish "FAIL: strap off the pitch"
    }
  }
  set positions($rail) [expr {($last_centre - $first_centre($rail)) / $pitch + 1}]
}

note "strap width   [microns $width] um"
note "strap pitch   [microns $pitch] um"

# ------------------------------------------------------------------------------
# Chip netlist and floorplan
# ------------------------------------------------------------------------------
# The margin is two strap pitches on every side. A whole number of pitches
# keeps the chip's strap lattice in step with the block's, and two leave room
# for a pair of met4 columns per side clear of the block.
set margin      [expr {2 * $pitch}]
set die_width   [expr {$block_width + 2 * $margin}]
set die_height  [expr {$block_height + 2 * $margin}]

set netlist $work_dir/trial_chip.v
set channel [open $netlist w]
puts $channel "module trial_chip ();"
puts $channel "  $block_name u_block ();"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design trial_chip

# The core stops one pitch short of the top and bottom die edges, so the
# columns end inside the die and the grid makes supply pins on met5 only.
initialize_floorplan -site unithd \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 [microns $pitch] [microns $die_width] [microns [expr {$die_height - $pitch}]]]

place_macro -macro_name u_block -location [list [microns $margin] [microns $margin]] \
  -orientation R0 -exact

set block [ord::get_db_block]
set inst  [$block findInst u_block]
$inst setPlacementStatus FIRM
lassign [$inst getOrigin] origin_x origin_y
set block_west $origin_x
set block_east [expr {$origin_x + $block_width}]
set core_y     [[$block getCoreArea] yMin]

note "margin        [microns $margin] um (two strap pitches) on every side"
note "die           [microns $die_width] x [microns $die_height] um"
note "block origin  ([microns $origin_x], [microns $origin_y]) um, R0, FIRM"

# ------------------------------------------------------------------------------
# Chip grid
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# One met4 column pair is centred in each side margin. Straps follow the
# block's own lattice from its first to its last strap of each rail.
set column_layer  met4
set column_pitch  [expr {$block_width + $margin}]
set column_offset [expr {$margin / 2 - $pitch / 4}]

define_pdn_grid -name chip_grid -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid chip_grid -layer $column_layer -width [microns $width] \
  -spacing [microns [expr {$pitch / 2 - $width}]] -pitch [microns $column_pitch] \
  -offset [microns $column_offset] -starts_with GROUND
foreach rail $rails {
  set chip_offset($rail) [expr {$origin_y + $first_centre($rail) - $core_y}]
  add_pdn_stripe -grid chip_grid -layer $pin_layer -nets $rail -width [microns $width] \
    -pitch [microns $pitch] -offset [microns $chip_offset($rail)] \
    -number_of_straps $positions($rail) -extend_to_boundary
}
add_pdn_connect -grid chip_grid -layers [list $column_layer $pin_layer]
pdngen

# ------------------------------------------------------------------------------
# Straps alone, joined at the block edge
# ------------------------------------------------------------------------------
# The grid generator keeps only straps that have a via, so the columns hold
# the straps up to here. They are taken off before the check: the check takes
# every shape of the block's pin as joined to the others through the pin, so
# with the columns in place it passes as soon as any one strap joins. With the
# straps alone, each strap end is a piece of chip metal whose only path runs
# through the block strap it abuts.
#
# The grid generator also stops every strap two met5 spacings short of a
# macro's met5 pins and obstructions, same net or not. Each strap end facing
# the block is drawn on to the block edge here, as the chip's router would,
# unless the block's met5 obstruction lies within one spacing of that join.
set spacing [$met5 getSpacing]

foreach rail $rails {
  set net [$block findNet $rail]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbSWire_destroy $wire
  }
  set wire [odb::dbSWire_create $net ROUTED]

  set ends($rail,west)  0
  set ends($rail,east)  0
  set blocked($rail)    0
  set across($rail)     0
  set joins($rail)      0
  set join_lengths      {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $wire $met5 $x0 $y0 $x1 $y1 STRIPE
    if {$x1 <= $block_west} {
      set side west
      set join [list $x1 $y0 $block_west $y1]
    } elseif {$x0 >= $block_east} {
      set side east
      set join [list $block_east $y0 $x0 $y1]
    } else {
      incr across($rail)
      continue
    }
    incr ends($rail,$side)

    lassign $join jx0 jy0 jx1 jy1
    set clear 1
    foreach rect $obstructions {
      lassign $rect ox0 oy0 ox1 oy1
      set ox0 [expr {$ox0 + $origin_x}]
      set ox1 [expr {$ox1 + $origin_x}]
      set oy0 [expr {$oy0 + $origin_y}]
      set oy1 [expr {$oy1 + $origin_y}]
      if {min($jx1 + $spacing, $ox1) > max($jx0 - $spacing, $ox0)
          && min($jy1 + $spacing, $oy1) > max($jy0 - $spacing, $oy0)} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr blocked($rail)
    } elseif {$jx1 > $jx0} {
      odb::dbSBox_create $wire $met5 $jx0 $jy0 $jx1 $jy1 STRIPE
      lappend join_lengths [expr {$jx1 - $jx0}]
      incr joins($rail)
    }
  }
  set join_lengths [lsort -unique -integer $join_lengths]
  if {[llength $join_lengths] == 1} {
    note "$rail joins     $joins($rail) drawn, [microns $join_lengths] um long"
  } elseif {$join_lengths ne ""} {
    note "$rail joins     $joins($rail) drawn, [microns [lindex $join_lengths 0]] to [microns [lindex $join_lengths end]] um long"
  }
}

write_def $work_dir/trial_chip.def

# ------------------------------------------------------------------------------
# Connectivity check
# ------------------------------------------------------------------------------
set verdict PASS
foreach rail $rails {
  set error_file $work_dir/grid_$rail.rpt
  set log_file   $work_dir/grid_$rail.log
  file delete -force $error_file $log_file

  set failed [catch {
    tee -file $log_file -quiet [list check_power_grid -net $rail -error_file $error_file]
  } message]

  set check_lines {}
  if {[file readable $log_file]} {
    set channel [open $log_file]
    foreach line [split [read $channel] \n] {
      if {[regexp {PSM-[0-9]+} $line]} {
        lappend check_lines [string trim $line]
      }
    }
    close $channel
  }

  # Unconnected shapes, by the side of the block they lie on
  set unjoined($rail,west)  0
  set unjoined($rail,east)  0
  set unjoined($rail,other) 0
  set unparsed 0
  if {[file readable $error_file]} {
    set channel [open $error_file]
    foreach line [split [read $channel] \n] {
      if {![string match *bbox* $line]} continue
      if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
              $line -> x0 y0 x1 y1 layer]} {
        incr unparsed
        continue
      }
      set x0 [expr {round($x0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      if {$layer eq $pin_layer && $x1 <= $block_west} {
        incr unjoined($rail,west)
      } elseif {$layer eq $pin_layer && $x0 >= $block_east} {
        incr unjoined($rail,east)
      } else {
        incr unjoined($rail,other)
      }
    }
    close $channel
  }

  if {!$failed} {
    set result connected
  } elseif {[file readable $error_file]} {
    set result "not connected"
  } else {
    set result "did not run: $message"
  }

  # Ends count as joined only while the block is in the main part.
  foreach side {west east} {
    set joined($rail,$side) 0
    if {[string match *connected $result] && $unjoined($rail,other) == 0} {
      set joined($rail,$side) [expr {$ends($rail,$side) - $unjoined($rail,$side)}]
    }
  }

  set result_of($rail) $result
  set lines_of($rail)  $check_lines
  if {$result ne "connected" || $unparsed > 0
      || [llength $pin_rects($rail)] != $positions($rail)
      || $ends($rail,west) != $positions($rail) || $ends($rail,east) != $positions($rail)
      || $joined($rail,west) != $positions($rail) || $joined($rail,east) != $positions($rail)
      || $blocked($rail) > 0 || $across($rail) > 0} {
    set verdict FAIL
  }
  if {$unparsed > 0} {
    note "$rail: $unparsed lines of $error_file not understood"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
note ""
note "First centres are in the block's coordinates, chip offsets from the core's lower edge."
note "Ends and joined ends are given as west / east. A blocked end is one whose join"
note "to the block edge would come within one met5 spacing of the block's met5 obstruction."
note ""
note "rail  straps  lattice  first centre  chip offset     ends  blocked   joined ends  check"
foreach rail $rails {
  note [format "%-4s  %6d  %7d  %12s  %11s  %7s  %7d  %12s  %s" \
    $rail [llength $pin_rects($rail)] $positions($rail) [microns $first_centre($rail)] \
    [microns $chip_offset($rail)] "$ends($rail,west) / $ends($rail,east)" $blocked($rail) \
    "$joined($rail,west) / $joined($rail,east)" $result_of($rail)]
}

foreach rail $rails {
  note ""
  if {$across($rail) > 0} {
    note "$rail: $across($rail) chip straps run across the block"
  }
  if {$unjoined($rail,other) > 0} {
    note "$rail: the block's pin is cut off from the main part ($unjoined($rail,other) entries inside the block)"
  }

  # Shape lines can run to hundreds, so only the first three are kept.
  set shapes [lsearch -all -inline $lines_of($rail) *PSM-0038*]
  set others [lsearch -all -inline -not $lines_of($rail) *PSM-0038*]
  note "check of $rail, unconnected shapes: [llength $shapes]"
  foreach line [concat [lrange $shapes 0 2] $others] {
    note "  $line"
  }
}
note ""

if {$verdict eq "PASS"} {
  finish "PASS: every strap of VDD and VSS joins the chip grid at both block edges"
}
finish "FAIL: not every strap of VDD and VSS joins the chip grid at both block edges"
