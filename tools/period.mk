# ==============================================================================
# period.mk
# Core-period trials of the signed-off block
# ==============================================================================
# Included by the top Makefile after tools/flow.mk and tools/handoff.mk.

# Sign-off's own database and parasitics are timed with the core clock at
# CORE_PERIOD_NS. laypnr cannot read that database (ORD-0054, an older odb
# schema), so OpenROAD times it, which gives sign-off's slacks to the digit
# at 12.0 ns.
PERIOD_NS      ?= 10.0
PERIOD_TIMING  ?= $(BUILD)/period_timing
PERIOD_THREADS ?= 2
PERIOD_ROUTED   = $(PERIOD_TIMING)/routed_$(PERIOD_NS)
PERIOD_REFERENCE = 12.0

# Every endpoint under this slack gets its full path. The block built for
# 10.0 ns has its worst ACS path above 2.0 ns at 12.0 ns, and the class
# report fails when that path is missing.
PERIOD_PATH_LIMIT ?= 3.0

# $(1) corner, $(2) output folder, $(3) period
define period_routed_run
CORE_PERIOD_NS=$(3) CORNER=$(1) SDC_FILE=$(CURDIR)/constraints/func.sdc OUT_DIR=$(2)/$(1) \
	PATH_SLACK_LIMIT=$(PERIOD_PATH_LIMIT) \
	ODB_FILE=$(SIGNOFF_RUN)/layout/final.odb SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$(1).spef \
	$(OPENROAD) -exit -no_init -threads $(PERIOD_THREADS) flow/period_timing.tcl > $(2)/$(1).log 2>&1 \
	|| { tail -20 $(2)/$(1).log; exit 1; }

endef

.PHONY: period-timing period-trial
period-timing:
	@for file in $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/parasitics/ss_100C_1v60.spef \
		$(SIGNOFF_RUN)/parasitics/ff_n40C_1v95.spef; do \
		test -f $$file || { echo "period-timing: $$file is missing (make signoff first)"; exit 1; }; \
	done
	rm -rf $(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE) $(PERIOD_ROUTED)
	mkdir -p $(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE) $(PERIOD_ROUTED)
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call period_routed_run,$(corner),$(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE),$(PERIOD_REFERENCE)))
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(call period_routed_run,$(corner),$(PERIOD_ROUTED),$(PERIOD_NS)))
	python3 flow/period_classes.py $(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE)/ss_100C_1v60 \
		--hold $(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE)/ff_n40C_1v95 --label routed_$(PERIOD_REFERENCE) \
		> $(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE)/classes.txt
	python3 flow/period_classes.py $(PERIOD_ROUTED)/ss_100C_1v60 --hold $(PERIOD_ROUTED)/ff_n40C_1v95 \
		--label routed_$(PERIOD_NS) --acs routed_$(PERIOD_REFERENCE)=$(PERIOD_TIMING)/routed_$(PERIOD_REFERENCE)/ss_100C_1v60 \
		> $(PERIOD_ROUTED)/classes.txt
	cat $(PERIOD_ROUTED)/classes.txt

# Synthesis, floorplan, placement and repair of the released flow with the
# core at PERIOD_NS, in a build folder of its own, nothing tuned.
PERIOD_TRIAL_NAME ?= trial_$(PERIOD_NS)
PERIOD_TRIAL_BUILD = $(CURDIR)/build/$(PERIOD_TRIAL_NAME)
PERIOD_TRIAL_PLACE = $(PERIOD_TRIAL_BUILD)/results/sky130hd/$(DESIGN_NAME)/base/3_place.def
PERIOD_PLACED      = $(PERIOD_TIMING)/placed_$(PERIOD_NS)

period-trial:
	CORE_PERIOD_NS=$(PERIOD_NS) $(MAKE) --no-print-directory place FLOW_NAME=$(PERIOD_TRIAL_NAME)
	rm -rf $(PERIOD_PLACED)
	mkdir -p $(PERIOD_PLACED)
	CORE_PERIOD_NS=$(PERIOD_NS) CORNER=ss_100C_1v60 SDC_FILE=$(CURDIR)/constraints/func.sdc \
		OUT_DIR=$(PERIOD_PLACED)/ss_100C_1v60 DEF_FILE=$(PERIOD_TRIAL_PLACE) PLATFORM_DIR=$(PLATFORM_DIR) \
		LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAMS),$(PERIOD_TRIAL_BUILD)/lef/$(m).lef)" \
		MACRO_LIB_DIR=$(PERIOD_TRIAL_BUILD)/lib \
		$(OPENROAD) -exit -no_init -threads $(PERIOD_THREADS) flow/period_timing.tcl \
		> $(PERIOD_PLACED)/ss_100C_1v60.log 2>&1 || { tail -20 $(PERIOD_PLACED)/ss_100C_1v60.log; exit 1; }
	python3 flow/period_classes.py $(PERIOD_PLACED)/ss_100C_1v60 --label placed_$(PERIOD_NS) \
		> $(PERIOD_PLACED)/classes.txt
	cat $(PERIOD_PLACED)/classes.txt
