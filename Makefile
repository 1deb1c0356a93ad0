# ==============================================================================
# Makefile
# Model, tests, layout stages and sign-off of struvite_demod
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 8
LANES     ?= 4
CONFIG     = signoff/struvite_demod.toml

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Tool-specific rules live in tools/
include tools/flow.mk
include tools/equivalence.mk
include tools/reset_check.mk
include tools/clock_stop.mk
include tools/scan.mk
include tools/handoff.mk
include tools/power.mk
include tools/period.mk
include tools/force_case.mk
include tools/cases.mk

.PHONY: help
help:
	@echo "make model         regenerate tests/cases and run the model's own tests"
	@echo "make model-check   model tests, and the committed cases equal a fresh generation"
	@echo "make unit          unit benches in Verilator"
	@echo "make bench         sign-off lock, design, bench, mutant and coverage checks"
	@echo "make synth         synthesis (LANES=$(LANES))"
	@echo "make floorplan     floorplan, power grid and scan swap"
	@echo "make place         global placement, scan stitch, detailed placement, picture, floorplan check"
	@echo "make equivalence   equivalence of the placed netlist with the RTL"
	@echo "make early-check   early sign-off on the placed DEF"
	@echo "make reset-check   four-state reset simulation of the top"
	@echo "make clock-stop    clock-stop simulation against the model"
	@echo "make scan-check    scan shift simulation of the placed netlist"
	@echo "make scan-chains-selftest  scan chain check on broken copies of the placed DEF"
	@echo "make reset-tree-check  the reset nets of the signed-off database against the core tree's limits"
	@echo "make area-ledger   cell area by class of the routed DEF"
	@echo "make area-causes   repair cell area by reason, unit and net (AREA_STAGE=6_final)"
	@echo "make cts, grt, route, finish, gds   later layout stages"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of the signed-off block"
	@echo "make liberty-check the slow and fast timing models read back against the port budgets"
	@echo "make handoff-selftest  altered hand-off views that the checks must reject"
	@echo "make unit-picture  placed picture with the units in colour"
	@echo "make spare-picture routed picture with the spare cells and the core reset tree in colour"
	@echo "make latency       core cycles of each step of the workload bursts"
	@echo "make gate-check    every bench run with the clock gates forced open and their enables checked"
	@echo "make power-report  power by unit, bank and SRAM of the signed-off database"
	@echo "make power-windows power with the core clock running and stopped, on the routed netlist"
	@echo "make period-timing the signed-off database timed with the core at PERIOD_NS (default 10.0)"
	@echo "make period-trial  synthesis and placement with the core at PERIOD_NS, timed by path class"
	@echo "make signoff       clean build to GDS, full sign-off and the project's scripts"
	@echo "make estimator-proof  k-induction proof of the estimator's multiplier idle flag"
	@echo "make test          everything CI runs"

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------
.PHONY: model model-test model-check
model: model-test
	python3 model/make_vectors.py

model-test:
	python3 model/test_frontend.py
	python3 model/test_model.py

model-check: model-test
	rm -rf build/model/cases
	python3 model/make_vectors.py --out build/model/cases
	diff -r --exclude=hand build/model/cases tests/cases

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
UNIT_BENCHES = infra frontend symloop symloop4 traceback
VERILATOR    = verilator

# The front-end bench reads vectors that the model writes beforehand
UNIT_PREP_frontend = python3 -c "import sys; sys.path.insert(0, '.'); \
	from model.frontend import write_unit_vectors; write_unit_vectors('build/unit/frontend/vectors')"

# The symbol loop is checked at both legal values of LANES
UNIT_TOP_symloop4   = symloop
UNIT_FLAGS_symloop4 = -GLANES=4
UNIT_LIST_symloop4  = tb/unit/symloop_tb.f

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	rm -rf build/unit/$*
	mkdir -p build/unit/$*
	$(UNIT_PREP_$*)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 $(UNIT_FLAGS_$*) \
		-Mdir build/unit/$* -o $*_tb --top-module $(or $(UNIT_TOP_$*),$*)_tb \
		-f $(or $(UNIT_LIST_$*),tb/unit/$*_tb.f) > build/unit/$*/build.log 2>&1 \
		|| { tail -40 build/unit/$*/build.log; exit 1; }
	build/unit/$*/$*_tb +verilator+quiet +vectors=build/unit/$*/vectors | tee build/unit/$*/run.log | tail -5
	grep -q "^PASS" build/unit/$*/run.log

# ------------------------------------------------------------------------------
# Latency by step
# ------------------------------------------------------------------------------
# The bench with a probe bound to the step boundaries, on the workload run.
# It prints the core cycles of each step of every burst (Struvite-DEMOD
# Specification, section 7).
.PHONY: latency
latency:
	rm -rf build/latency
	mkdir -p build/latency
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module struvite_demod_tb \
		-f tb/struvite_demod_tb.f tb/latency_probe.sv -Mdir build/latency -o latency_tb \
		> build/latency/build.log 2>&1 || { tail -40 build/latency/build.log; exit 1; }
	build/latency/latency_tb +test=workload +lanes=4 +period_ns=10.0 > build/latency/workload.log
	grep -q "^BENCH PASS" build/latency/workload.log
	python3 tb/latency_table.py build/latency/workload.log | tee build/latency/table.txt

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# Every gate below the root gate is forced open by checks bound into the
# bench, which fail when a register behind a gate changes at an edge with the
# gate's enable low. The checks are generated from the RTL and must be up to
# date. Each run of the sign-off bench is repeated with them.
GATE_CHECK_BUILD  ?= build/gate_check
GATE_CHECK_JSON   ?= design.json
GATE_CHECK_LIST   ?= tb/struvite_demod_tb.f
GATE_CHECK_SOURCE ?= tb/gate_enable_checks.sv
GATE_CHECK_RUNS    = $(shell python3 -c "import json; print(' '.join(r.replace(' ', '@') for r in json.load(open('$(GATE_CHECK_JSON)'))['bench']['plusargs']))")

.PHONY: gate-check
gate-check:
	python3 tb/gate_checks.py --design $(GATE_CHECK_JSON) --out $(GATE_CHECK_SOURCE) --check
	rm -rf $(GATE_CHECK_BUILD)
	mkdir -p $(GATE_CHECK_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module struvite_demod_tb \
		-f $(GATE_CHECK_LIST) $(GATE_CHECK_SOURCE) -Mdir $(GATE_CHECK_BUILD)/obj -o gate_tb \
		> $(GATE_CHECK_BUILD)/build.log 2>&1 || { tail -40 $(GATE_CHECK_BUILD)/build.log; exit 1; }
	failed=""; \
	gates=$$(python3 tb/gate_checks.py --design $(GATE_CHECK_JSON) --count); \
	for run in $(GATE_CHECK_RUNS); do \
		name=$$(echo $$run | tr '@+=' '_  ' | tr -d ' '); \
		$(GATE_CHECK_BUILD)/obj/gate_tb $$(echo $$run | tr '@' ' ') +gate_summary > $(GATE_CHECK_BUILD)/$$name.log 2>&1 || true; \
		if grep -q "^BENCH PASS" $(GATE_CHECK_BUILD)/$$name.log \
			&& [ "$$(grep -c "^GATE CHECK .* closed" $(GATE_CHECK_BUILD)/$$name.log)" = "$$gates" ] \
			&& ! grep -q "GATE CHECK FAIL\|%Error\|BENCH FAIL" $(GATE_CHECK_BUILD)/$$name.log; then \
			echo "pass $$run"; \
		else \
			echo "FAIL $$run: $$(grep -m1 "GATE CHECK FAIL\|%Error\|BENCH FAIL" $(GATE_CHECK_BUILD)/$$name.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-check: FAIL in$$failed"; exit 1; fi; \
	echo "gate-check: PASS, every run with all $$gates gates forced open"

# ------------------------------------------------------------------------------
# Formal
# ------------------------------------------------------------------------------
# The estimator's multiplier idle flag never depends on operand_valid where the
# sequencer reads it, by k-induction from reset. sby exits non-zero on a
# failed or undecided proof, and the status file must say PASS.
.PHONY: estimator-proof
estimator-proof:
	rm -rf build/formal/pilot_estimator_idle
	mkdir -p build/formal
	sby -f -j 2 -d build/formal/pilot_estimator_idle tb/formal/pilot_estimator_idle.sby prove
	grep -q "^PASS" build/formal/pilot_estimator_idle/status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: bench
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Full sign-off from a clean checkout: every layout stage to the GDS, the
# sign-off command and the project's own scripts. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_SCRIPTS = clock-report reset-check clock-stop scan-check-final floorplan-check-final \
	feed-points-check-final gate-check reset-tree-check spare-list-selftest drop-window-case \
	snapshot-check force-case reset-mend-cases

# SIGNOFF_FLAGS passes options such as --release or --record to the command.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds FLOW_NAME=flow
	mkdir -p build/signoff
	failed=""; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff/full.log 2>&1 \
		|| failed="$$failed signoff"; \
	cat build/signoff/full.log; \
	for step in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$step FLOW_NAME=flow || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The floorplan, utilization and routing-layer check on the routed DEF
.PHONY: floorplan-check-final
floorplan-check-final: $(RESULTS)/6_final.def
	python3 flow/check_floorplan.py --def $< --config flow/config.mk --pins doc/pin_order.rst \
		--survivors $(SURVIVOR_SRAMS) \
		$(foreach f,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS)),--lef $(f))

# The four reset nets of the signed-off database at ss and ff, in one session
# a corner, with the core reset tree held to its limits: at most 3.5 ns from
# the bypass mux to any reset pin and at least 4.0 ns of recovery at ss, and
# removal met on every reset pin at ff.
RESET_REPORT  ?= $(BUILD)/reset_report
RESET_LIMITS_ss_100C_1v60 = CORE_DELAY_LIMIT=3.5 CORE_RECOVERY_LIMIT=4.0
RESET_LIMITS_ff_n40C_1v95 = REMOVAL_LIMIT=0.0

.PHONY: reset-tree-check
reset-tree-check:
	@for file in $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/parasitics/ss_100C_1v60.spef \
		$(SIGNOFF_RUN)/parasitics/ff_n40C_1v95.spef; do \
		test -f $$file || { echo "reset-tree-check: $$file is missing (make signoff first)"; exit 1; }; \
	done
	rm -rf $(RESET_REPORT)
	mkdir -p $(RESET_REPORT)
	failed=""; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		env $$(if [ $$corner = ss_100C_1v60 ]; then echo $(RESET_LIMITS_ss_100C_1v60); else echo $(RESET_LIMITS_ff_n40C_1v95); fi) \
		CORNER=$$corner SDC_FILE=$(CURDIR)/constraints/func.sdc REPORT_FILE=$(RESET_REPORT)/$$corner.txt \
		ODB_FILE=$(SIGNOFF_RUN)/layout/final.odb SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$$corner.spef \
		$(OPENROAD) -exit -no_init -threads 2 flow/reset_nets.tcl > $(RESET_REPORT)/$$corner.log 2>&1 \
		|| failed="$$failed $$corner"; \
		grep -h -A5 "^Summary" $(RESET_REPORT)/$$corner.txt || true; \
		grep -h "^pass\|^FAIL" $(RESET_REPORT)/$$corner.txt || true; \
		grep -h "^Error" $(RESET_REPORT)/$$corner.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-tree-check: failed at$$failed"; exit 1; fi

# Cell area by class of the routed DEF, against the routed area of release
# 2.0 (run f18)
AREA_REFERENCE ?= 2113987
AREA_COLUMNS   ?=

.PHONY: area-ledger
area-ledger: $(RESULTS)/6_final.def
	python3 flow/area_ledger.py --column $(RUN_NAME)=$< $(foreach c,$(AREA_COLUMNS),--column $(c)) \
		--reference $(AREA_REFERENCE) \
		$(foreach f,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS)),--lef $(f))

# The repair's cells of one stage's database split by the reason that put
# them in, by unit and by net, against the netlist from synthesis
AREA_STAGE ?= 6_final

.PHONY: area-causes
area-causes:
	@test -f $(RESULTS)/$(AREA_STAGE).odb || { echo "area-causes: $(RESULTS)/$(AREA_STAGE).odb is missing"; exit 1; }
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v ODB_FILE=$(RESULTS)/$(AREA_STAGE).odb \
		REPORT_FILE=$(REPORTS)/$(AREA_STAGE)_area_causes.txt \
		$(PLACE_ROUTE) -exit -no_init -threads 1 flow/area_causes.tcl > $(LOGS)/$(AREA_STAGE)_area_causes.log 2>&1 \
		|| { tail -5 $(LOGS)/$(AREA_STAGE)_area_causes.log; exit 1; }
	cat $(REPORTS)/$(AREA_STAGE)_area_causes.txt

# The sign-off feed points against the met5 strap ends of the routed DEF. The
# DEF is no prerequisite, so that the check never starts a layout run.
.PHONY: feed-points-check-final
feed-points-check-final:
	python3 flow/feed_points.py --check --def $(RESULTS)/6_final.def --config $(CONFIG)

# The scan shift simulation on the routed netlist
.PHONY: scan-check-final
scan-check-final:
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(RESULTS)/6_final.odb \
		SCAN_DEF=$(RESULTS)/6_final.def SCAN_BUILD=$(BUILD)/scan_final

# The placed picture with each unit's registers in its own colour
.PHONY: unit-picture
unit-picture: $(RESULTS)/3_place.def flow/unit_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit_picture.py --def $< --out $(BUILD)/struvite_demod_units.png \
		$(foreach f,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS)),--lef $(f))

# The routed picture with the spare cells and the core reset tree in colour
.PHONY: spare-picture
spare-picture: $(RESULTS)/6_final.def flow/unit_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit_picture.py --spares --def $< \
		--out $(BUILD)/struvite_demod_spares.png \
		$(foreach f,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS)),--lef $(f))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The flow runs through detailed placement, the checks that need the placed
# design follow it. The clock-stop simulation runs at the core period of the
# release and again at the other period that the block supports.
CLOCK_STOP_OTHER_PERIOD ?= 12.0

.PHONY: test
test: model-check unit estimator-proof bench gate-check reset-check clock-stop place equivalence \
	early-check drop-window-case force-case reset-mend-cases
	$(MAKE) --no-print-directory clock-stop CLOCK_STOP_PERIOD=$(CLOCK_STOP_OTHER_PERIOD) \
		CLOCK_STOP_BUILD=build/clockstop_$(CLOCK_STOP_OTHER_PERIOD)
	@echo "make test: all steps passed"
