# ==============================================================================
# scan.mk
# Scan chain check and shift simulation of the placed netlist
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

.PHONY: scan-check scan-check-poppy scan-check-verilator scan-chains scan-chains-selftest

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
# Chain check on broken copies of the DEF
# ------------------------------------------------------------------------------
# Each case must fail with its own fault. Two cases turn a lockup latch into
# a buffer, at the edge of the ungated core branch and where the gated core
# domain hands over to another clock. The third cuts a nested clock gate off
# test_mode. DEF escapes the slashes and brackets of that gate's name, so awk
# matches its pin as a plain string taken from the environment. The fourth
# adds a placed register without scan and outside the spare clusters.
#
# The spare cases put the unused spare flop nearest a link of the ring domain
# to use (flow/spare_case.py), on the clock and reset of the register before
# the link. Left off the chain, it must fail by name in the chain check and
# the floorplan check. Stitched into the link behind its scan mux, it must
# pass both. With that mux's select back on the tie net, the chain must
# break at the mux.
SCAN_SELFTEST          = $(SCAN_BUILD)/selftest
SCAN_SELFTEST_SCRIPT   ?= flow/scan_chains.py
SCAN_CORE_CLOCK        ?= core_clk
SCAN_SELFTEST_GATE     ?= u_stream_out/u_unit_gate/u_cell
SCAN_SELFTEST_REGISTER ?= u_loose_register
SCAN_SPARE_DOMAIN      ?= ring_clk

# Latch between a flop of domain $(1) and the next flop of domain $(2), in
# the chain list, where "other" is any clock but the core clock
scan_find_lockup = awk -v first='$(1)' -v second='$(2)' -v core='$(SCAN_CORE_CLOCK)' ' \
	function matches(domain, wanted) { \
		return wanted == "other" ? domain != core && domain != core "/gated" : domain == wanted } \
	$$3 == "lockup" { latch = $$7; before = $$5; next } \
	$$3 == "flop" { if (latch != "" && matches(before, first) && matches($$5, second)) { print latch; exit } latch = "" }' \
	$(SCAN_BUILD)/scan_chains.txt

# The latch keeps its place and nets, and becomes a buffer
scan_latch_to_buffer = sed -e "s/^\( *- $$latch \)sky130_fd_sc_hd__dlxtn_1 /\1sky130_fd_sc_hd__buf_1 /" \
	-e "s/( $$latch D )/( $$latch A )/" -e "s/( $$latch Q )/( $$latch X )/" -e "s/ ( $$latch GATE_N )//" \
	$(SCAN_DEF) > $(SCAN_SELFTEST)/$(1).def

scan_selftest_chains = python3 $(SCAN_SELFTEST_SCRIPT) --def $(SCAN_SELFTEST)/$(1).def --report $(SCAN_REPORT) \
	$(addprefix --lef ,$(SCAN_LEFS)) --list $(SCAN_SELFTEST)/$(1).txt --include $(SCAN_SELFTEST)/$(1).svh \
	> $(SCAN_SELFTEST)/$(1).log

# The fault pattern is in double quotes, so that it may name a shell variable
scan_selftest_check = $(call scan_selftest_chains,$(1)) \
	&& { echo "FAIL scan-chains-selftest: the $(1) case passed the chain check"; exit 1; }; \
	grep -m 1 -E "^fault  $(2)" $(SCAN_SELFTEST)/$(1).log \
	|| { echo "FAIL scan-chains-selftest: the $(1) case failed on another fault"; \
	     grep -m 3 '^fault' $(SCAN_SELFTEST)/$(1).log; exit 1; }

scan_floorplan = python3 flow/check_floorplan.py --def $(SCAN_SELFTEST)/$(1).def --config flow/config.mk \
	--pins doc/pin_order.rst --survivors $(SURVIVOR_SRAMS) $(addprefix --lef ,$(SCAN_LEFS)) \
	> $(SCAN_SELFTEST)/$(1)_floorplan.log

scan_floorplan_refuses = $(call scan_floorplan,$(1)) \
	&& { echo "FAIL scan-chains-selftest: the $(1) case passed the floorplan check"; exit 1; }; \
	grep -m 1 -E "^FAIL  scan chains .*$(2)" $(SCAN_SELFTEST)/$(1)_floorplan.log \
	|| { echo "FAIL scan-chains-selftest: the floorplan check failed the $(1) case on another fault"; \
	     grep -m 3 '^FAIL' $(SCAN_SELFTEST)/$(1)_floorplan.log; exit 1; }

scan_floorplan_passes = $(call scan_floorplan,$(1)) \
	|| { echo "FAIL scan-chains-selftest: the $(1) case failed the floorplan check"; \
	     grep -m 3 '^FAIL' $(SCAN_SELFTEST)/$(1)_floorplan.log; exit 1; }; \
	grep -m 1 -E "^pass  scan chains .*$(2)" $(SCAN_SELFTEST)/$(1)_floorplan.log \
	|| { echo "FAIL scan-chains-selftest: the floorplan check of the $(1) case lacks $(2)"; exit 1; }

scan_spare_case = python3 flow/spare_case.py --def $(SCAN_DEF) $(addprefix --lef ,$(SCAN_LEFS)) \
	--domain $(SCAN_SPARE_DOMAIN) --out $(SCAN_SELFTEST)/$(1).def $(2)

scan_core_domain = \($(SCAN_CORE_CLOCK)(/gated)?\)
scan_loose_fault = 1 non-scan registers on no chain, such as $(SCAN_SELFTEST_REGISTER) \(sky130_fd_sc_hd__dfrtp_1\)
scan_spare_fault = 1 used spare flops on no chain: $$flop

scan-chains-selftest: $(SCAN_CHAIN_FILES)
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	latch=$$($(call scan_find_lockup,$(SCAN_CORE_CLOCK),$(SCAN_CORE_CLOCK)/gated)); \
	test -z "$$latch" && latch=$$($(call scan_find_lockup,$(SCAN_CORE_CLOCK)/gated,$(SCAN_CORE_CLOCK))); \
	test -n "$$latch" || { echo "FAIL scan-chains-selftest: no lockup latch at the ungated core branch"; exit 1; }; \
	$(call scan_latch_to_buffer,branch); \
	$(call scan_selftest_check,branch,chain [0-9]+: no lockup between .* $(scan_core_domain) and .* $(scan_core_domain))
	latch=$$($(call scan_find_lockup,$(SCAN_CORE_CLOCK)/gated,other)); \
	test -n "$$latch" || { echo "FAIL scan-chains-selftest: no lockup latch from the gated core domain"; exit 1; }; \
	$(call scan_latch_to_buffer,clock); \
	$(call scan_selftest_check,clock,chain [0-9]+: no lockup between .* \($(SCAN_CORE_CLOCK)/gated\) and )
	FROM="( $$(echo '$(SCAN_SELFTEST_GATE)' | sed 's|[][/]|\\&|g') SCE )" awk \
		'{ at = index($$0, ENVIRON["FROM"]); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["FROM"])) } 1' \
		$(SCAN_DEF) > $(SCAN_SELFTEST)/gate.def
	! cmp -s $(SCAN_DEF) $(SCAN_SELFTEST)/gate.def \
		|| { echo "FAIL scan-chains-selftest: no SCE pin of $(SCAN_SELFTEST_GATE) in $(SCAN_DEF)"; exit 1; }
	$(call scan_selftest_check,gate,clock gate $(SCAN_SELFTEST_GATE) is not held open by test_mode)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; \
		print "    - $(SCAN_SELFTEST_REGISTER) sky130_fd_sc_hd__dfrtp_1 + PLACED ( 30000 10880 ) N ;"; next } 1' \
		$(SCAN_DEF) > $(SCAN_SELFTEST)/loose.def
	$(call scan_selftest_check,loose,$(scan_loose_fault))
	flop=$$($(call scan_spare_case,spare_loose)) || exit 1; \
	$(call scan_selftest_check,spare_loose,$(scan_spare_fault)); \
	$(call scan_floorplan_refuses,spare_loose,$(scan_spare_fault))
	flop=$$($(call scan_spare_case,spare_chained,--stitch)) || exit 1; \
	$(call scan_selftest_chains,spare_chained) \
	|| { echo "FAIL scan-chains-selftest: the spare_chained case failed the chain check"; \
	     grep -m 3 '^fault' $(SCAN_SELFTEST)/spare_chained.log; exit 1; }; \
	awk -v flop=$$flop '$$3 == "flop" && $$NF == flop { found = 1 } END { exit !found }' \
		$(SCAN_SELFTEST)/spare_chained.txt \
	|| { echo "FAIL scan-chains-selftest: $$flop is missing from the chain list of the spare_chained case"; exit 1; }; \
	$(call scan_floorplan_passes,spare_chained,[1-9][0-9]* used on them); \
	cluster=$${flop%flop}; \
	sed -e "s/ ( $${cluster}mux S )//" -e "s/^\( *- $${cluster}lo ( $${cluster}tie LO )\)/\1 ( $${cluster}mux S )/" \
		$(SCAN_SELFTEST)/spare_chained.def > $(SCAN_SELFTEST)/spare_select.def; \
	$(call scan_selftest_check,spare_select,chain [0-9]+: 0 scan sinks after position )
	@echo "PASS scan-chains-selftest: the chain check refused the branch, clock, gate, loose register, unchained" \
		"spare flop and tied scan mux cases, and passed the spare flop stitched behind its scan mux"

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
