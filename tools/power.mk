# ==============================================================================
# power.mk
# Workload power by unit, bank and SRAM
# ==============================================================================
# Included by the top Makefile from the repository root.

POWER_BUILD    ?= $(CURDIR)/build/power
POWER_RESULTS  ?= $(CURDIR)/build/flow/results/sky130hd/struvite_demod/base
POWER_HANDOFF  ?= $(CURDIR)/build/flow/handoff
POWER_SIGNOFF  ?= $(CURDIR)/build/signoff/full
POWER_SPEF     ?= $(POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef
POWER_SS_SPEF  ?= $(POWER_SIGNOFF)/parasitics/ss_100C_1v60.spef
POWER_BENCH    ?= tb/struvite_demod_tb.f
POWER_THREADS  ?= 4
POWER_LANES    ?= $(LANES)
POWER_PROBE    ?= $(POWER_BUILD)/power_probe.sv

power_env = RESULTS_DIR=$(POWER_RESULTS) HANDOFF_DIR=$(POWER_HANDOFF) SIGNOFF_DIR=$(POWER_SIGNOFF) \
	OUT_DIR=$(POWER_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

# ------------------------------------------------------------------------------
# Probe of the workload run
# ------------------------------------------------------------------------------
.PHONY: power-probe
power-probe:
	mkdir -p $(POWER_BUILD)
	python3 flow/power_report.py probe --rtl-list $(POWER_BENCH) --probe $(POWER_PROBE) --out $(POWER_BUILD)
	rm -rf $(POWER_BUILD)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) --top-module struvite_demod_tb \
		-f $(POWER_BENCH) $(POWER_PROBE) -Mdir $(POWER_BUILD)/obj -o power_tb \
		> $(POWER_BUILD)/probe_build.log 2>&1 || { tail -40 $(POWER_BUILD)/probe_build.log; exit 1; }
	$(POWER_BUILD)/obj/power_tb +test=workload +lanes=$(POWER_LANES) > $(POWER_BUILD)/probe.log
	grep -q "^BENCH PASS" $(POWER_BUILD)/probe.log

# ------------------------------------------------------------------------------
# Power of every instance, bank slacks and tables
# ------------------------------------------------------------------------------
.PHONY: power-report
power-report:
	mkdir -p $(POWER_BUILD)/units
	$(power_env) OUT_DIR=$(POWER_BUILD)/units SPEF_FILE=$(POWER_SPEF) \
		$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_units.tcl \
		> $(POWER_BUILD)/units/run.log 2>&1 || { tail -20 $(POWER_BUILD)/units/run.log; exit 1; }
	python3 flow/power_report.py map --out $(POWER_BUILD) --signoff $(POWER_SIGNOFF)
	$(power_env) SPEF_FILE=$(POWER_SS_SPEF) \
		$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_enables.tcl \
		> $(POWER_BUILD)/enables.log 2>&1 || { tail -20 $(POWER_BUILD)/enables.log; exit 1; }
	python3 flow/power_report.py report --out $(POWER_BUILD) --signoff $(POWER_SIGNOFF) \
		| tee $(POWER_BUILD)/report.log
