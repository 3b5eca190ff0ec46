# Top level flow

include flow/rmc_top/settings.mk
$(eval $(call level_rules,rmc_top))

# trial bank abstract
$(TRIAL_BANK)/rmc_bank.lef $(TRIAL_BANK)/rmc_bank_SS.lib: flow/rmc_top/trial_bank.tcl
	tclsh flow/rmc_top/trial_bank.tcl $(TRIAL_BANK)

# resynthesize when the bank's timing view changes
$(BUILD)/rmc_top/synth.stamp: $(rmc_top.MACRO_SLOW_LIBS)

# Synthesize the top for the early sign-off check from a clean build. The bank's abstract is
# made first, in a make of its own, so that the top's settings find it.
.PHONY: ci-top-synth
ci-top-synth:
	$(MAKE) rmc_bank-abstract
	$(MAKE) rmc_top-synth

# floorplan targets in CI
.PHONY: ci-floorplan
ci-floorplan: rmc_top-check-floorplan

# Flat timing of the routed top over the routed banks' netlists, each mode at the slow and the
# fast corner. ASAP7 has one set of extraction rules, so one SPEF of each level serves both.
FLAT_RUNS := func.SS func.FF shift.SS shift.FF
flat_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(LIB_DIR)/fakeram_256x64.lib

.PHONY: rmc_top-flat-timing
rmc_top-flat-timing: $(foreach run,$(FLAT_RUNS),$(BUILD)/rmc_top/reports/flat.$(run).rpt)
$(BUILD)/rmc_top/reports/flat.%.rpt: scripts/flat_timing.tcl $(BUILD)/rmc_top/final.odb \
    $(BUILD)/rmc_bank/final.odb $(rmc_top.SDC_FUNC) $(rmc_top.SDC_SHIFT)
	env FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst ., ,$*)))' \
	  FLAT_TOP_NETLIST=$(BUILD)/rmc_top/final.v FLAT_TOP_SPEF=$(BUILD)/rmc_top/final.spef \
	  FLAT_BANK_NETLIST=$(BUILD)/rmc_bank/final.v FLAT_BANK_SPEF=$(BUILD)/rmc_bank/final.spef \
	  FLAT_SDC=constraints/rmc_top.$(word 1,$(subst ., ,$*)).sdc FLAT_REPORT=$@.next \
	  sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl
	mv $@.next $@
