# ==============================================================================
# eco.mk
# Release 2.1.1 window cases and snapshot checks
# ==============================================================================
# Included by the top Makefile after its release 2.1.1 section, from the
# repository root. Each run compiles and simulates in one poppy call, in four
# states, with the kit models of the sign-off bench.

POPPY ?= poppy

ECO_KIT = $(PDK_ROOT)/sky130A/libs.ref
ECO_SIM = $(POPPY) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4 \
	--seed 1 --top struvite_demod_tb \
	$(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(ECO_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(ECO_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# File lists, read once the copy exists. ECO_OLD_RTL is release 2.1's RTL.
eco_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
ECO_OLD_RTL ?= $(call eco_files,design.json,['files'])
ECO_NEW_RTL  = $(call eco_files,$(ECO_SOURCE)/design.json,['files'])
ECO_BENCH    = $(call eco_files,$(ECO_SOURCE)/design.json,['bench']['files'])

# ------------------------------------------------------------------------------
# Core reset in the status handshake
# ------------------------------------------------------------------------------
# The patched bench must fail on release 2.1's RTL in its window case and pass
# on release 2.1.1's. On release 2.1 it expects that release's status map
# (+status_revision=0), so that only the window case can fail there.
ECO_WINDOW_RUN = +test=core_reset +lanes=4 +period_ns=10.0

.PHONY: eco-window-case
eco-window-case: eco-source
	mkdir -p $(ECO_RUNS)
	code=0; $(ECO_SIM) $(ECO_OLD_RTL) $(ECO_BENCH) $(ECO_WINDOW_RUN) +status_revision=0 \
		> $(ECO_RUNS)/window_2.1.log 2>&1 || code=$$?; \
	echo $$code > $(ECO_RUNS)/window_2.1.code
	code=0; $(ECO_SIM) $(ECO_NEW_RTL) $(ECO_BENCH) $(ECO_WINDOW_RUN) \
		> $(ECO_RUNS)/window_2.1.1.log 2>&1 || code=$$?; \
	echo $$code > $(ECO_RUNS)/window_2.1.1.code

	failed=""; \
	python3 eco/case_verdict.py $(ECO_RUNS)/window_2.1.log --exit-code $$(cat $(ECO_RUNS)/window_2.1.code) \
		--name "core_reset window case, release 2.1 RTL" --expect fail \
		--require "^NOTE core_reset window" --after "^NOTE core_reset window" \
		--error "core reset window: status" || failed="$$failed 2.1"; \
	python3 eco/case_verdict.py $(ECO_RUNS)/window_2.1.1.log --exit-code $$(cat $(ECO_RUNS)/window_2.1.1.code) \
		--name "core_reset window case, release 2.1.1 RTL" --expect pass \
		--require "^NOTE core_reset window" || failed="$$failed 2.1.1"; \
	if [ -n "$$failed" ]; then echo "eco-window-case: FAIL, not as expected on release$$failed"; exit 1; fi; \
	echo "eco-window-case: PASS, the case fails on release 2.1 and passes on release 2.1.1"

# ------------------------------------------------------------------------------
# rx reset in the drop handshake, open in release 2.1.1
# ------------------------------------------------------------------------------
# The drop count keeps its reset in release 2.1.1, so the drop_window run,
# which no sign-off run holds, must fail on both releases. The target passes
# while it does, and fails once the case passes, which means that the fault
# has been mended and the run belongs in the sign-off list.
ECO_DROP_RUN = +test=drop_window +lanes=4 +period_ns=10.0

.PHONY: eco-drop-case
eco-drop-case: eco-source
	mkdir -p $(ECO_RUNS)
	code=0; $(ECO_SIM) $(ECO_OLD_RTL) $(ECO_BENCH) $(ECO_DROP_RUN) +status_revision=0 \
		> $(ECO_RUNS)/drop_2.1.log 2>&1 || code=$$?; \
	echo $$code > $(ECO_RUNS)/drop_2.1.code
	code=0; $(ECO_SIM) $(ECO_NEW_RTL) $(ECO_BENCH) $(ECO_DROP_RUN) \
		> $(ECO_RUNS)/drop_2.1.1.log 2>&1 || code=$$?; \
	echo $$code > $(ECO_RUNS)/drop_2.1.1.code

	failed=""; \
	for release in 2.1 2.1.1; do \
		python3 eco/case_verdict.py $(ECO_RUNS)/drop_$$release.log --exit-code $$(cat $(ECO_RUNS)/drop_$$release.code) \
			--name "drop_window case, release $$release RTL" --expect fail \
			--require "^NOTE drop_window" --after "^NOTE drop_window" \
			--error "drop window: dropped_bursts" || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-drop-case: FAIL, not as expected on release$$failed"; exit 1; fi; \
	echo "eco-drop-case: open fault reproduced, the expected failure on releases 2.1 and 2.1.1"

# ------------------------------------------------------------------------------
# Snapshot modulation checks
# ------------------------------------------------------------------------------
# The bench with tb/snapshot_checks.sv bound into the copy's RTL. Every run
# must pass and check at least one status load.
ECO_SNAPSHOT_RUNS = workload core_reset ring_reset ring_config

.PHONY: eco-snapshot-check
eco-snapshot-check: eco-source
	mkdir -p $(ECO_RUNS)
	failed=""; \
	for run in $(ECO_SNAPSHOT_RUNS); do \
		code=0; $(ECO_SIM) $(ECO_NEW_RTL) $(ECO_BENCH) $(ECO_SOURCE)/tb/snapshot_checks.sv \
			+test=$$run +lanes=4 +period_ns=10.0 +snapshot_summary > $(ECO_RUNS)/snapshot_$$run.log 2>&1 || code=$$?; \
		python3 eco/case_verdict.py $(ECO_RUNS)/snapshot_$$run.log --exit-code $$code \
			--name "snapshot checks, $$run" --expect pass \
			--require "^SNAPSHOT CHECK [1-9][0-9]* status loads, 0 errors" || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-snapshot-check: FAIL in$$failed"; exit 1; fi; \
	echo "eco-snapshot-check: PASS"
