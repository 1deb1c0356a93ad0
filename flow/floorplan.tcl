# ==============================================================================
# floorplan.tcl
# Outline, macro placement and channels of struvite_demod
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> flop]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin ne "NULL"} {
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The stock step has drawn the frozen outline (DIE_AREA and CORE_AREA). Its
# utilization before placement repair, the clock tree and hold buffers is
# reported for the run record.
set core       [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
utl::report [format "Outline: core %.2f x %.2f um, netlist with scan and macros at %.1f%%" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_delta + $macro_area) / ($core_width * $core_height)}]]

set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
# Each SRAM's top edge sits 0.8 um above a multiple of 6.9 um, where the
# router found the macro pins reachable.
set channel 60.0
set halo    10.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc row_base {lowest height} {
  set top [expr {6.9 * ceil(($lowest + $height - 0.8) / 6.9) + 0.8}]
  return [expr {round(($top - $height) * 1000) / 1000.0}]
}

proc snap_x {x} {
  set origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$origin + 0.46 * ceil(($x - $origin) / 0.46)}]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set buffers   [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set survivors [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set survivor_count $::env(SURVIVOR_SRAMS)
if {[llength $buffers] != 4 || [llength $survivors] != $survivor_count} {
  utl::error FLW 901 "Expected 4 buffer and $survivor_count survivor SRAMs, found [llength $buffers] and [llength $survivors]."
}

set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width  [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set survivor_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set survivor_width  [ord::dbu_to_microns [$survivor_master getWidth]]
set survivor_height [ord::dbu_to_microns [$survivor_master getHeight]]

# Buffer block: 2 by 2 on the south edge. The lower row faces its write port
# south onto the rx strip, the upper row is mirrored so that both read ports
# face the core channel between the rows.
set column_x [list [snap_x [expr {$core_x + $channel}]]]
lappend column_x [snap_x [expr {[lindex $column_x 0] + $buffer_width + $channel}]]
set lower_y [row_base [expr {$core_y + $channel}] $buffer_height]
set upper_y [row_base [expr {$lower_y + $buffer_height + $channel}] $buffer_height]

foreach inst $buffers x [concat $column_x $column_x] \
        y [list $lower_y $lower_y $upper_y $upper_y] orient {R0 R0 MX MX} {
  place_sram $inst $x $y $orient
}

# Survivor memories east of the buffer block, above the traceback and
# stream_out logic that sits between them and the stream pins. They stand side
# by side where the core is wide enough, the eastern one flush with the core
# edge if a strip under 14 um would remain, and else one above the other.
set survivor_x [snap_x [expr {[lindex $column_x 1] + $buffer_width + $channel}]]
set survivor_y [row_base [expr {$core_y + 3 * $channel}] $survivor_height]
set second_x   [snap_x [expr {$survivor_x + $survivor_width + $channel}]]
set second_y   $survivor_y
if {$core_right - ($second_x + $survivor_width) < 14.0} {
  set second_x [expr {$core_right - $survivor_width}]
}
if {$second_x < $survivor_x + $survivor_width + $channel} {
  set second_x $survivor_x
  set second_y [row_base [expr {$survivor_y + $survivor_height + $channel}] $survivor_height]
  if {$core_right - ($survivor_x + $survivor_width) < 14.0} {
    set survivor_x [expr {$core_right - $survivor_width}]
    set second_x   $survivor_x
  }
}
foreach inst $survivors x [list $survivor_x $second_x] y [list $survivor_y $second_y] {
  if {$inst ne ""} {
    place_sram $inst $x $y R0
  }
}

# ------------------------------------------------------------------------------
# Legality of the macro placement
# ------------------------------------------------------------------------------
set macros [concat $buffers $survivors]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 902 "Macro $name lies outside the core."
  }
  foreach edge [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$edge > 0 && [ord::dbu_to_microns $edge] < 14.0} {
      utl::error FLW 903 "Macro $name leaves a strip under 14 um to the core edge."
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < round(($channel - 1) * $dbu)} {
      utl::error FLW 904 "Macros $name and [$other getName] are less than $channel um apart."
    }
  }
}

# ------------------------------------------------------------------------------
# Halos and channel blockages
# ------------------------------------------------------------------------------
# Every side of these SRAMs carries pins, so each gets a halo all round. A
# halo box holds the distances from the macro's edges, not coordinates.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Soft blockages keep logic out of the column channels, whose ends would
# otherwise overflow in global routing. The channel between the buffer rows
# stays open for the read registers.
set column_gap_x [expr {[lindex $column_x 0] + $buffer_width}]
create_blockage -soft -region [list $column_gap_x $lower_y \
  [lindex $column_x 1] [expr {$upper_y + $buffer_height}]]
# Each survivor memory's channel to the nearest macro on its west.
foreach inst $survivors {
  set box [$inst getBBox]
  set channel_west [expr {[lindex $column_x 1] + $buffer_width}]
  foreach other $survivors {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] &&
        [$other_box yMax] > [$box yMin]} {
      set channel_west [ord::dbu_to_microns [$other_box xMax]]
    }
  }
  create_blockage -soft -region [list $channel_west [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]]
}
