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
