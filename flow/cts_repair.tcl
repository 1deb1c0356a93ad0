# ==============================================================================
# cts_repair.tcl
# Clock tree mending and timing repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare flop clocks
# ------------------------------------------------------------------------------
source $::env(LAYOUT_DIR)/spare_clocks.tcl
build_spare_clock_tree $block

# ------------------------------------------------------------------------------
# Clock nets without a tree
# ------------------------------------------------------------------------------
# The tree builder may leave a clock of ten registers or fewer on its source
# net, and the ungated core branch has ten. Such a net gets one clock buffer,
# so that every clock has a tree.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        [regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set root_nets {}
foreach clock_port {core_clk rx_clk dsp_clk ring_clk} {
  lappend root_nets [$block findNet $clock_port]
}
set root_gate [$block findInst u_clock_control/u_root_gate/u_cell]
lappend root_nets [[$root_gate findITerm GCLK] getNet]

foreach net $root_nets {
  if {[drives_buffer $net]} continue
  set name [$net getName]
  utl::report "Clock net $name has no tree, adding a clock buffer."
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -buffer_name ${name}_tree -net_name ${name}_tree
}

# ------------------------------------------------------------------------------
# Test mode net
# ------------------------------------------------------------------------------
# Repair leaves the nets of ports under case analysis unbuffered. test_mode
# reaches the root gate and the reset bypass muxes across the core, so its
# net is repaired once with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
source $::env(LAYOUT_DIR)/timing_modes.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach scene {slow fast shift_slow shift_fast} {
  utl::report [format "Scene %-10s setup %8.3f hold %8.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
