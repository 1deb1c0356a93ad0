# ==============================================================================
# route_config.mk
# Clock tree, routing and finishing settings for struvite_demod
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# SDC_FILE is cleared before the tree step, so the constraints that are read
# again on the built tree are passed under a name of their own.
export CONSTRAINTS_SDC       := $(SDC_FILE)
export SHIFT_SDC             := $(abspath $(LAYOUT_DIR)/../constraints/shift.sdc)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LAYOUT_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# Rows are closed with filler cells. Metal fill is left to the chip, because
# the stock stream writes the fill shapes to the wrong GDS layers.
export USE_FILL = 0
