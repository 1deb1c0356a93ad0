# ==============================================================================
# cts_settings.tcl
# laypnr repair settings after the clock tree, then the tree setup
# ==============================================================================

# The repair after the tree sizes every cell again for a margin beyond the
# clock. Where no end failed it upsized about 10,000 cells for 9,500 um2 and
# took none of its buffers out, and where a few ends failed its buffer pass
# took 3,100 um2 out, so the routed area of one netlist and the next differed
# by 14,000 um2. Slack beyond the target is given back for area from here on,
# in this repair and in the one on the global routes (record f29).
set_opt_config -spend_slack 1

source $::env(LAYOUT_DIR)/pre_cts.tcl
