# ==============================================================================
# flow.mk
# Synthesis and layout steps up to detailed placement
# ==============================================================================
# Included by the top Makefile from the repository root.

FLOW_NAME   ?= flow
BUILD       ?= $(CURDIR)/build/$(FLOW_NAME)
NUM_CORES   ?= 6
LANES       ?= 4
DESIGN_NAME  = struvite_demod
KIT          = $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

SYNTHESIS   = /usr/local/bin/gatesyn
PLACE_ROUTE = /usr/local/bin/laypnr
OPENROAD    = openroad

# ------------------------------------------------------------------------------
# Sources, from design.json unless given
# ------------------------------------------------------------------------------
DESIGN_JSON ?= design.json
json_list    = $(shell python3 -c "import json,sys; d=json.load(open('$(DESIGN_JSON)')); v=$(1); print(' '.join(v if isinstance(v, list) else [v]))" 2>/dev/null)
# RTL_LIST names a file of sources, one a line, in place of design.json's list.
RTL_LIST    ?=
RTL_FILES   ?= $(if $(RTL_LIST),$(shell grep -v '^#' $(RTL_LIST)),$(call json_list,d['files']))
RTL_INCLUDE ?= $(call json_list,d.get('inc') or [])
SDC_FILES   ?= $(call json_list,d['flow']['sdc'])

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR    = $(BUILD)/synth
NETLIST      = $(SYNTH_DIR)/$(DESIGN_NAME).v
SRAMS        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SCAN_FLOPS   = sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* $(SCAN_FLOPS)
SDC_HELPER_DIR = /opt/signoff

synth_env = \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	SYNTH_MACRO_LIBS="$(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEFS="$(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_INCLUDES="$(abspath $(RTL_INCLUDE))" \
	SYNTH_SDC="$(abspath $(SDC_FILES))" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_KEEP_HIERARCHY="$(SYNTH_KEEP_HIERARCHY)" SDC_HELPER_DIR=$(SDC_HELPER_DIR)

# The netlist is rebuilt when LANES or the source list changes, not only
# when a source is edited.
SYNTH_STAMP   = $(SYNTH_DIR)/parameters.txt
synth_inputs  = LANES=$(LANES) $(RTL_FILES)
$(shell mkdir -p $(SYNTH_DIR) && echo "$(synth_inputs)" | cmp -s - $(SYNTH_STAMP) \
	|| echo "$(synth_inputs)" > $(SYNTH_STAMP))

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json missing or empty"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(synth_env) $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
		> $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[06]|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Macro views for layout
# ------------------------------------------------------------------------------
MACRO_VIEWS = $(foreach m,$(SRAMS),$(BUILD)/lef/$(m).lef $(BUILD)/lib/$(m)_TT_1p8V_25C.lib \
	$(BUILD)/lib/$(m)_TT_1p8V_25C_fast.lib)

$(MACRO_VIEWS) &: flow/macro_views.py
	python3 flow/macro_views.py --lef-dir $(KIT)/sky130_sram_macros/lef \
		--lib-dir $(KIT)/sky130_sram_macros/lib --out $(BUILD) $(SRAMS)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# The layout flow takes the netlist as written. Without -o on its two
# synthesis files, each call of the stock flow would synthesize again.
RESULTS = $(BUILD)/results/sky130hd/$(DESIGN_NAME)/base
LOGS    = $(BUILD)/logs/sky130hd/$(DESIGN_NAME)/base
REPORTS = $(BUILD)/reports/sky130hd/$(DESIGN_NAME)/base
ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(abspath $(firstword $(SDC_FILES))) \
	VIEW_DIR=$(BUILD) PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/place_settings.tcl \
	PRE_CTS_TCL=$(CURDIR)/tools/cts_settings.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_settings.tcl \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/pdn.tcl flow/check_grid.tcl
PLACE_SCRIPTS     = flow/config.mk tools/place_settings.tcl flow/placement_guides.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
	flow/spare_cells.tcl flow/pre_resize.tcl flow/gate_placement.tcl flow/reset_tree.tcl flow/keepouts.tcl \
	flow/reset_tree_lock.tcl flow/tie_padding.tcl flow/spare_fix.tcl \
	flow/check_constraints.tcl

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp -p $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	mkdir -p $(RESULTS)
	cat $^ > $@

check_env = LIB_FILES="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %C.lib,$(MACRO_VIEWS))" \
	SDC_FILES="$(abspath $(SDC_FILES))"

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(MACRO_VIEWS) flow/check_constraints.tcl
	$(ORFS) do-1_synth
	$(check_env) ODB_FILE=$@ REPORT_FILE=$(LOGS)/1_synth_constraints.log \
		$(PLACE_ROUTE) -exit -no_init flow/check_constraints.tcl || { rm -f $@; exit 1; }

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	$(check_env) ODB_FILE=$@ REPORT_FILE=$(LOGS)/3_place_constraints.log \
		$(PLACE_ROUTE) -exit -no_init flow/check_constraints.tcl || { rm -f $@; exit 1; }

# Each stage's database is also kept as DEF, for the other tools.
$(RESULTS)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ $(PLACE_ROUTE) -exit -no_init flow/write_def.tcl > $(LOGS)/$*.def.log 2>&1

FLOORPLAN_DEFS = $(foreach s,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(RESULTS)/$(s).def)
PLACE_DEFS     = $(foreach s,3_3_place_gp 3_4_place_resized 3_place,$(RESULTS)/$(s).def)

# Setup slack at the slow corner with placement parasitics
PLACE_TIMING = $(REPORTS)/3_place_timing.rpt
$(PLACE_TIMING): $(RESULTS)/3_place.odb flow/place_timing.tcl
	$(check_env) ODB_FILE=$< PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$@ \
		PATHS_FILE=$(REPORTS)/3_place_paths.rpt \
		$(PLACE_ROUTE) -exit -no_init flow/place_timing.tcl > $(LOGS)/3_place_timing.log 2>&1 \
		|| { rm -f $@; tail -20 $(LOGS)/3_place_timing.log; exit 1; }
	cat $@

.PHONY: floorplan place place-timing
floorplan: $(RESULTS)/2_floorplan.odb $(FLOORPLAN_DEFS)
place: $(RESULTS)/3_place.odb $(PLACE_DEFS) place-timing layout-picture floorplan-check
place-timing: $(PLACE_TIMING)

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# CTS_ARGS replaces the stock options, so these are repeated here. The
# builder balances the branches behind every clock gate against the root
# gate's direct sinks. With its default leaves of up to 64 sinks, the ungated
# core branch reached 4.0 ns at ss once the unit gates were in, and leaves of
# 16 to 28 sinks kept it under 3.3 ns, so the cluster size is set.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.4 -sink_clustering_size 20

CTS_SCRIPTS = flow/route_config.mk tools/cts_settings.tcl flow/pre_cts.tcl flow/tie_padding.tcl flow/spare_clocks.tcl flow/cts_repair.tcl \
	flow/timing_modes.tcl \
	constraints/shift.sdc
GRT_SCRIPTS = flow/route_config.mk tools/route_settings.tcl flow/route_setup.tcl flow/antenna_repair.tcl \
	flow/timing_modes.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts CTS_ARGS="$(CTS_ARGS)"

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal-only change on the routed database: the met5 supply straps and their
# pins reach the die edge. Its database stands in for the stock fill stage,
# which copies the routed database when USE_FILL is 0.
$(RESULTS)/5_4_straps.odb: $(RESULTS)/5_route.odb flow/strap_eco.tcl
	ODB_IN=$< ODB_OUT=$@ REPORT_FILE=$(REPORTS)/5_4_straps.rpt \
		$(PLACE_ROUTE) -exit -no_init flow/strap_eco.tcl > $(LOGS)/5_4_straps.log 2>&1 \
		|| { rm -f $@; tail -20 $(LOGS)/5_4_straps.log; exit 1; }
	cat $(REPORTS)/5_4_straps.rpt

# The spare flops' clock delay cell resized on the routed database, with its
# two nets rerouted
$(RESULTS)/5_5_spare_delay.odb: $(RESULTS)/5_4_straps.odb flow/spare_delay_eco.tcl
	ODB_IN=$< ODB_OUT=$@ REPORT_FILE=$(REPORTS)/5_5_spare_delay.rpt \
		DRC_REPORT=$(REPORTS)/5_5_spare_delay_drc.rpt ANTENNA_REPORT=$(REPORTS)/5_5_spare_delay_antennas.rpt \
		$(PLACE_ROUTE) -exit -no_init -threads $(NUM_CORES) flow/spare_delay_eco.tcl > $(LOGS)/5_5_spare_delay.log 2>&1 \
		|| { rm -f $@; tail -20 $(LOGS)/5_5_spare_delay.log; exit 1; }
	cat $(REPORTS)/5_5_spare_delay.rpt

# flow/reset_repeaters.tcl, the stage that gave far branches of the core
# reset tree repeaters on the routed database, is not run: the layout of
# run f29 has no branch over 600 um from its trunk.
$(RESULTS)/6_final.odb: $(RESULTS)/5_5_spare_delay.odb
	cp $< $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

# 6_final.def comes from the final report step, not from flow/write_def.tcl.
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb
	test -f $@ && touch $@

# KLayout merges the GDS. The block's pin shapes are then copied to drawn
# metal, which the chip's router and the DRC deck read.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/pin_shapes.py
	$(ORFS) do-gds
	python3 flow/pin_shapes.py --gds $@

# Timing, clock trees and picture of each stage
corner_env = SLOW_LIB_FILES="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %C.lib,$(MACRO_VIEWS))" \
	FAST_LIB_FILES="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %_fast.lib,$(MACRO_VIEWS))" \
	CONSTRAINTS_SDC=$(abspath $(firstword $(SDC_FILES))) SHIFT_SDC=$(abspath constraints/shift.sdc) \
	LAYOUT_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR)

CLOCK_LATENCY_LIMIT ?= 3.5
CLOCK_SKEW_LIMIT    ?= 0.6

# laypnr at times exits with an error and no message while it extracts or
# reads the SPEF, and a second run of the same script passes. A run that ends
# without writing its report is therefore tried once more, with the first log
# kept beside the second. A report that was written and failed is final.
clock_report_run = $(corner_env) ODB_FILE=$< REPORT_FILE=$@ \
	LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	$(PLACE_ROUTE) -exit -no_init flow/clock_report.tcl > $(LOGS)/$*_clocks.log 2>&1
stage_timing_run = $(corner_env) ODB_FILE=$< REPORT_FILE=$@ PATHS_FILE=$(REPORTS)/$*_paths.rpt \
	$(PLACE_ROUTE) -exit -no_init flow/stage_timing.tcl > $(LOGS)/$*_timing.log 2>&1

$(REPORTS)/%_clocks.rpt: $(RESULTS)/%.odb flow/clock_report.tcl $(SDC_FILES)
	rm -f $@
	$(clock_report_run) \
		|| { test ! -s $@ && mv $(LOGS)/$*_clocks.log $(LOGS)/$*_clocks.first.log && $(clock_report_run); } \
		|| { rm -f $@; tail -30 $(LOGS)/$*_clocks.log; exit 1; }
	cat $@

$(REPORTS)/%_timing.rpt: $(RESULTS)/%.odb flow/stage_timing.tcl flow/timing_modes.tcl \
		$(SDC_FILES) constraints/shift.sdc
	rm -f $@
	$(stage_timing_run) \
		|| { test ! -s $@ && mv $(LOGS)/$*_timing.log $(LOGS)/$*_timing.first.log && $(stage_timing_run); } \
		|| { rm -f $@; tail -30 $(LOGS)/$*_timing.log; exit 1; }
	cat $@

ROUTED_PICTURE = $(BUILD)/struvite_demod_routed.png
$(ROUTED_PICTURE): $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ \
		LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS))" \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

.PHONY: cts grt route straps spare-delay finish gds clock-report
cts: $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def $(REPORTS)/4_cts_clocks.rpt $(REPORTS)/4_cts_timing.rpt
grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_grt_timing.rpt
route: $(RESULTS)/5_route.odb $(RESULTS)/5_route.def
straps: $(RESULTS)/5_4_straps.odb
spare-delay: $(RESULTS)/5_5_spare_delay.odb
finish: $(RESULTS)/6_final.def $(REPORTS)/6_final_clocks.rpt $(REPORTS)/6_final_timing.rpt $(ROUTED_PICTURE)
# The routed DEF from before the strap change is the start that sign-off
# compares the final layout with.
gds: $(RESULTS)/6_final.gds $(RESULTS)/5_route.def
clock-report: $(REPORTS)/6_final_clocks.rpt

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------
PICTURE = $(BUILD)/struvite_demod_placed.png

.PHONY: layout-picture floorplan-check early-check
layout-picture: $(PICTURE)
$(PICTURE): $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ \
		LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS))" \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

SURVIVOR_SRAMS ?= 2
floorplan-check: $(RESULTS)/3_place.def flow/check_floorplan.py doc/pin_order.rst
	python3 flow/check_floorplan.py --def $< --config flow/config.mk --pins doc/pin_order.rst \
		--survivors $(SURVIVOR_SRAMS) \
		$(foreach f,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS)),--lef $(f))

early-check: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $< --out $(BUILD)/signoff-early

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
