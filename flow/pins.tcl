# ==============================================================================
# pins.tcl
# Pin order of struvite_demod
# ==============================================================================

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The south order is the baseband subsystem's, as listed in the Struvite-DEMOD
# Pin Order, section 2.
# Buses run from bit 0 eastward.
proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach port [get_ports -quiet $name] {
      lappend bits [get_full_name $port]
    }
    if {[llength $bits] == 0} {
      utl::error FLW 911 "Port $name is missing."
    }
    lappend ordered {*}[lsort -dictionary $bits]
  }
  return $ordered
}

set rx_ports   [ports_in_order {rx_clk rx_rst_n rx_valid rx_first rx_last rx_data}]
set dsp_ports  [ports_in_order {dsp_clk dsp_rst_n dsp_ready dsp_valid dsp_first dsp_last dsp_data}]
set ring_ports [ports_in_order {ring_clk ring_rst_n ring_in ring_shift ring_update ring_capture ring_out}]
set core_ports [ports_in_order {core_clk core_rst_n}]
set test_ports [ports_in_order {test_mode scan_en scan_in scan_out}]

set placed [concat $rx_ports $dsp_ports $ring_ports $core_ports $test_ports]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    utl::error FLW 912 "Port [get_full_name $port] has no place in the pin order."
  }
}

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
# Samples sit under the write pins of the south-west buffer SRAM, the stream
# under the survivor memories and stream_out, the ring to the east of it.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set pitch 5.52

proc sram_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $boxes]]
}

proc place_row {ports x y pitch} {
  foreach port $ports {
    place_pin -pin_name $port -layer met2 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

set buffers   [sram_boxes sky130_sram_2kbyte_1rw1r_32x512_8]
set survivors [sram_boxes sky130_sram_1kbyte_1rw1r_32x256_8]

# Without survivor SRAMs the stream starts where the first one would stand.
set rx_start [expr {[lindex $buffers 0 0] + 110.0}]
if {[llength $survivors] > 0} {
  set dsp_start  [expr {[lindex $survivors 0 0] + 60.0}]
  set ring_start [expr {[lindex $survivors end 2] - 7 * $pitch}]
} else {
  set dsp_start  [expr {[lindex $buffers end 2] + 120.0}]
  set ring_start 0.0
}

place_row $rx_ports   $rx_start   0 $pitch
set dsp_end [place_row $dsp_ports $dsp_start 0 $pitch]
if {$ring_start < $dsp_end + 20.0} {
  set ring_start [expr {$dsp_end + 20.0}]
}
place_row $ring_ports $ring_start 0 $pitch

# North: the core clock and reset at the middle, test pins to the west of them.
set die_middle [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
place_row $core_ports $die_middle $die_top 20.0
place_row $test_ports [expr {$die_middle - 200.0}] $die_top $pitch
