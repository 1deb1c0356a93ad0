# ==============================================================================
# reset_check.mk
# Four-state reset simulation of the top level
# ==============================================================================
# Included by the top Makefile from the repository root.

POPPY               ?= poppy
RESET_CHECK_BUILD   ?= build/reset_check
RESET_CHECK_THREADS ?= 2
RESET_CHECK_KIT      = $(PDK_ROOT)/sky130A/libs.ref

# The RTL list of design.json, less the units not yet written, so that the
# check runs on the top as it stands
RESET_CHECK_RTL ?= $(wildcard $(shell python3 -c \
	"import json; print(' '.join(json.load(open('design.json'))['files']))"))

RESET_CHECK_MODELS = \
	$(RESET_CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(RESET_CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(RESET_CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(RESET_CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

RESET_CHECK_BENCH = tb/clock_gate_checks.sv tb/clock_gate_bind.sv tb/reset_x_check.sv

# Units that the top does not instantiate yet have their outputs held low
RESET_CHECK_DEFINES = \
	$(if $(shell grep -l u_pilot_estimator rtl/struvite_demod.sv),,-DFRONT_END_ABSENT) \
	$(if $(shell grep -l u_traceback rtl/struvite_demod.sv),,-DEQUALIZER_ABSENT)

.PHONY: reset-check
reset-check:
	@command -v $(POPPY) > /dev/null || { echo "reset-check: simulator $(POPPY) not found"; exit 1; }
	@test -n "$(RESET_CHECK_RTL)" || { echo "reset-check: no RTL files"; exit 1; }
	mkdir -p $(RESET_CHECK_BUILD)
	$(POPPY) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(RESET_CHECK_DEFINES) \
		--threads $(RESET_CHECK_THREADS) --build-threads $(RESET_CHECK_THREADS) \
		--top reset_x_check --seed 1 \
		$(RESET_CHECK_MODELS) $(RESET_CHECK_RTL) $(RESET_CHECK_BENCH) \
		> $(RESET_CHECK_BUILD)/sim.log 2>&1 \
		|| { grep -v -e Reading -e Writing $(RESET_CHECK_BUILD)/sim.log | tail -30; exit 1; }
	grep "^PASS reset_x_check" $(RESET_CHECK_BUILD)/sim.log \
		|| { tail -30 $(RESET_CHECK_BUILD)/sim.log; exit 1; }
