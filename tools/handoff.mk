# ==============================================================================
# handoff.mk
# Hand-off views and Liberty read-back of the routed block
# ==============================================================================
# Included by the top Makefile after tools/flow.mk and tools/clock_stop.mk.

# The views come from the signed-off database as it is. The database files
# are no prerequisites, so that a changed script never rebuilds the layout
# behind a release.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_THREADS ?= 2
SIGNOFF_RUN     ?= build/signoff/full
RUN_NAME        ?= $(FLOW_NAME)
RELEASE         ?= 2.2
# The base release's routed DEF, for a metal-only change: the hand-off then
# lists the masks that change.
HANDOFF_BASE_DEF ?=

HANDOFF_ROUTER  = $(PLACE_ROUTE) -threads $(HANDOFF_THREADS) -exit -no_init
CELL_LIBS       = $(KIT)/sky130_fd_sc_hd/lib
RC_RULES        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SPARE_LIST_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(MACRO_VIEWS))

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95

CORNER_LIBS_ss_100C_1v60 = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %C.lib,$(MACRO_VIEWS))
CORNER_LIBS_ff_n40C_1v95 = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %_fast.lib,$(MACRO_VIEWS))

# The platform has one nominal rules file, so the kit's rules of each corner
# are used.
EXTRACTION_RULES = ss_100C_1v60 $(RC_RULES).max.calibre \
	ff_n40C_1v95 $(RC_RULES).min.calibre \
	tt_025C_1v80 $(RC_RULES).nom.calibre

# Port timing of one mode at one corner, with the committed constraints and
# with their flat form, which must give the same slacks.
# $(1) corner, $(2) mode
define handoff_port_timing
CORNER_LIBS="$(CORNER_LIBS_$(1))" ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
	SPEF_FILE=$(HANDOFF)/spef/$(DESIGN_NAME)_$(1).spef SDC_FILE=constraints/$(2).sdc \
	REFERENCE_OUT=$(HANDOFF_WORK)/$(2)_$(1).references.tsv SLACKS_OUT=$(HANDOFF_WORK)/$(2)_$(1).slacks.tsv \
	$(HANDOFF_ROUTER) flow/port_timing.tcl > $(HANDOFF_WORK)/$(2)_$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(2)_$(1).log; exit 1; }
python3 flow/handoff_sdc.py write --sdc constraints/$(2).sdc --mode $(2) --corner $(1) \
	--references $(HANDOFF_WORK)/$(2)_$(1).references.tsv --form flat \
	$(if $(filter func,$(2)),--form boundary) --out $(HANDOFF)/sdc
CORNER_LIBS="$(CORNER_LIBS_$(1))" ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
	SPEF_FILE=$(HANDOFF)/spef/$(DESIGN_NAME)_$(1).spef SDC_FILE=$(HANDOFF)/sdc/$(DESIGN_NAME)_$(2)_flat_$(1).sdc \
	SLACKS_OUT=$(HANDOFF_WORK)/$(2)_flat_$(1).slacks.tsv \
	$(HANDOFF_ROUTER) flow/port_timing.tcl > $(HANDOFF_WORK)/$(2)_flat_$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(2)_flat_$(1).log; exit 1; }
python3 flow/handoff_sdc.py same $(HANDOFF_WORK)/$(2)_$(1).slacks.tsv $(HANDOFF_WORK)/$(2)_flat_$(1).slacks.tsv

endef

# The timing model of one corner, in a session with that corner alone.
# write_timing_model counts the clock pin's driving cell into every arc, so
# the model is written from constraints without set_driving_cell.
# $(1) corner
define handoff_model
CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
	SPEF_FILE=$(HANDOFF)/spef/$(DESIGN_NAME)_$(1).spef SDC_FILE=$(HANDOFF_WORK)/model.sdc \
	LIB_OUT=$(HANDOFF)/lib/$(DESIGN_NAME)_$(1).lib \
	$(HANDOFF_ROUTER) flow/timing_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
python3 flow/handoff_manifest.py notes --lib $(HANDOFF)/lib/$(DESIGN_NAME)_$(1).lib --corner $(1) \
	--slacks $(HANDOFF_WORK)/func_$(1).slacks.tsv

endef

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
HANDOFF_INPUTS = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds \
	$(SIGNOFF_RUN)/report.json $(CLOCK_STOP_BUILD)/verilator/run.log $(CLOCK_STOP_BUILD)/poppy/sim.log

.PHONY: handoff
handoff: $(MACRO_VIEWS)
	@for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	python3 flow/handoff_manifest.py signed-off --report $(SIGNOFF_RUN)/report.json \
		--def $(HANDOFF_RESULTS)/6_final.def --gds $(HANDOFF_RESULTS)/6_final.gds
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/lib \
		$(HANDOFF)/sdc $(HANDOFF)/doc $(HANDOFF_WORK)
	python3 flow/spare_list.py --def $(HANDOFF_RESULTS)/6_final.def $(addprefix --lef ,$(SPARE_LIST_LEFS)) \
		--out $(HANDOFF)/doc/$(DESIGN_NAME)_spares.csv
	$(if $(HANDOFF_BASE_DEF),python3 flow/mask_changes.py --before $(HANDOFF_BASE_DEF) \
		--after $(HANDOFF_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
		--frozen met5 via4 > $(HANDOFF)/doc/$(DESIGN_NAME)_masks.txt \
		|| { cat $(HANDOFF)/doc/$(DESIGN_NAME)_masks.txt; exit 1; })

	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/gds/$(DESIGN_NAME).gds
	NETLIST_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
		LEF_OUT=$(HANDOFF)/lef/$(DESIGN_NAME).lef NETLIST_OUT=$(HANDOFF)/netlist/$(DESIGN_NAME).v \
		POWER_NETLIST_OUT=$(HANDOFF)/netlist/$(DESIGN_NAME)_power.v \
		EXTRACTION_RULES="$(EXTRACTION_RULES)" SPEF_DIR=$(HANDOFF)/spef \
		$(HANDOFF_ROUTER) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	python3 flow/abstract_met5.py --lef $(HANDOFF)/lef/$(DESIGN_NAME).lef \
		--tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
	python3 flow/check_abstract.py --lef $(HANDOFF)/lef/$(DESIGN_NAME).lef \
		--gds $(HANDOFF)/gds/$(DESIGN_NAME).gds --pins doc/pin_order.rst
	python3 flow/abstract_compare.py check --lef $(HANDOFF)/lef/$(DESIGN_NAME).lef \
		--reference $(ABSTRACT_REFERENCE)

	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/sdc/
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(call handoff_port_timing,$(corner),$(mode))))
	grep -v set_driving_cell constraints/func.sdc > $(HANDOFF_WORK)/model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner)))

	cp doc/pin_order.rst $(HANDOFF)/doc/
	cp runs/c1.rst $(HANDOFF)/doc/
	python3 flow/handoff_manifest.py clock-stop --out $(HANDOFF)/doc/clock_stop.txt \
		$(CLOCK_STOP_BUILD)/verilator/run.log $(CLOCK_STOP_BUILD)/poppy/sim.log
	python3 flow/handoff_manifest.py manifest --folder $(HANDOFF) --run $(RUN_NAME) \
		--release $(RELEASE) --signoff $(SIGNOFF_RUN)
	cat $(HANDOFF)/MANIFEST.rst
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trial-join

# ------------------------------------------------------------------------------
# Trial join of a chip grid
# ------------------------------------------------------------------------------
# The chip integrator's view: the abstract and the slow model in a small chip,
# whose met5 grid must join every strap of both rails at both block edges.
# TRIAL_JOIN_LEF may name another abstract, such as an earlier release's.
TRIAL_JOIN     ?= $(BUILD)/trial_join
TRIAL_JOIN_LEF ?= $(HANDOFF)/lef/$(DESIGN_NAME).lef
TRIAL_JOIN_LIB ?= $(HANDOFF)/lib/$(DESIGN_NAME)_ss_100C_1v60.lib

.PHONY: trial-join
trial-join:
	rm -rf $(TRIAL_JOIN)
	mkdir -p $(TRIAL_JOIN)
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef ABSTRACT_LEF=$(TRIAL_JOIN_LEF) \
		BLOCK_LIB=$(TRIAL_JOIN_LIB) WORK_DIR=$(TRIAL_JOIN) REPORT_FILE=$(TRIAL_JOIN)/report.txt \
		$(PLACE_ROUTE) -threads 4 -exit -no_init flow/trial_join.tcl > $(TRIAL_JOIN)/run.log 2>&1 \
		|| { cat $(TRIAL_JOIN)/report.txt; exit 1; }
	cat $(TRIAL_JOIN)/report.txt

# ------------------------------------------------------------------------------
# Liberty read-back
# ------------------------------------------------------------------------------
# Each corner's model in a wrapper, against the boundary form of the
# functional constraints at that corner, compared with the routed block and
# with sign-off port by port. Each corner runs in a session of its own.
LIBERTY_CHECK         ?= $(BUILD)/liberty_check
LIBERTY_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

.PHONY: liberty-check liberty-check-corner
liberty-check:
	for corner in $(LIBERTY_CHECK_CORNERS); do \
		$(MAKE) --no-print-directory liberty-check-corner LIBERTY_CHECK_CORNER=$$corner || exit 1; \
	done
	@echo "liberty-check: models of $(LIBERTY_CHECK_CORNERS) read back"

LIBERTY_CHECK_DIR    = $(LIBERTY_CHECK)/$(LIBERTY_CHECK_CORNER)
LIBERTY_CHECK_MODEL  = $(HANDOFF)/lib/$(DESIGN_NAME)_$(LIBERTY_CHECK_CORNER).lib
LIBERTY_CHECK_SDC    = $(HANDOFF)/sdc/$(DESIGN_NAME)_func_boundary_$(LIBERTY_CHECK_CORNER).sdc
LIBERTY_CHECK_INPUTS = $(LIBERTY_CHECK_MODEL) $(LIBERTY_CHECK_SDC) $(HANDOFF)/netlist/$(DESIGN_NAME).v \
	$(HANDOFF_WORK)/func_$(LIBERTY_CHECK_CORNER).slacks.tsv \
	$(SIGNOFF_RUN)/timing/func/$(LIBERTY_CHECK_CORNER)/sta.tsv

liberty-check-corner:
	@test -n "$(LIBERTY_CHECK_CORNER)" || { echo "liberty-check: no corner given"; exit 1; }
	@for file in $(LIBERTY_CHECK_INPUTS); do \
		test -f $$file || { echo "liberty-check: $$file is missing (make handoff first)"; exit 1; }; \
	done
	rm -rf $(LIBERTY_CHECK_DIR)
	mkdir -p $(LIBERTY_CHECK_DIR)
	python3 flow/liberty_check.py wrapper --netlist $(HANDOFF)/netlist/$(DESIGN_NAME).v \
		--out $(LIBERTY_CHECK_DIR)/wrapper.v
	CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(LIBERTY_CHECK_CORNER).lib MODEL_LIB=$(LIBERTY_CHECK_MODEL) \
		WRAPPER=$(LIBERTY_CHECK_DIR)/wrapper.v SDC_FILE=$(LIBERTY_CHECK_SDC) \
		SLACKS_OUT=$(LIBERTY_CHECK_DIR)/model.slacks.tsv \
		$(HANDOFF_ROUTER) flow/liberty_check.tcl > $(LIBERTY_CHECK_DIR)/read_back.log 2>&1 \
		|| { tail -20 $(LIBERTY_CHECK_DIR)/read_back.log; exit 1; }
	python3 flow/liberty_check.py compare --model $(LIBERTY_CHECK_MODEL) \
		--model-slacks $(LIBERTY_CHECK_DIR)/model.slacks.tsv \
		--flat-slacks $(HANDOFF_WORK)/func_$(LIBERTY_CHECK_CORNER).slacks.tsv \
		--signoff $(SIGNOFF_RUN)/timing/func/$(LIBERTY_CHECK_CORNER)/sta.tsv \
		--sdc constraints/func.sdc --table $(LIBERTY_CHECK_DIR)/table.rst

# ------------------------------------------------------------------------------
# Bad inputs that must fail
# ------------------------------------------------------------------------------
# An abstract with one pin moved, two pins swapped and met4 partly blocked, one
# whose met5 obstruction covers the supply pins, a flat form with one budget changed, and a model whose output dsp_valid has
# a combinational arc in place of its clock-to-output arcs must each fail.
HANDOFF_SELF = $(BUILD)/handoff_selftest

.PHONY: handoff-selftest
handoff-selftest:
	rm -rf $(HANDOFF_SELF)
	mkdir -p $(HANDOFF_SELF)
	sed -e '/^  PIN core_clk/,/^  END core_clk/s/RECT  1354.4 1702.23 1354.54 /RECT  1354.68 1702.23 1354.82 /' \
		-e 's/^\(  [A-Z]* \)rx_data\[0\]/\1swap_pin/; s/^\(  [A-Z]* \)rx_data\[1\]/\1rx_data[0]/' \
		-e 's/^\(  [A-Z]* \)swap_pin/\1rx_data[1]/' \
		-e '/^    LAYER met4 ;/{n;s/RECT  0 0 [0-9.]* /RECT  0 0 1000 /}' \
		$(HANDOFF)/lef/$(DESIGN_NAME).lef > $(HANDOFF_SELF)/altered.lef
	! cmp -s $(HANDOFF)/lef/$(DESIGN_NAME).lef $(HANDOFF_SELF)/altered.lef
	! python3 flow/check_abstract.py --lef $(HANDOFF_SELF)/altered.lef \
		--gds $(HANDOFF)/gds/$(DESIGN_NAME).gds --pins doc/pin_order.rst > $(HANDOFF_SELF)/abstract.log
	grep FAIL $(HANDOFF_SELF)/abstract.log

	sed '/^    LAYER met5 ;/{n;s/RECT  0 0 \([0-9.]*\) [0-9.]* ;/RECT  0 0 \1 1702.72 ;/}' \
		$(HANDOFF)/lef/$(DESIGN_NAME).lef > $(HANDOFF_SELF)/covered.lef
	! cmp -s $(HANDOFF)/lef/$(DESIGN_NAME).lef $(HANDOFF_SELF)/covered.lef
	! python3 flow/check_abstract.py --lef $(HANDOFF_SELF)/covered.lef \
		--gds $(HANDOFF)/gds/$(DESIGN_NAME).gds --pins doc/pin_order.rst > $(HANDOFF_SELF)/covered.log
	grep "FAIL  supply pins clear" $(HANDOFF_SELF)/covered.log

	sed 's/-max 45.0 \$$rx_inputs/-max 44.0 $$rx_inputs/' \
		$(HANDOFF)/sdc/$(DESIGN_NAME)_func_flat_ss_100C_1v60.sdc > $(HANDOFF_SELF)/flat.sdc
	! cmp -s $(HANDOFF)/sdc/$(DESIGN_NAME)_func_flat_ss_100C_1v60.sdc $(HANDOFF_SELF)/flat.sdc
	CORNER_LIBS="$(CORNER_LIBS_ss_100C_1v60)" ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
		SPEF_FILE=$(HANDOFF)/spef/$(DESIGN_NAME)_ss_100C_1v60.spef SDC_FILE=$(HANDOFF_SELF)/flat.sdc \
		SLACKS_OUT=$(HANDOFF_SELF)/flat.slacks.tsv \
		$(HANDOFF_ROUTER) flow/port_timing.tcl > $(HANDOFF_SELF)/flat.log 2>&1
	! python3 flow/handoff_sdc.py same $(HANDOFF_WORK)/func_ss_100C_1v60.slacks.tsv \
		$(HANDOFF_SELF)/flat.slacks.tsv > $(HANDOFF_SELF)/same.log
	grep -m 3 FAIL $(HANDOFF_SELF)/same.log

	for corner in $(HANDOFF_CORNERS); do \
		model=$(HANDOFF)/lib/$(DESIGN_NAME)_$$corner.lib; \
		sed '/pin("dsp_valid")/,/pin("/s/timing_type : rising_edge/timing_type : combinational/' \
			$$model > $(HANDOFF_SELF)/model_$$corner.lib; \
		! cmp -s $$model $(HANDOFF_SELF)/model_$$corner.lib || exit 1; \
		! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) liberty-check-corner \
			LIBERTY_CHECK_CORNER=$$corner LIBERTY_CHECK=$(HANDOFF_SELF)/liberty_check \
			LIBERTY_CHECK_MODEL=$(HANDOFF_SELF)/model_$$corner.lib \
			> $(HANDOFF_SELF)/liberty_check_$$corner.log 2>&1 || exit 1; \
		grep FAIL $(HANDOFF_SELF)/liberty_check_$$corner.log || exit 1; \
	done
	@echo "handoff-selftest: the altered abstract, flat form and model failed as expected"

# ------------------------------------------------------------------------------
# Spare list on broken copies of the DEF
# ------------------------------------------------------------------------------
# The DEF must hold spare cells and give a list. In the first cluster of that
# list, one copy moves input A of nand_0 onto the spare flop's clock net and
# another drops the xor cell. Each copy must fail with its own fault.
#
# A third copy puts a spare flop and its mux to use as a metal-only change
# would (flow/spare_case.py), and the list must accept it and mark exactly
# those two cells of the cluster used, with their nets. A fourth copy then moves input A of
# that cluster's inv_0 onto the flop's output net and leaves its own output
# open, which must fail as a loose input of an unused cell.
SPARE_LIST_DEF    ?= $(HANDOFF_RESULTS)/6_final.def
SPARE_LIST_SELF   ?= $(BUILD)/spare_list_selftest
SPARE_LIST_SCRIPT ?= flow/spare_list.py

spare_moved_fault   = spare_c$${cluster}_nand_0 pin A is on net .*, not spare_c$${cluster}_lo$$
spare_removed_fault = cluster $${cluster} has no xor \(spare_c$${cluster}_xor\)
spare_half_fault    = $${prefix}inv_0 pin A is on net $${flop}_q, not $${prefix}lo$$
spare_far_fault     = $${far} lies [0-9.]+ um from the nearest spare flop, over the 250 um reach$$

spare_list_first = cluster=$$(awk -F, 'NR == 4 { print $$1 }' $(SPARE_LIST_SELF)/spares.csv); \
	test -n "$$cluster" || { echo "FAIL spare-list-selftest: no cluster in $(SPARE_LIST_SELF)/spares.csv"; exit 1; }

spare_list_check = ! cmp -s $(SPARE_LIST_DEF) $(SPARE_LIST_SELF)/$(1).def \
	|| { echo "FAIL spare-list-selftest: the $(1) copy equals $(SPARE_LIST_DEF)"; exit 1; }; \
	python3 $(SPARE_LIST_SCRIPT) --def $(SPARE_LIST_SELF)/$(1).def $(addprefix --lef ,$(SPARE_LIST_LEFS)) \
		--out $(SPARE_LIST_SELF)/$(1).csv > $(SPARE_LIST_SELF)/$(1).log \
	&& { echo "FAIL spare-list-selftest: the $(1) case passed the spare list"; exit 1; }; \
	grep -m 1 -E "^fault  $(2)" $(SPARE_LIST_SELF)/$(1).log \
	|| { echo "FAIL spare-list-selftest: the $(1) case failed on another fault"; \
	     grep -m 3 '^fault' $(SPARE_LIST_SELF)/$(1).log; exit 1; }

.PHONY: spare-list-selftest
spare-list-selftest: $(MACRO_VIEWS)
	@test -f $(SPARE_LIST_DEF) || { echo "spare-list-selftest: $(SPARE_LIST_DEF) is missing"; exit 1; }
	rm -rf $(SPARE_LIST_SELF)
	mkdir -p $(SPARE_LIST_SELF)
	python3 $(SPARE_LIST_SCRIPT) --def $(SPARE_LIST_DEF) $(addprefix --lef ,$(SPARE_LIST_LEFS)) \
		--out $(SPARE_LIST_SELF)/spares.csv
	$(spare_list_first); \
	sed -e "s/ ( spare_c$${cluster}_nand_0 A )//" \
		-e "s/( spare_c$${cluster}_flop CLK )/& ( spare_c$${cluster}_nand_0 A )/" \
		$(SPARE_LIST_DEF) > $(SPARE_LIST_SELF)/moved.def; \
	$(call spare_list_check,moved,$(spare_moved_fault))
	$(spare_list_first); \
	awk -v cell="spare_c$${cluster}_xor" '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 - 1 " ;"; next } \
		$$1 == "-" && $$2 == cell { next } { gsub(" \\( " cell " [A-Z0-9_]+ \\)", "") } 1' \
		$(SPARE_LIST_DEF) > $(SPARE_LIST_SELF)/removed.def; \
	$(call spare_list_check,removed,$(spare_removed_fault))
	flop=$$(python3 flow/spare_case.py --def $(SPARE_LIST_DEF) $(addprefix --lef ,$(SPARE_LIST_LEFS)) \
		--out $(SPARE_LIST_SELF)/used.def --stitch) || exit 1; \
	prefix=$${flop%flop}; \
	python3 $(SPARE_LIST_SCRIPT) --def $(SPARE_LIST_SELF)/used.def $(addprefix --lef ,$(SPARE_LIST_LEFS)) \
		--out $(SPARE_LIST_SELF)/used.csv > $(SPARE_LIST_SELF)/used.log \
	|| { echo "FAIL spare-list-selftest: the used case failed the spare list"; \
	     grep -m 3 '^fault' $(SPARE_LIST_SELF)/used.log; exit 1; }; \
	used=$$(awk -F, -v prefix=$$prefix 'index($$2, prefix) == 1 && $$8 == "used" && $$12 != "" { print $$2 }' \
		$(SPARE_LIST_SELF)/used.csv | sort | xargs); \
	test "$$used" = "$${prefix}flop $${prefix}mux" \
	|| { echo "FAIL spare-list-selftest: the used case marks '$$used' used, not $${prefix}flop and $${prefix}mux"; \
	     exit 1; }; \
	grep -E "^[0-9]+,$${prefix}(flop|mux)," $(SPARE_LIST_SELF)/used.csv; \
	sed -e "s/ ( $${prefix}inv_0 A )//" -e "s/^\( *- $${flop}_q .*\) + USE SIGNAL/\1 ( $${prefix}inv_0 A ) + USE SIGNAL/" \
		$(SPARE_LIST_SELF)/used.def > $(SPARE_LIST_SELF)/half.def; \
	$(call spare_list_check,half,$(spare_half_fault))
	far=$$(awk '$$1 == "-" && $$2 ~ /^_[0-9]+_$$/ { print $$2; exit }' $(SPARE_LIST_DEF)); \
	test -n "$$far" || { echo "FAIL spare-list-selftest: no synthesis cell in $(SPARE_LIST_DEF)"; exit 1; }; \
	sed -E "/^ *- $$far /s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( 0 1690000 )/" \
		$(SPARE_LIST_DEF) > $(SPARE_LIST_SELF)/far.def; \
	$(call spare_list_check,far,$(spare_far_fault))
	@echo "PASS spare-list-selftest: the moved input, the removed cell, the loose input of an unused cell" \
		"and a logic cell out of reach failed the spare list, and the used flop and mux were accepted and marked"

# ------------------------------------------------------------------------------
# Abstract against release 1.0.1
# ------------------------------------------------------------------------------
# A later release must drop in where release 1.0.1 sits: same outline, pins
# and met5 straps. The LEF is no prerequisite, so that the check never starts
# a layout run.
ABSTRACT_LEF       ?= $(HANDOFF)/lef/$(DESIGN_NAME).lef
ABSTRACT_REFERENCE ?= flow/abstract_release_1.0.1.txt
ABSTRACT_SELF      ?= $(BUILD)/abstract_compare_selftest

.PHONY: abstract-compare abstract-compare-selftest
abstract-compare:
	@test -f $(ABSTRACT_LEF) || { echo "abstract-compare: $(ABSTRACT_LEF) is missing (make handoff first)"; exit 1; }
	python3 flow/abstract_compare.py check --lef $(ABSTRACT_LEF) --reference $(ABSTRACT_REFERENCE)

# The abstract must pass against a summary of itself, so that the altered
# copies fail for their one change alone and not for a real difference from
# release 1.0.1. Each copy must also fail against the release reference.
abstract-compare-selftest:
	@test -f $(ABSTRACT_LEF) || { echo "abstract-compare-selftest: $(ABSTRACT_LEF) is missing (make handoff first)"; exit 1; }
	rm -rf $(ABSTRACT_SELF)
	mkdir -p $(ABSTRACT_SELF)
	python3 flow/abstract_compare.py write --lef $(ABSTRACT_LEF) --out $(ABSTRACT_SELF)/own.txt \
		--run $(RUN_NAME) --commit $$(git rev-parse --short HEAD 2>/dev/null || echo none) --release self-test
	python3 flow/abstract_compare.py check --lef $(ABSTRACT_LEF) --reference $(ABSTRACT_SELF)/own.txt \
		> $(ABSTRACT_SELF)/own.log || { cat $(ABSTRACT_SELF)/own.log; exit 1; }
	for case in move short rename; do \
		python3 flow/abstract_compare.py alter --case $$case --lef $(ABSTRACT_LEF) \
			--out $(ABSTRACT_SELF)/$$case.lef || exit 1; \
		! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_SELF)/$$case.lef || exit 1; \
		for reference in $(ABSTRACT_REFERENCE) $(ABSTRACT_SELF)/own.txt; do \
			! python3 flow/abstract_compare.py check --lef $(ABSTRACT_SELF)/$$case.lef \
				--reference $$reference > $(ABSTRACT_SELF)/$$case.log || exit 1; \
		done; \
		grep -E "^(differs|FAIL)" $(ABSTRACT_SELF)/$$case.log; \
	done
	! python3 flow/abstract_compare.py check --lef $(ABSTRACT_SELF)/absent.lef \
		--reference $(ABSTRACT_REFERENCE) > $(ABSTRACT_SELF)/absent.log
	grep FAIL $(ABSTRACT_SELF)/absent.log
	@echo "abstract-compare-selftest: the moved pin, shortened strap, renamed pin and absent file failed as expected"
