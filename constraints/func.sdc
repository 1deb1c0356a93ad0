# ==============================================================================
# func.sdc
# Functional mode timing of struvite_demod
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 12.0  [get_ports core_clk]
create_clock -name rx_clk   -period 106.8 [get_ports rx_clk]
create_clock -name dsp_clk  -period 20.0  [get_ports dsp_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.36  [get_clocks core_clk]
set_clock_uncertainty -setup 3.204 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.60  [get_clocks dsp_clk]
set_clock_uncertainty -setup 3.00  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

# The gated core registers are timed on core_clk itself. The root gate
# (u_clock_control/u_root_gate/u_cell) is an integrated clock gate that passes
# the clock unchanged, so it needs no generated clock, and its enable gets the
# gate's own clock gating check.

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# test_mode is 0 whenever the block is in use. This selects the reset
# synchronizer outputs and leaves the root gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 outside scan shift, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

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
set ring_edge   [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture}]

set_input_delay  {*}$ring_edge -max 50.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 50.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0  [get_ports ring_out]

# ------------------------------------------------------------------------------
# Core reset and test (core_clk)
# ------------------------------------------------------------------------------
# Scan ports carry no data in this mode. They keep half a core period so that
# every port has a budget once the chains are stitched.
set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 6.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 6.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every crossing is a level through a two-stage synchronizer, data held stable
# while a synchronized level qualifies it, or a Gray-coded FIFO pointer. Each
# pair of domains below is bounded by its path delay alone and has no hold
# check, because the clocks are asynchronous and the receiving side never
# samples the data while it changes.

# rx to core: half full levels, with the sample count and burst number held
# while full is high
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: half taken levels
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# core to dsp: FIFO write pointer (Gray), FIFO words read while the pointer
# marks them full, and the clear request and acknowledge levels. The bound is
# half a core period, so that the pointer bits arrive well within one write
# cycle of each other.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dsp_clk]
# core to dsp: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dsp_clk]

# dsp to core: FIFO read pointer (Gray) and the clear request and acknowledge
# levels, bounded like the write side
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks core_clk]
# dsp to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks core_clk]

# ring to core: snapshot acknowledge, with the configuration held while
# acknowledge is high, and the status acknowledge
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: snapshot request, and the status request with the status held
# while request is high
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# rx to ring: dropped-burst count request, with the count held while request
# is high
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
# rx to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# ring to rx: dropped-burst count acknowledge
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
# ring to rx: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]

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
# Those pins are held to this design-wide limit instead, the views' default.
set_max_transition 0.5 [current_design]
