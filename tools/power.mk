# ==============================================================================
# power.mk
# Workload power by unit, bank and SRAM
# ==============================================================================
# Included by the top Makefile from the repository root.

POWER_BUILD    ?= $(CURDIR)/build/power
POWER_RESULTS  ?= $(CURDIR)/build/flow/results/sky130hd/struvite_demod/base
POWER_DEF      ?= $(POWER_RESULTS)/6_final.def
POWER_SIGNOFF  ?= $(CURDIR)/build/signoff/full
POWER_SDC      ?= $(CURDIR)/constraints/func.sdc
POWER_SPEF     ?= $(POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef
POWER_SS_SPEF  ?= $(POWER_SIGNOFF)/parasitics/ss_100C_1v60.spef
POWER_FF_SPEF  ?= $(POWER_SIGNOFF)/parasitics/ff_n40C_1v95.spef
POWER_BENCH    ?= tb/struvite_demod_tb.f
POWER_THREADS  ?= 4
POWER_LANES    ?= $(LANES)
POWER_PROBE    ?= $(POWER_BUILD)/power_probe.sv
POWER_RECORD   ?= flow/power_pw1.txt

power_env = DEF_FILE=$(POWER_DEF) SIGNOFF_DIR=$(POWER_SIGNOFF) SDC_FILE=$(POWER_SDC) \
	OUT_DIR=$(POWER_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

# ------------------------------------------------------------------------------
# Probe of the workload run
# ------------------------------------------------------------------------------
.PHONY: power-probe
power-probe:
	mkdir -p $(POWER_BUILD)
	python3 flow/power_report.py probe --rtl-list $(POWER_BENCH) --probe $(POWER_PROBE) --out $(POWER_BUILD)
	rm -rf $(POWER_BUILD)/obj
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) --top-module struvite_demod_tb \
		-f $(POWER_BENCH) $(POWER_PROBE) -Mdir $(POWER_BUILD)/obj -o power_tb \
		> $(POWER_BUILD)/probe_build.log 2>&1 || { tail -40 $(POWER_BUILD)/probe_build.log; exit 1; }
	$(POWER_BUILD)/obj/power_tb +test=workload +lanes=$(POWER_LANES) > $(POWER_BUILD)/probe.log
	grep -q "^BENCH PASS" $(POWER_BUILD)/probe.log

# ------------------------------------------------------------------------------
# Power of every instance, enable slacks and tables
# ------------------------------------------------------------------------------
.PHONY: power-report
power-report: power-probe
	mkdir -p $(POWER_BUILD)/units
	$(power_env) OUT_DIR=$(POWER_BUILD)/units SPEF_FILE=$(POWER_SPEF) \
		$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_units.tcl \
		> $(POWER_BUILD)/units/run.log 2>&1 || { tail -20 $(POWER_BUILD)/units/run.log; exit 1; }
	python3 flow/power_report.py map --out $(POWER_BUILD) --signoff $(POWER_SIGNOFF)
	$(power_env) CORNER=ss_100C_1v60 SPEF_FILE=$(POWER_SS_SPEF) \
		$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_enables.tcl \
		> $(POWER_BUILD)/enables_ss.log 2>&1 || { tail -20 $(POWER_BUILD)/enables_ss.log; exit 1; }
	$(power_env) CORNER=ff_n40C_1v95 SPEF_FILE=$(POWER_FF_SPEF) \
		$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_enables.tcl \
		> $(POWER_BUILD)/enables_ff.log 2>&1 || { tail -20 $(POWER_BUILD)/enables_ff.log; exit 1; }
	python3 flow/power_report.py report --out $(POWER_BUILD) --signoff $(POWER_SIGNOFF) \
		--record $(POWER_RECORD) | tee $(POWER_BUILD)/report.log

# ------------------------------------------------------------------------------
# Power in windows of the routed netlist
# ------------------------------------------------------------------------------
# The workload run on the routed netlist, once to the end for the running
# share and once for each window. Every window dumps the whole design, and
# its nets are checked against the DEF before the analysis. The three runs
# go side by side, so each builds on one thread to stay within
# POWER_THREADS.
POWER_NETLIST      ?= $(POWER_RESULTS)/6_final.v
POWER_WINDOWS      ?= $(POWER_BUILD)/windows
POWER_RUNNING_US   ?= 92.32
POWER_WINDOW_ARGS   = +test=workload +lanes=$(POWER_LANES) +period_ns=10.0

power_window_sim = $(POPPY) sim -f $(POWER_WINDOWS)/netlist.f --top struvite_demod_tb --seed 1 \
	--threads 1 --build-threads 1 $(POWER_WINDOW_ARGS)

.PHONY: power-windows
power-windows:
	rm -rf $(POWER_WINDOWS)
	mkdir -p $(POWER_WINDOWS)/running $(POWER_WINDOWS)/stopped
	grep -v '^rtl/' $(POWER_BENCH) > $(POWER_WINDOWS)/netlist.f
	printf '%s\n' $(POWER_NETLIST) tb/power_window.sv >> $(POWER_WINDOWS)/netlist.f
	$(power_window_sim) > $(POWER_WINDOWS)/whole.log 2>&1 & whole=$$!; \
	$(power_window_sim) +power_window=running +power_length_us=$(POWER_RUNNING_US) \
		+power_vcd=$(POWER_WINDOWS)/running/dump.vcd > $(POWER_WINDOWS)/running/sim.log 2>&1 & running=$$!; \
	$(power_window_sim) +power_window=stopped +power_vcd=$(POWER_WINDOWS)/stopped/dump.vcd \
		> $(POWER_WINDOWS)/stopped/sim.log 2>&1 & stopped=$$!; \
	failed=0; \
	for pid in $$whole $$running $$stopped; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(POWER_WINDOWS)/whole.log $(POWER_WINDOWS)/*/sim.log; exit 1; fi
	grep -q "^BENCH PASS" $(POWER_WINDOWS)/whole.log
	grep -h "^POWER WINDOW" $(POWER_WINDOWS)/running/sim.log $(POWER_WINDOWS)/stopped/sim.log
	for window in running stopped; do \
		python3 flow/power_windows.py activity --vcd $(POWER_WINDOWS)/$$window/dump.vcd \
			--def $(POWER_DEF) --window $$window --out $(POWER_WINDOWS)/$$window || exit 1; \
		rm -f $(POWER_WINDOWS)/$$window/dump.vcd; \
		mkdir -p $(POWER_WINDOWS)/$$window/units; \
		$(power_env) OUT_DIR=$(POWER_WINDOWS)/$$window/units SPEF_FILE=$(POWER_SPEF) \
			ACTIVITY_FILE=$(POWER_WINDOWS)/$$window/activity.tcl \
			$(PLACE_ROUTE) -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power_units.tcl \
			> $(POWER_WINDOWS)/$$window/units/run.log 2>&1 \
			|| { tail -20 $(POWER_WINDOWS)/$$window/units/run.log; exit 1; }; \
		grep "^ACTIVITY" $(POWER_WINDOWS)/$$window/units/run.log; \
	done
	python3 flow/power_windows.py report --out $(POWER_WINDOWS) --signoff $(POWER_SIGNOFF) \
		--share-log $(POWER_WINDOWS)/whole.log --record $(POWER_RECORD) | tee $(POWER_WINDOWS)/report.log
