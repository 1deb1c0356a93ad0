# ==============================================================================
# shift.sdc
# Scan shift timing of struvite_demod
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# One 20 MHz test clock drives all four clock ports. Each keeps its functional
# name, and all four are timed together as one synchronous clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name rx_clk   -period 50.0 [get_ports rx_clk]
create_clock -name dsp_clk  -period 50.0 [get_ports dsp_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.5  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# scan_en is not held here. It is timed as a port with half the test period
# (below), to the scan enable of every register in all four domains, so the
# shift and capture paths through the scan muxes are both timed at the test
# clock.

# test_mode opens the root gate and passes each reset pin straight to its
# registers, bypassing the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The reset pins stay inactive during shift. With the synchronizers bypassed
# they would otherwise reach every register as data.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n dsp_rst_n ring_rst_n}]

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

set_input_delay {*}$rx_edge -max 25.0 $rx_inputs
set_input_delay {*}$rx_edge -min 0.0  $rx_inputs

# ------------------------------------------------------------------------------
# Decision stream (dsp_clk)
# ------------------------------------------------------------------------------
set dsp_edge    [at_mean_arrival dsp_clk]
set dsp_inputs  [get_ports {dsp_rst_n dsp_ready}]
set dsp_outputs [get_ports {dsp_valid dsp_first dsp_last dsp_data[*]}]

set_input_delay  {*}$dsp_edge -max 25.0 $dsp_inputs
set_input_delay  {*}$dsp_edge -min 0.0  $dsp_inputs
set_output_delay {*}$dsp_edge -max 25.0 $dsp_outputs
set_output_delay {*}$dsp_edge -min 0.0  $dsp_outputs

# ------------------------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------------------------
set ring_edge    [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture}]
set ring_outputs [get_ports ring_out]

set_input_delay  {*}$ring_edge -max 25.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 25.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ------------------------------------------------------------------------------
# Core reset and scan (core_clk)
# ------------------------------------------------------------------------------
set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 25.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 25.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs
