# ==============================================================================
# force_case.mk
# Forced gate pin in the four-state simulator
# ==============================================================================
# Included by the top Makefile from the repository root. poppy collapses the
# nets joined through module ports, so a force on the GATE pin of a gate cell
# also drives the enable net above it and the register's own load condition.
# Verilator keeps the force on the pin. The case must fail in poppy with the
# pin forced and pass in the three other runs; the target fails once poppy
# keeps the force on the pin.

FORCE_CASE_BUILD ?= build/force_case
FORCE_CASE_SOURCE = tests/cases/hand/force_port.sv

.PHONY: force-case
force-case:
	rm -rf $(FORCE_CASE_BUILD)
	mkdir -p $(FORCE_CASE_BUILD)
	failed=""; \
	for define in PIN INTERNAL; do \
		flag=$$([ $$define = INTERNAL ] && echo -DFORCE_INTERNAL || true); \
		poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --top force_port_tb $$flag \
			$(FORCE_CASE_SOURCE) > $(FORCE_CASE_BUILD)/poppy_$$define.log 2>&1 || true; \
		$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module force_port_tb $$flag \
			$(FORCE_CASE_SOURCE) -Mdir $(FORCE_CASE_BUILD)/obj_$$define -o force_port \
			> $(FORCE_CASE_BUILD)/verilator_build_$$define.log 2>&1 || failed="$$failed build-$$define"; \
		$(FORCE_CASE_BUILD)/obj_$$define/force_port > $(FORCE_CASE_BUILD)/verilator_$$define.log 2>&1 || true; \
		expected=$$([ $$define = PIN ] && echo FAIL || echo PASS); \
		grep -q "^FORCE CASE $$expected" $(FORCE_CASE_BUILD)/poppy_$$define.log \
			|| failed="$$failed four-state-$$define"; \
		grep -q "^FORCE CASE PASS" $(FORCE_CASE_BUILD)/verilator_$$define.log \
			|| failed="$$failed two-state-$$define"; \
		grep -h "^enable\|^FORCE CASE" $(FORCE_CASE_BUILD)/poppy_$$define.log | sed "s/^/four-state $$define: /"; \
		grep -h "^enable\|^FORCE CASE" $(FORCE_CASE_BUILD)/verilator_$$define.log | sed "s/^/two-state $$define: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "force-case: FAIL, not as expected in$$failed"; exit 1; fi; \
	echo "force-case: PASS, the four-state run carries the forced pin into the enable, the two-state run and the internal force do not"
