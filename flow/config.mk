# ==============================================================================
# config.mk
# Layout flow settings for struvite_demod
# ==============================================================================

export PLATFORM     = sky130hd
export DESIGN_NAME  = struvite_demod
export LAYOUT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export VIEW_DIR    ?= $(abspath $(LAYOUT_DIR)/../build/flow)

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(VIEW_DIR)/synth/$(DESIGN_NAME).v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(abspath $(LAYOUT_DIR)/../constraints/func.sdc)

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------
SRAM_LARGE = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SMALL = sky130_sram_1kbyte_1rw1r_32x256_8
KIT_LIB    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Run-time copies, written by flow/macro_views.py. The SRAMs have a typical
# view only, so it serves both corners, under two library names.
export ADDITIONAL_LEFS = $(VIEW_DIR)/lef/$(SRAM_LARGE).lef \
                         $(VIEW_DIR)/lef/$(SRAM_SMALL).lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/lib/$(SRAM_LARGE)_TT_1p8V_25C.lib \
                         $(VIEW_DIR)/lib/$(SRAM_SMALL)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_LARGE).gds \
                         $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_SMALL).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                         $(patsubst %.lib,%_fast.lib,$(ADDITIONAL_LIBS))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the routed design of run r2, as the
# Struvite-DEMOD Specification, section 9.5, derives it. The core is 5,840
# sites by 618 rows, inside a margin of four rows.
export DIE_AREA  = 0 0 2708.62 1702.72
export CORE_AREA = 10.88 10.88 2697.74 1691.84

# A netlist without the equalizer has no survivor SRAMs. Bring-up runs set
# SURVIVOR_SRAMS = 0, every other run expects both.
export SURVIVOR_SRAMS      ?= 2

export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(LAYOUT_DIR)/pins.tcl
export MACRO_PLACE_HALO     = 10 10
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export PDN_TCL              = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LAYOUT_DIR)/check_grid.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL   = $(LAYOUT_DIR)/placement_guides.tcl
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(LAYOUT_DIR)/pre_resize.tcl
export POST_RESIZE_TCL        = $(LAYOUT_DIR)/reset_tree_lock.tcl
export PRE_DETAIL_PLACE_TCL   = $(LAYOUT_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(LAYOUT_DIR)/spare_fix.tcl
export HOLD_SLACK_MARGIN      = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# Clock tree, routing and finishing
include $(LAYOUT_DIR)/route_config.mk
