# ==============================================================================
# place_settings.tcl
# laypnr repair settings, then the placement guides
# ==============================================================================

# The price of speed in area, stored in the design for every later step. At
# the default of 1.2 the repair after the tree rebuilds cones of logic that
# already meet the clock; at 0 it still pays the near-target price (3, up to
# 81 for a near miss), so the clock is closed for less area (record a0).
set_opt_config -area_per_period 0

source $::env(LAYOUT_DIR)/placement_guides.tcl
