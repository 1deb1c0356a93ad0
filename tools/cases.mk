# ==============================================================================
# cases.mk
# Drop window case and snapshot checks in Poppy
# ==============================================================================
# Included by the top Makefile from the repository root. Each run compiles
# and simulates in one poppy call, in four states, with the kit models of the
# sign-off bench.

POPPY ?= poppy

CASES_BUILD ?= build/cases
CASES_KIT    = $(PDK_ROOT)/sky130A/libs.ref
CASES_SIM    = $(POPPY) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4 \
	--seed 1 --top struvite_demod_tb \
	$(CASES_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(CASES_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(CASES_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(CASES_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

cases_files = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
CASES_RTL   = $(call cases_files,['files'])
CASES_BENCH = $(filter tb/%.sv,$(shell grep -v '^[-#]' tb/struvite_demod_tb.f | grep -v bound_checks))

# ------------------------------------------------------------------------------
# Release 2.1.1 RTL
# ------------------------------------------------------------------------------
# A copy of rtl/ turned back into release 2.1.1 by a patch, which must apply
# with neither fuzz nor offset.
CASES_OLD       = $(CASES_BUILD)/release_2.1.1
CASES_OLD_PATCH ?= tests/cases/hand/release_2.1.1.patch
CASES_OLD_RTL   = $(patsubst rtl/%,$(CASES_OLD)/rtl/%,$(CASES_RTL))

.PHONY: cases-old-rtl
cases-old-rtl:
	rm -rf $(CASES_OLD)
	mkdir -p $(CASES_OLD)
	cp -r rtl $(CASES_OLD)/rtl
	patch -p1 --fuzz=0 -d $(CASES_OLD) < $(CASES_OLD_PATCH) > $(CASES_OLD)/patch.log 2>&1 \
		|| { cat $(CASES_OLD)/patch.log; echo "cases: $(CASES_OLD_PATCH) does not apply"; exit 1; }
	if grep -q -e offset -e fuzz $(CASES_OLD)/patch.log; then \
		cat $(CASES_OLD)/patch.log; echo "cases: $(CASES_OLD_PATCH) applies only with an offset or fuzz"; exit 1; fi

# ------------------------------------------------------------------------------
# rx reset in the drop handshake
# ------------------------------------------------------------------------------
# The rx_reset run must fail on release 2.1.1's RTL in its drop window cases
# and pass on rtl/. On release 2.1.1 it expects that release's status map
# (+status_revision=1), so that only the drop window can fail there.
DROP_WINDOW_RUN = +test=rx_reset +lanes=4 +period_ns=10.0

.PHONY: drop-window-case
drop-window-case: cases-old-rtl
	code=0; $(CASES_SIM) $(CASES_OLD_RTL) $(CASES_BENCH) $(DROP_WINDOW_RUN) +status_revision=1 \
		> $(CASES_BUILD)/drop_window_2.1.1.log 2>&1 || code=$$?; \
	echo $$code > $(CASES_BUILD)/drop_window_2.1.1.code
	code=0; $(CASES_SIM) $(CASES_RTL) $(CASES_BENCH) $(DROP_WINDOW_RUN) \
		> $(CASES_BUILD)/drop_window_2.2.log 2>&1 || code=$$?; \
	echo $$code > $(CASES_BUILD)/drop_window_2.2.code

	failed=""; \
	python3 tb/case_verdict.py $(CASES_BUILD)/drop_window_2.1.1.log \
		--exit-code $$(cat $(CASES_BUILD)/drop_window_2.1.1.code) \
		--name "rx_reset drop window, release 2.1.1 RTL" --expect fail \
		--require "^NOTE drop window" --after "^NOTE drop window" \
		--error "drop window: dropped_bursts" || failed="$$failed 2.1.1"; \
	python3 tb/case_verdict.py $(CASES_BUILD)/drop_window_2.2.log \
		--exit-code $$(cat $(CASES_BUILD)/drop_window_2.2.code) \
		--name "rx_reset drop window, rtl/" --expect pass \
		--require "^NOTE drop window case" --require "^NOTE drop window: old count" || failed="$$failed 2.2"; \
	if [ -n "$$failed" ]; then echo "drop-window-case: FAIL, not as expected on release$$failed"; exit 1; fi; \
	echo "drop-window-case: PASS, the case fails on release 2.1.1 and passes on rtl/"

# ------------------------------------------------------------------------------
# Snapshot modulation and drop count checks
# ------------------------------------------------------------------------------
# The bench with tb/snapshot_checks.sv bound into rtl/. Every run must pass
# and check at least one status load, and a run of SNAPSHOT_DROP_RUNS at
# least one drop request. rx_reset is the run with drops at consecutive
# rx_clk edges, which a count loaded at the request's edge needs to show.
SNAPSHOT_RUNS      = workload core_reset ring_reset ring_config rx_reset
SNAPSHOT_DROP_RUNS = ring_reset ring_config rx_reset

.PHONY: snapshot-check
snapshot-check:
	mkdir -p $(CASES_BUILD)
	failed=""; \
	for run in $(SNAPSHOT_RUNS); do \
		requests="[0-9]+"; \
		case " $(SNAPSHOT_DROP_RUNS) " in *" $$run "*) requests="[1-9][0-9]*";; esac; \
		code=0; $(CASES_SIM) $(CASES_RTL) $(CASES_BENCH) tb/snapshot_checks.sv \
			+test=$$run +lanes=4 +period_ns=10.0 +snapshot_summary > $(CASES_BUILD)/snapshot_$$run.log 2>&1 \
			|| code=$$?; \
		python3 tb/case_verdict.py $(CASES_BUILD)/snapshot_$$run.log --exit-code $$code \
			--name "snapshot checks, $$run" --expect pass \
			--require "^SNAPSHOT CHECK [1-9][0-9]* status loads, 0 errors" \
			--require "^DROP CHECK $$requests requests, 0 errors" || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "snapshot-check: FAIL in$$failed"; exit 1; fi; \
	echo "snapshot-check: PASS"

# ------------------------------------------------------------------------------
# Reset mends of release 2.2
# ------------------------------------------------------------------------------
# Each case must fail on a copy of rtl/ with its own mend taken out by a patch
# (with neither fuzz nor offset), and every case must pass on rtl/. One patch
# can serve cases in several runs, so each log is named by patch and run.
# $(1) patch name, $(2) run, $(3) the case's NOTE line, $(4) its error text
define reset_mend_case
rm -rf $(CASES_BUILD)/pre_$(1)
mkdir -p $(CASES_BUILD)/pre_$(1)
cp -r rtl $(CASES_BUILD)/pre_$(1)/rtl
patch -p1 --fuzz=0 -d $(CASES_BUILD)/pre_$(1) < tests/cases/hand/$(1).patch > $(CASES_BUILD)/pre_$(1)/patch.log 2>&1 \
	|| { cat $(CASES_BUILD)/pre_$(1)/patch.log; echo "reset-mend-cases: $(1).patch does not apply"; exit 1; }
if grep -q -e offset -e fuzz $(CASES_BUILD)/pre_$(1)/patch.log; then \
	cat $(CASES_BUILD)/pre_$(1)/patch.log; echo "reset-mend-cases: $(1).patch applies only with an offset or fuzz"; exit 1; fi
code=0; $(CASES_SIM) $(patsubst rtl/%,$(CASES_BUILD)/pre_$(1)/rtl/%,$(CASES_RTL)) $(CASES_BENCH) \
	+test=$(2) +lanes=4 +period_ns=10.0 > $(CASES_BUILD)/pre_$(1)_$(2).log 2>&1 || code=$$?; \
python3 tb/case_verdict.py $(CASES_BUILD)/pre_$(1)_$(2).log --exit-code $$code \
	--name "$(2) on rtl/ without its $(1) mend" --expect fail \
	--require "$(3)" --after "$(3)" --error "$(4)" || echo "$(1) in $(2)" >> $(CASES_BUILD)/reset_mend_failed

endef

RESET_MEND_RTL_RUNS = core_reset dsp_reset ring_reset rx_reset

.PHONY: reset-mend-cases
reset-mend-cases:
	mkdir -p $(CASES_BUILD)
	rm -f $(CASES_BUILD)/reset_mend_failed
	$(call reset_mend_case,retake_free,core_reset,^NOTE core reset retake,core reset retake case)
	$(call reset_mend_case,gate_acknowledge,core_reset,^NOTE snapshot after core reset,snapshot after core reset case)
	$(call reset_mend_case,second_clear,dsp_reset,^NOTE dsp double reset,dsp double reset case)
	$(call reset_mend_case,settling,ring_reset,^NOTE withdrawn request,withdrawn request case)
	$(call reset_mend_case,settling,rx_reset,^NOTE late acknowledge,late acknowledge case)
	for run in $(RESET_MEND_RTL_RUNS); do \
		code=0; $(CASES_SIM) $(CASES_RTL) $(CASES_BENCH) +test=$$run +lanes=4 +period_ns=10.0 \
			> $(CASES_BUILD)/reset_mend_$$run.log 2>&1 || code=$$?; \
		case $$run in \
			core_reset) need="--require ^NOTE.core.reset.retake:.entries --require ^NOTE.snapshot.after.core.reset.case";; \
			dsp_reset)  need="--require ^NOTE.dsp.double.reset.case";; \
			ring_reset) need="--require ^NOTE.withdrawn.request.case..:.status";; \
			rx_reset)   need="--require ^NOTE.late.acknowledge.case..:.entry";; \
		esac; \
		python3 tb/case_verdict.py $(CASES_BUILD)/reset_mend_$$run.log --exit-code $$code \
			--name "$$run on rtl/" --expect pass $$need || echo "rtl/ $$run" >> $(CASES_BUILD)/reset_mend_failed; \
	done
	if [ -s $(CASES_BUILD)/reset_mend_failed ]; then \
		echo "reset-mend-cases: FAIL, not as expected: $$(tr '\n' ' ' < $(CASES_BUILD)/reset_mend_failed)"; exit 1; fi
	echo "reset-mend-cases: PASS, each case fails without its mend and passes on rtl/"
