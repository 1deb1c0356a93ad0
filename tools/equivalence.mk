# ==============================================================================
# equivalence.mk
# Equivalence of a netlist with the RTL
# ==============================================================================
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder of EQ_WORK with its inputs in in/.
# Only its exit code 0 is a pass: 2 (no answer) can hide a real fault.

EQ_TOP      ?= struvite_demod
EQ_WORK     ?= build/eqcheck
EQ_FLOW     ?= $(if $(RESULTS),$(RESULTS),build/flow/results/sky130hd/$(EQ_TOP)/base)
EQ_DB       ?= $(EQ_FLOW)/3_place.odb
EQ_NETLIST  ?= $(EQ_WORK)/placed/$(EQ_TOP).v
EQ_STAGES   ?= $(if $(SYNTH_DIR),$(SYNTH_DIR),build/flow/synth)/stages
EQ_LANES    ?= $(if $(LANES),$(LANES),4)
EQ_SCAN_OUT ?= scan_out
EQ_BUDGET_S ?= 3600
EQ_THREADS  ?= 2

EQ_KIT        = $(PDK_ROOT)/sky130A/libs.ref
EQ_LIB       ?= $(EQ_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
EQ_MACROS    ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
EQ_MACRO_LIB  = $(foreach m,$(EQ_MACROS),$(EQ_KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)

# Sources from design.json, or one a line from EQ_RTL_LIST
EQ_RTL_LIST ?=
EQ_RTL      ?= $(if $(EQ_RTL_LIST),$(shell grep -v '^\#' $(EQ_RTL_LIST)),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

EQ_IN       = $(EQ_WORK)/in
EQ_IN_LIBS  = $(addprefix in/,$(notdir $(EQ_LIB) $(EQ_MACRO_LIB)))

.PHONY: equivalence eqcheck-inputs

# Placed netlist, written from the layout database
$(EQ_WORK)/placed/$(EQ_TOP).v: $(EQ_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/write_netlist.tcl
	laypnr -exit -no_init $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/write_netlist.log; exit 1; }

equivalence: eqcheck-inputs
	cd "$$(realpath $(EQ_WORK))" && eqcheck --config job.yaml

# The SRAMs are library cells without a function, kept in the reference as
# in the netlist and compared at their pins. An x or undriven net in the
# reference needs golden_x dont_care, which the verdict then names.
eqcheck-inputs: $(EQ_NETLIST) $(EQ_RTL) tools/eqcheck_job.yaml.in tools/eqcheck_strip.py
	@test -n "$(EQ_RTL)" || { echo "eqcheck: no RTL sources"; exit 1; }
	@test -d "$(EQ_STAGES)" || { echo "eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	rm -rf $(EQ_IN) $(EQ_WORK)/job.yaml $(EQ_WORK)/report.json $(EQ_WORK)/eqcheck.log
	mkdir -p $(EQ_IN)
	cp $(EQ_LIB) $(EQ_MACRO_LIB) $(EQ_IN)/
	cp -rL $(EQ_STAGES) $(EQ_IN)/stages

	gatesyn ref --top $(EQ_TOP) -G LANES=$(EQ_LANES) \
	  $(addprefix --lib ,$(EQ_LIB) $(EQ_MACRO_LIB)) --all-boxes \
	  $(addprefix --remove-port ,$(EQ_SCAN_OUT)) --threads $(EQ_THREADS) \
	  --findings $(EQ_IN)/findings.txt -o $(EQ_IN)/ref.v $(EQ_RTL)
	python3 tools/eqcheck_strip.py $(EQ_TOP) $(EQ_NETLIST) $(EQ_IN)/net.v $(EQ_SCAN_OUT)

	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_IN)/findings.txt && echo dont_care || echo free); \
	libs=$$(printf "'%s', " $(EQ_IN_LIBS)); \
	echo "eqcheck: golden_x $$golden_x"; \
	sed -e 's|@TOP@|$(EQ_TOP)|' -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  tools/eqcheck_job.yaml.in > $(EQ_WORK)/job.yaml
