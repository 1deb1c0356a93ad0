# ==============================================================================
# eqcheck.mk
# Equivalence of the flow's last netlist with the RTL
# ==============================================================================
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.

EQ_TOP      ?= struvite_demod
EQ_NETLIST  ?= build/flow/results/sky130hd/struvite_demod/base/3_place.v
EQ_STAGES   ?= build/flow/synth/stages
EQ_WORK     ?= build/eqcheck
EQ_LIB      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
EQ_MACROS   ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
EQ_SCAN_OUT ?= scan_out
EQ_BUDGET_S ?= 3600
EQ_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eqcheck eqcheck-inputs

eqcheck: eqcheck-inputs
	cd $$(realpath $(EQ_WORK)) && eqcheck --config job.yaml

eqcheck-inputs: $(EQ_NETLIST) $(EQ_RTL)
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in

	# Reference from the RTL, SRAMs as boxes and scan outputs removed
	gatesyn ref --top $(EQ_TOP) --lib $(EQ_LIB) \
	  $(addprefix --blackbox ,$(EQ_MACROS)) \
	  --remove-port $(EQ_SCAN_OUT) \
	  --findings $(EQ_WORK)/in/findings.txt \
	  -o $(EQ_WORK)/in/ref.v $(EQ_RTL)

	# Netlist copy without scan outputs, and the synthesis stages as hints
	python3 tools/eqcheck_strip.py $(EQ_TOP) $(EQ_NETLIST) $(EQ_WORK)/in/net.v $(EQ_SCAN_OUT)
	cp -rL $(EQ_STAGES) $(EQ_WORK)/in/stages

	# Job file
	sed -e 's|@TOP@|$(EQ_TOP)|' -e 's|@LIB@|$(EQ_LIB)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  tools/eqcheck_job.yaml.in > $(EQ_WORK)/job.yaml
