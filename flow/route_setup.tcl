# ==============================================================================
# route_setup.tcl
# Routing capacity, tie spacing and timing modes
# ==============================================================================

source $::env(LAYOUT_DIR)/tie_padding.tcl
source $::env(LAYOUT_DIR)/timing_modes.tcl

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# The lower layers keep more room for pin access than the stock 0.2. These
# values are set here and not in the placement settings, which read them too
# and would then inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
