# Top level flow

include flow/rmc_top/settings.mk
$(eval $(call level_rules,rmc_top))

# resynthesize when the bank's timing view changes, and make it first
$(BUILD)/rmc_top/synth.stamp: $(rmc_top.MACRO_SLOW_LIBS)

# the finished bank's views for the clock tree and after
$(BUILD)/rmc_top/cts.stamp: $(rmc_top.MACRO_SLOW_LIBS_TREE) $(rmc_top.MACRO_FAST_LIBS_TREE)

# the bank's layout for the top's GDS
$(BUILD)/rmc_top/final.gds: $(rmc_top.MACRO_GDS)

# the synthesized top for the early sign-off check
.PHONY: ci-top-synth
ci-top-synth: rmc_top-synth

# Floorplan and scan targets in CI, on the placed top: the keep-outs are judged on legal places.
.PHONY: ci-floorplan
ci-floorplan: rmc_top-check-floorplan

# The banks' port budgets in all eight places, on the finished top, each mode at the slow
# corner for setup and the fast one for hold. Each run also writes the worst margin of every port
# group in reports/budgets.MODE.CORNER.csv.
BUDGET_STAGE := final
budget_view = $(BUILD)/rmc_bank/abstract/rmc_bank_$(1).lib
BUDGET_RUNS := func.SS func.FF shift.SS shift.FF

.PHONY: check-budgets
check-targets: check-budgets
check-budgets: $(BUILD)/rmc_top/final.odb
	@set -o pipefail; status=0; commit=$$(git describe --always --dirty); for run in $(BUDGET_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  if [ $$corner = SS ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  env $(rmc_top.ENV) BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_COMMIT=$$commit \
	    BUDGET_LIMITS="signoff/rmc_bank.limits.toml signoff/rmc_bank.toml" BUDGET_LIBS="$$libs" \
	    BUDGET_BANK_LIB=$(call budget_view,$$corner) BUDGET_SDC=constraints/rmc_top.$$mode.sdc \
	    $(PNR) -log $(BUILD)/rmc_top/logs/budgets.$$run.log scripts/check_budgets.tcl \
	    | grep -E '^(PASS|FAIL|check_budgets)' || status=1; \
	done; exit $$status

# the documents' table of the bank budgets, from the last check-budgets run
.PHONY: budget-table
budget-table:
	@python3 scripts/budget_table.py --reports $(BUILD)/rmc_top/reports --out doc/budgets.rst

# Flat timing of the routed top over the routed banks' netlists, each mode at the slow and
# the fast corner. ASAP7 has one set of extraction rules, so one SPEF of each level serves both.
FLAT_RUNS := func.SS func.FF shift.SS shift.FF
flat_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(LIB_DIR)/fakeram_256x64.lib

.PHONY: rmc_top-flat-timing
rmc_top-flat-timing: $(foreach run,$(FLAT_RUNS),$(BUILD)/rmc_top/reports/flat.$(run).rpt)
$(BUILD)/rmc_top/reports/flat.%.rpt: scripts/flat_timing.tcl $(BUILD)/rmc_top/final.odb \
    $(BUILD)/rmc_bank/final.odb constraints/rmc_top.func.sdc constraints/rmc_top.shift.sdc
	env FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst ., ,$*)))' \
	  FLAT_TOP_NETLIST=$(BUILD)/rmc_top/final.v FLAT_TOP_SPEF=$(BUILD)/rmc_top/final.spef \
	  FLAT_BANK_NETLIST=$(BUILD)/rmc_bank/final.v FLAT_BANK_SPEF=$(BUILD)/rmc_bank/final.spef \
	  FLAT_SDC=constraints/rmc_top.$(word 1,$(subst ., ,$*)).sdc FLAT_REPORT=$@.next \
	  sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl
	mv $@.next $@
