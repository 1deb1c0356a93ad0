# ==============================================================================
# eco_layout.mk
# Release 2.1.1 metal-only change on release 2.1's database
# ==============================================================================
# Included by the top Makefile from the repository root. The change starts
# from release 2.1's final database in build/flow and writes its own stages
# to build/eco1, named like a flow's, so that the finishing steps, the
# hand-off and the project's checks run on it with FLOW_NAME=eco1.

ECO_FLOW_NAME   = eco1
ECO_START       = $(CURDIR)/build/flow/results/sky130hd/$(DESIGN_NAME)/base
ECO_FLOW_BUILD  = $(CURDIR)/build/$(ECO_FLOW_NAME)
ECO_RESULTS     = $(ECO_FLOW_BUILD)/results/sky130hd/$(DESIGN_NAME)/base
ECO_LOGS        = $(ECO_FLOW_BUILD)/logs/sky130hd/$(DESIGN_NAME)/base
ECO_REPORTS     = $(ECO_FLOW_BUILD)/reports/sky130hd/$(DESIGN_NAME)/base
ECO_JSON        = build/$(ECO_FLOW_NAME)/src/design.json

# The stage repeats exactly only at a fixed thread count.
ECO_THREADS     = 8

ECO_LIBS = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach m,$(SRAMS),$(CURDIR)/build/flow/lib/$(m)_TT_1p8V_25C.lib)

# The finishing steps read release 2.1's macro views, which are the same.
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_BUILD) \
	OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(ECO_THREADS) \
	SDC_FILE=$(abspath $(firstword $(SDC_FILES))) VIEW_DIR=$(CURDIR)/build/flow

.PHONY: eco eco-plan eco-synth

# ------------------------------------------------------------------------------
# The change, its plan and its finishing steps
# ------------------------------------------------------------------------------
eco_env = THREADS=$(ECO_THREADS) ODB_IN=$(ECO_START)/6_final.odb SDC_IN=$(ECO_START)/6_final.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(ECO_LIBS)"

# The plan alone: the taken cells and every changed net's length and
# transition at ss, from release 2.1's database, with nothing written.
eco-plan: $(ECO_START)/6_final.odb flow/eco_status.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(eco_env) PLAN_ONLY=1 REPORT_FILE=$(ECO_REPORTS)/eco_plan.rpt \
		$(PLACE_ROUTE) -exit -no_init flow/eco_status.tcl > $(ECO_LOGS)/eco_plan.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_plan.log; exit 1; }
	cat $(ECO_REPORTS)/eco_plan.rpt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc flow/eco_status.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(eco_env) ODB_OUT=$@ REPORT_FILE=$(ECO_REPORTS)/6_1_eco.rpt \
		DRC_REPORT=$(ECO_REPORTS)/6_1_eco_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/6_1_eco_antennas.rpt \
		$(PLACE_ROUTE) -exit -no_init flow/eco_status.tcl > $(ECO_LOGS)/6_1_eco.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO_LOGS)/6_1_eco.log; exit 1; }
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cat $(ECO_REPORTS)/6_1_eco.rpt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb
	test -f $@ && touch $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/pin_shapes.py
	$(ORFS_ECO) do-gds
	python3 flow/pin_shapes.py --gds $@

eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory macro-views FLOW_NAME=$(ECO_FLOW_NAME)

# The patched RTL, synthesized as release 2.1's, is the reference of the
# sign-off equivalence check.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_NAME=$(ECO_FLOW_NAME) DESIGN_JSON=$(ECO_JSON)

# ------------------------------------------------------------------------------
# The project's scripts on the changed build
# ------------------------------------------------------------------------------
# Each runs as on release 2.1's build, on release 2.1.1's database, RTL and
# bench. The scan chains are compared with release 2.1's stitch report,
# since the change stitches its one register by hand.
ECO_MAKE        = $(MAKE) --no-print-directory FLOW_NAME=$(ECO_FLOW_NAME) DESIGN_JSON=$(ECO_JSON)
ECO_SIGNOFF_RUN ?= build/signoff/eco1_full
ECO_COPY        = build/$(ECO_FLOW_NAME)/src

.PHONY: eco-clock-report eco-scan-check-final eco-floorplan-check-final eco-feed-points-check-final \
	eco-reset-tree-check eco-clock-stop eco-gate-check

eco-clock-report:
	$(ECO_MAKE) clock-report

eco-scan-check-final:
	$(ECO_MAKE) scan-check-final SCAN_REPORT=$(CURDIR)/build/flow/reports/sky130hd/$(DESIGN_NAME)/base/3_scan_chains.rpt

eco-floorplan-check-final:
	$(ECO_MAKE) floorplan-check-final

eco-feed-points-check-final:
	$(ECO_MAKE) feed-points-check-final CONFIG=signoff/struvite_demod_eco1.toml

eco-reset-tree-check:
	$(ECO_MAKE) reset-tree-check SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)

# The clock-stop simulation of the copy's RTL at both periods
eco-clock-stop:
	$(ECO_MAKE) clock-stop CLOCK_STOP_LIST=$(ECO_COPY)/tb/clock_stop_tb.f \
		CLOCK_STOP_BUILD=build/$(ECO_FLOW_NAME)/clockstop CLOCK_STOP_ARGS=+cases=$(ECO_COPY)/tests/cases
	$(ECO_MAKE) clock-stop CLOCK_STOP_LIST=$(ECO_COPY)/tb/clock_stop_tb.f CLOCK_STOP_PERIOD=12.0 \
		CLOCK_STOP_BUILD=build/$(ECO_FLOW_NAME)/clockstop_12.0 CLOCK_STOP_ARGS=+cases=$(ECO_COPY)/tests/cases

eco-gate-check:
	$(ECO_MAKE) gate-check GATE_CHECK_JSON=$(ECO_JSON) GATE_CHECK_LIST=$(ECO_COPY)/tb/struvite_demod_tb.f \
		GATE_CHECK_SOURCE=$(ECO_COPY)/tb/gate_enable_checks.sv GATE_CHECK_BUILD=build/$(ECO_FLOW_NAME)/gate_check

# ------------------------------------------------------------------------------
# Hand-off of release 2.1.1
# ------------------------------------------------------------------------------
# The views of the changed database, with the clock-stop results of the
# copy's RTL and the masks that differ from release 2.1's routed DEF.
.PHONY: eco-handoff
eco-handoff:
	$(ECO_MAKE) handoff RELEASE=2.1.1 SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
		CLOCK_STOP_BUILD=build/$(ECO_FLOW_NAME)/clockstop \
		HANDOFF_BASE_DEF=$(ECO_START)/6_final.def
