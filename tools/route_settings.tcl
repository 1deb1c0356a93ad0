# ==============================================================================
# route_settings.tcl
# laypnr repair settings on the global routes, then the routing setup
# ==============================================================================

# The repair after the tree closes the clock on placement wires. On the global
# routes laypnr's repair by default sizes every cell again, for slack and
# area, as soon as one end fails: in run g2 one crossing end 0.03 ns short
# took 2,501 resized cells and 718 buffers, and the routed area of one RTL
# moved by several thousand um2 with it. There it takes only the steps that
# change a few cells of the failing paths (record f26).
rename ::repair_timing_helper ::stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::stock_repair_timing_helper {*}$args -few_cells
}

source $::env(LAYOUT_DIR)/route_setup.tcl
