# Top level flow

include flow/rmc_top/settings.mk
$(eval $(call level_rules,rmc_top))

# resynthesize when the bank's timing view changes, and make it first
$(BUILD)/rmc_top/synth.stamp: $(rmc_top.MACRO_SLOW_LIBS)

# synthesized top for the early sign-off check
.PHONY: ci-top-synth
ci-top-synth: rmc_top-synth

# Floorplan and scan targets in CI, on the placed top: the keep-outs are judged on legal places.
.PHONY: ci-floorplan
ci-floorplan: rmc_top-check-floorplan
