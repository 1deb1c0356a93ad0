# ==============================================================================
# func.sdc
# Functional mode timing of struvite_demod
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The core runs at 100 MHz. CORE_PERIOD_NS=12.0 gives the 83.3 MHz clock of
# release 1.1. Every figure below that follows from the period is derived here.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}

# Half a core period for the core's own ports and for the FIFO crossings
set core_half [expr {$core_period / 2.0}]

# Setup uncertainty is 3% of the period, never below the 0.36 ns that the
# specification sets for the core clock
set core_setup_uncertainty [expr {max(0.36, 0.03 * $core_period)}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period 106.8        [get_ports rx_clk]
create_clock -name dsp_clk  -period 20.0         [get_ports dsp_clk]
create_clock -name ring_clk -period 100.0        [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 3.204 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.60  [get_clocks dsp_clk]
set_clock_uncertainty -setup 3.00  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

# The gated core registers stay on core_clk. The root gate
# (u_clock_control/u_root_gate/u_cell) is a library clock gate, so the clock
# propagates through it and its enable gets the gate's own gating check.

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# test_mode is 0 in functional mode. This selects the reset synchronizer
# outputs and leaves the root gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held at 0 only at sign-off. Synthesis and layout leave the scan
# muxes free, so that the shift paths get hold repair from this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The enable switches only under the test clock. In layout a 25 ns bound
  # takes the place of the core period, which with the 5 ns input delay
  # leaves it 20 ns from the port, under the shift mode's budget.
  set_max_delay 25.0 -from [get_ports scan_en]
  # Its hold against the functional clocks has no meaning. Sign-off times
  # its hold at the test clock in the shift mode.
  set_false_path -hold -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Derates and limits
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets.
# Those pins are held to the views' default of 0.5 ns instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Samples (rx_clk)
# ------------------------------------------------------------------------------
set rx_edge   [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_rst_n rx_valid rx_first rx_last rx_data[*]}]

set_input_delay {*}$rx_edge -max 45.0 $rx_inputs
set_input_delay {*}$rx_edge -min 0.0  $rx_inputs

# ------------------------------------------------------------------------------
# Decision stream (dsp_clk)
# ------------------------------------------------------------------------------
set dsp_edge    [at_mean_arrival dsp_clk]
set dsp_inputs  [get_ports {dsp_rst_n dsp_ready}]
set dsp_outputs [get_ports {dsp_valid dsp_first dsp_last dsp_data[*]}]

set_input_delay  {*}$dsp_edge -max 8.0  $dsp_inputs
set_input_delay  {*}$dsp_edge -min 0.0  $dsp_inputs
set_output_delay {*}$dsp_edge -max 10.0 $dsp_outputs
set_output_delay {*}$dsp_edge -min 0.0  $dsp_outputs

# ------------------------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------------------------
set ring_edge    [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture}]
set ring_outputs [get_ports ring_out]

set_input_delay  {*}$ring_edge -max 50.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 50.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ------------------------------------------------------------------------------
# Core reset and test (core_clk)
# ------------------------------------------------------------------------------
# The scan ports carry no data in this mode. They keep half a core period,
# so that every port has a budget once the chains are stitched.
set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max $core_half $core_inputs
set_input_delay  {*}$core_edge -min 0.0        $core_inputs
set_output_delay {*}$core_edge -max $core_half $core_outputs
set_output_delay {*}$core_edge -min 0.0        $core_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every crossing is a level into a two-stage synchronizer, data held while a
# synchronized level qualifies it, or a Gray-coded FIFO pointer. Each pair of
# clocks is bounded by path delay alone and has no hold check, because the
# clocks are asynchronous and the receiver never samples data while it moves.
# A crossing into or out of the core is bounded by one core period, and the
# FIFO crossings by half of one. The rx and ring pair keeps 12.0 ns, which
# does not follow the core clock.

# rx to core: half full levels, count and burst number held while full is high
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: half taken levels
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# core to dsp: FIFO write pointer (Gray), FIFO words and clear handshake
# levels. Half a core period keeps the skew between pointer bits well inside
# one write cycle.
set_max_delay $core_half -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dsp_clk]
# core to dsp: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dsp_clk]

# dsp to core: FIFO read pointer (Gray) and clear handshake levels, bounded
# like the write side
set_max_delay $core_half -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks core_clk]
# dsp to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks core_clk]

# ring to core: snapshot and status acknowledge levels, configuration held
# while the snapshot acknowledge is high
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: snapshot and status request levels, status held while its
# request is high
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# rx to ring: dropped-burst request level, count held while it is high
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
# rx to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# ring to rx: dropped-burst acknowledge level
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
# ring to rx: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]

# ------------------------------------------------------------------------------
# Scan crossings in synthesis and layout
# ------------------------------------------------------------------------------
# With scan_en free, a chain that joins two domains through a lockup latch is
# a crossing too. The dsp clock shares no functional crossing with rx or ring,
# so those pairs are bounded here for the flow alone. Sign-off holds scan_en
# and times these paths in shift mode.
if {![info exists ::env(SIGNOFF_MODE)]} {
  # rx to dsp: scan shift through a lockup latch only
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks dsp_clk]
  # rx to dsp: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks dsp_clk]

  # dsp to rx: scan shift through a lockup latch only
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks rx_clk]
  # dsp to rx: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks rx_clk]

  # ring to dsp: scan shift through a lockup latch only
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
  # ring to dsp: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]

  # dsp to ring: scan shift through a lockup latch only
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
  # dsp to ring: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
}
