# ==============================================================================
# clock_stop.mk
# Clock-stop simulation in Verilator and Poppy
# ==============================================================================
# Included by the top Makefile from the repository root.

CLOCK_STOP_MK := $(lastword $(MAKEFILE_LIST))

export PDK_ROOT ?= /opt/pdk

CLOCK_STOP_BUILD   ?= build/clockstop
CLOCK_STOP_THREADS ?= 2
CLOCK_STOP_SEED    ?= 1
CLOCK_STOP_PERIOD  ?= 10.0
CLOCK_STOP_LIST    ?= tb/clock_stop_tb.f
CLOCK_STOP_POPPY   ?= poppy

# Both simulators must run; a missing one fails the target. An ERROR line in
# Poppy's log fails it too, even where Poppy exits 0 (--error-exit 0).
# Each log must report the period asked for, so that a bench or simulator
# dropping +period_ns cannot pass at its default.
clock_stop_period_arg = +period_ns=$(CLOCK_STOP_PERIOD)
clock_stop_period_check = awk -v want=$(CLOCK_STOP_PERIOD) \
	'/^NOTE core_clk period / { found = 1; ran = $$4 } \
	END { if (!found || ran + 0 != want + 0) { \
		print "clock-stop: $(1) " (found ? "ran at " ran " ns" : "states no core_clk period") ", asked for " want " ns"; exit 1 } }' $(1)

.PHONY: clock-stop clock-stop-verilator clock-stop-poppy
clock-stop: clock-stop-verilator clock-stop-poppy

clock-stop-verilator:
	rm -rf $(CLOCK_STOP_BUILD)/verilator
	mkdir -p $(CLOCK_STOP_BUILD)/verilator
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(CLOCK_STOP_THREADS) \
		-Mdir $(CLOCK_STOP_BUILD)/verilator -o clock_stop_tb --top-module clock_stop_tb \
		-f $(CLOCK_STOP_LIST) > $(CLOCK_STOP_BUILD)/verilator/build.log 2>&1 \
		|| { tail -40 $(CLOCK_STOP_BUILD)/verilator/build.log; exit 1; }
	$(CLOCK_STOP_BUILD)/verilator/clock_stop_tb +verilator+quiet +verilator+seed+$(CLOCK_STOP_SEED) +verilator+error+limit+100 \
		$(clock_stop_period_arg) $(CLOCK_STOP_ARGS) > $(CLOCK_STOP_BUILD)/verilator/run.log 2>&1 \
		|| { grep -e FIGURE -e ERROR -e FAIL -e NOTE $(CLOCK_STOP_BUILD)/verilator/run.log | tail -40; exit 1; }
	grep -e FIGURE -e NOTE -e "^PASS" $(CLOCK_STOP_BUILD)/verilator/run.log
	grep -q "^PASS clock_stop_tb" $(CLOCK_STOP_BUILD)/verilator/run.log
	$(call clock_stop_period_check,$(CLOCK_STOP_BUILD)/verilator/run.log)

clock-stop-poppy:
	mkdir -p $(CLOCK_STOP_BUILD)/poppy
	$(CLOCK_STOP_POPPY) sim --threads $(CLOCK_STOP_THREADS) --build-threads $(CLOCK_STOP_THREADS) \
		--top clock_stop_tb --seed $(CLOCK_STOP_SEED) -f $(CLOCK_STOP_LIST) $(clock_stop_period_arg) $(CLOCK_STOP_ARGS) \
		> $(CLOCK_STOP_BUILD)/poppy/sim.log 2>&1 \
		|| { grep -e FIGURE -e ERROR -e FAIL -e NOTE -e rror $(CLOCK_STOP_BUILD)/poppy/sim.log | tail -40; exit 1; }
	! grep -m 10 -A 1 "^ERROR" $(CLOCK_STOP_BUILD)/poppy/sim.log
	grep -e FIGURE -e NOTE -e "^PASS" $(CLOCK_STOP_BUILD)/poppy/sim.log
	grep -q "^PASS clock_stop_tb" $(CLOCK_STOP_BUILD)/poppy/sim.log
	$(call clock_stop_period_check,$(CLOCK_STOP_BUILD)/poppy/sim.log)

# ------------------------------------------------------------------------------
# Bad inputs that must fail
# ------------------------------------------------------------------------------
# A scratch copy of clock_control with its gate enable stuck high must fail
# the idle-edge count, a corrupted expected word must fail the compare, and a
# scratch copy of the bench that never reads +period_ns must fail the period
# check when 10.0 ns is asked for.
CLOCK_STOP_SELF = $(CLOCK_STOP_BUILD)/selftest

.PHONY: clock-stop-selftest
clock-stop-selftest:
	rm -rf $(CLOCK_STOP_SELF)
	mkdir -p $(CLOCK_STOP_SELF)/rtl $(CLOCK_STOP_SELF)/cases
	sed 's/gate_enable <= busy | .*;/gate_enable <= 1'"'"'b1;/' \
		rtl/clock_control.sv > $(CLOCK_STOP_SELF)/rtl/clock_control.sv
	! cmp -s rtl/clock_control.sv $(CLOCK_STOP_SELF)/rtl/clock_control.sv
	sed 's#^rtl/clock_control.sv#$(CLOCK_STOP_SELF)/rtl/clock_control.sv#' $(CLOCK_STOP_LIST) \
		> $(CLOCK_STOP_SELF)/stuck_gate.f
	cp tests/cases/qpsk.* $(CLOCK_STOP_SELF)/cases/
	python3 -c "import sys; p = sys.argv[1]; w = open(p).read().split(); \
		w[40] = format(int(w[40], 16) ^ 1, '09x'); open(p, 'w').write('\n'.join(w) + '\n')" \
		$(CLOCK_STOP_SELF)/cases/qpsk.dsp.hex
	! cmp -s tests/cases/qpsk.dsp.hex $(CLOCK_STOP_SELF)/cases/qpsk.dsp.hex
	! $(MAKE) --no-print-directory -f $(CLOCK_STOP_MK) clock-stop-verilator CLOCK_STOP_BUILD=$(CLOCK_STOP_SELF)/stuck_gate \
		CLOCK_STOP_LIST=$(CLOCK_STOP_SELF)/stuck_gate.f > $(CLOCK_STOP_SELF)/stuck_gate.log 2>&1
	grep -m 3 "idle gap .* gated core edges" $(CLOCK_STOP_SELF)/stuck_gate/verilator/run.log
	! $(MAKE) --no-print-directory -f $(CLOCK_STOP_MK) clock-stop-verilator CLOCK_STOP_BUILD=$(CLOCK_STOP_SELF)/bad_word \
		CLOCK_STOP_ARGS=+cases=$(CLOCK_STOP_SELF)/cases > $(CLOCK_STOP_SELF)/bad_word.log 2>&1
	grep -m 3 "word .*: got" $(CLOCK_STOP_SELF)/bad_word/verilator/run.log
	sed '/period_ns=%f/d' tb/clock_stop_tb.sv > $(CLOCK_STOP_SELF)/clock_stop_tb.sv
	! cmp -s tb/clock_stop_tb.sv $(CLOCK_STOP_SELF)/clock_stop_tb.sv
	sed 's#^tb/clock_stop_tb.sv#$(CLOCK_STOP_SELF)/clock_stop_tb.sv#' $(CLOCK_STOP_LIST) \
		> $(CLOCK_STOP_SELF)/no_period.f
	! cmp -s $(CLOCK_STOP_LIST) $(CLOCK_STOP_SELF)/no_period.f
	! $(MAKE) --no-print-directory -f $(CLOCK_STOP_MK) clock-stop-verilator CLOCK_STOP_BUILD=$(CLOCK_STOP_SELF)/no_period \
		CLOCK_STOP_LIST=$(CLOCK_STOP_SELF)/no_period.f CLOCK_STOP_PERIOD=10.0 > $(CLOCK_STOP_SELF)/no_period.log 2>&1
	grep -m 1 "ran at 12.000 ns, asked for 10.0 ns" $(CLOCK_STOP_SELF)/no_period.log
	@echo "clock-stop-selftest: all three bad inputs failed as expected"
