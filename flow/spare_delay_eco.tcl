# ==============================================================================
# spare_delay_eco.tcl
# Spare clock delay cell resized on the routed database
# ==============================================================================
# The spare flops' tree is built behind a delay cell before the core tree's
# latency is known (flow/spare_clocks.tcl). On the routed layout of run f30
# the clkdlybuf4s50_2 put the spare flops at 3.00 to 3.19 ns after the root
# gate at ss, against 2.49 to 2.68 ns for the core registers, so the core
# domain spread over 0.70 ns. The clkdlybuf4s15_2 has the same footprint and
# about 0.55 ns less delay at ss. This stage swaps it in, reroutes the two
# nets on its pins, and leaves every other cell and wire as routed.

read_db $::env(ODB_IN)

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# ------------------------------------------------------------------------------
# Delay cell
# ------------------------------------------------------------------------------
set delay [$block findInst clock_spares_delay]
if {$delay eq "NULL"} {
  utl::error FLW 960 "No spare clock delay cell clock_spares_delay."
}
set old_master [$delay getMaster]
set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_2]
if {$new_master eq "NULL"} {
  utl::error FLW 961 "No master sky130_fd_sc_hd__clkdlybuf4s15_2."
}
if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
  utl::error FLW 962 "[$old_master getName] and [$new_master getName] differ in size."
}

# The swap keeps the place and orientation, so no cell moves and the fill
# around the cell stays legal.
set changed_nets {}
foreach pin {A X} {
  set net [[$delay findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 963 "clock_spares_delay/$pin is not connected."
  }
  lappend changed_nets $net
}
set was_dont_touch [$delay isDoNotTouch]
$delay setDoNotTouch 0
if {![$delay swapMaster $new_master]} {
  utl::error FLW 964 "clock_spares_delay refused [$new_master getName]."
}
$delay setDoNotTouch $was_dont_touch
lassign [$delay getLocation] x y
puts $report [format "clock_spares_delay: %s to %s at (%.2f, %.2f) %s" \
  [$old_master getName] [$new_master getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$delay getOrient]]
check_placement

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# The layer capacities are those of the routing stage (route_setup.tcl).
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
  puts $report "rerouted: [$net getName], [llength [$net getITerms]] pins"
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)

if {[file size $::env(DRC_REPORT)] > 0} {
  utl::error FLW 966 "Detailed routing left violations, listed in $::env(DRC_REPORT)."
}
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 965 "[$net getName] has no wire after detailed routing."
  }
}
close $report
write_db $::env(ODB_OUT)
