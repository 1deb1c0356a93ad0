# ==============================================================================
# scan.mk
# Scan shift simulation of the placed netlist
# ==============================================================================
# Included by the top Makefile from the repository root. Run alone, it takes
# the layout rules from flow.mk.

ifndef RESULTS
include tools/flow.mk
endif

POPPY          ?= poppy
VERILATOR      ?= verilator
SCAN_BUILD     ?= $(BUILD)/scan_check
SCAN_DB        ?= $(RESULTS)/3_place.odb
SCAN_DEF       ?= $(RESULTS)/3_place.def
SCAN_REPORT    ?= $(REPORTS)/3_scan_chains.rpt
SCAN_NETLIST   ?= $(SCAN_BUILD)/$(DESIGN_NAME).v
SCAN_THREADS   ?= 3
SCAN_LEFS       = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS))

# Verilator's build grows with the probes (17 minutes for all 8,352 before
# the C++ compile), so its bench reads every 64th register, the chain ends
# and the lockup latches. Poppy reads them all in seconds.
SCAN_PROBE_STEP_VERILATOR ?= 64

.PHONY: scan-check scan-check-poppy scan-check-verilator scan-chains

# ------------------------------------------------------------------------------
# Netlist and chain list
# ------------------------------------------------------------------------------
$(SCAN_NETLIST): $(SCAN_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) \
		$(PLACE_ROUTE) -exit -no_init flow/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(SCAN_BUILD)/write_netlist.log; exit 1; }

$(SCAN_REPORT): $(SCAN_DB)

SCAN_CHAIN_FILES = $(SCAN_BUILD)/all/scan_chains.svh $(SCAN_BUILD)/sparse/scan_chains.svh

$(SCAN_CHAIN_FILES) &: $(SCAN_DEF) $(SCAN_REPORT) $(MACRO_VIEWS) flow/scan_chains.py flow/check_floorplan.py
	mkdir -p $(SCAN_BUILD)/all $(SCAN_BUILD)/sparse
	python3 flow/scan_chains.py --def $(SCAN_DEF) --report $(SCAN_REPORT) $(addprefix --lef ,$(SCAN_LEFS)) \
		--list $(SCAN_BUILD)/scan_chains.txt --include $(SCAN_BUILD)/all/scan_chains.svh \
		|| { rm -f $(SCAN_CHAIN_FILES); exit 1; }
	python3 flow/scan_chains.py --def $(SCAN_DEF) --report $(SCAN_REPORT) $(addprefix --lef ,$(SCAN_LEFS)) \
		--list $(SCAN_BUILD)/sparse/scan_chains.txt --include $(SCAN_BUILD)/sparse/scan_chains.svh \
		--probe-step $(SCAN_PROBE_STEP_VERILATOR) > /dev/null \
		|| { rm -f $(SCAN_CHAIN_FILES); exit 1; }

scan-chains: $(SCAN_CHAIN_FILES)

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------
scan-check-poppy: $(SCAN_NETLIST) $(SCAN_CHAIN_FILES) tb/scan_shift_tb.sv tb/scan_shift_tb.f
	@command -v $(POPPY) > /dev/null || { echo "scan-check: simulator $(POPPY) not found"; exit 1; }
	mkdir -p $(SCAN_BUILD)/poppy
	$(POPPY) sim -f tb/scan_shift_tb.f +incdir+$(SCAN_BUILD)/all $(SCAN_NETLIST) \
		--top scan_shift_tb --seed 1 --threads 1 --build-threads $(SCAN_THREADS) \
		> $(SCAN_BUILD)/poppy/sim.log 2>&1 \
		|| { grep -v -e Writing -e Reading -e warning: $(SCAN_BUILD)/poppy/sim.log | tail -30; exit 1; }
	grep -v -e Writing -e Reading -e warning: $(SCAN_BUILD)/poppy/sim.log | tail -11
	grep -q "^PASS scan_shift_tb" $(SCAN_BUILD)/poppy/sim.log

# ------------------------------------------------------------------------------
# Two-state run
# ------------------------------------------------------------------------------
# The C++ is built unoptimized because -Os had not finished the netlist's
# evaluation function after 18 minutes.
SCAN_VERILATOR_DIR = $(SCAN_BUILD)/verilator

scan-check-verilator: $(SCAN_NETLIST) $(SCAN_CHAIN_FILES) tb/scan_shift_tb.sv tb/scan_shift_tb.f
	rm -rf $(SCAN_VERILATOR_DIR)
	mkdir -p $(SCAN_VERILATOR_DIR)
	$(VERILATOR) --binary --timing --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -j 1 --build-jobs $(SCAN_THREADS) \
		-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
		--output-split-cfuncs 2000 --top-module scan_shift_tb \
		-Mdir $(SCAN_VERILATOR_DIR) -o scan_shift_tb +incdir+$(SCAN_BUILD)/sparse \
		-f tb/scan_shift_tb.f $(SCAN_NETLIST) > $(SCAN_VERILATOR_DIR)/build.log 2>&1 \
		|| { tail -30 $(SCAN_VERILATOR_DIR)/build.log; exit 1; }
	$(SCAN_VERILATOR_DIR)/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 \
		> $(SCAN_VERILATOR_DIR)/run.log 2>&1 \
		|| { grep -v -e Writing -e Reading $(SCAN_VERILATOR_DIR)/run.log | tail -30; exit 1; }
	grep -v -e Writing -e Reading $(SCAN_VERILATOR_DIR)/run.log | tail -11
	grep -q "^PASS scan_shift_tb" $(SCAN_VERILATOR_DIR)/run.log

scan-check: scan-check-poppy scan-check-verilator
