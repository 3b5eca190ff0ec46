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
# A top other than 3.0's (BUDGET_LEVEL) takes its own settings, and its bank's limits.
BUDGET_STAGE := final
BUDGET_LEVEL ?= rmc_top
BUDGET_TOP_BUILD ?= $(BUILD)/rmc_top
BUDGET_BANK_VIEWS ?= $(BUILD)/rmc_bank/abstract
BUDGET_LIMITS ?= signoff/rmc_bank.limits.toml signoff/rmc_bank.common.toml
budget_view = $(BUDGET_BANK_VIEWS)/rmc_bank_$(1).lib
BUDGET_RUNS ?= func.SS func.FF shift.SS shift.FF

.PHONY: check-budgets check-budgets-bad
check-targets: check-budgets
check-budgets: $(BUDGET_TOP_BUILD)/$(BUDGET_STAGE).odb
	@set -o pipefail; status=0; commit=$$(git describe --always --dirty); for run in $(BUDGET_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  if [ $$corner = SS ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  env $($(BUDGET_LEVEL).ENV) LEVEL_BUILD=$(BUDGET_TOP_BUILD) BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_COMMIT=$$commit \
	    BUDGET_LIMITS="$(BUDGET_LIMITS)" BUDGET_LIBS="$$libs" \
	    BUDGET_BANK_LIB=$(call budget_view,$$corner) BUDGET_SDC=constraints/rmc_top.$$mode.sdc \
	    $(PNR) -log $(BUDGET_TOP_BUILD)/logs/budgets.$$run.log scripts/check_budgets.tcl \
	    | grep -E '^(PASS|FAIL|check_budgets)' || status=1; \
	done; exit $$status

# The lookup inputs' budget cut to 50 ps in a copy of the bank's limits must fail setup at SS in
# every bank. The case writes its table into its own folder, so the last run's stays.
BUDGET_CASES := $(BUDGET_TOP_BUILD)/cases/budgets
check-budgets-bad: $(BUDGET_TOP_BUILD)/$(BUDGET_STAGE).odb
	@rm -rf $(BUDGET_CASES) && mkdir -p $(BUDGET_CASES)/logs $(BUDGET_CASES)/reports
	@ln -s $(abspath $<) $(BUDGET_CASES)/$(BUDGET_STAGE).odb
	@ln -s $(abspath $(BUDGET_TOP_BUILD)/$(BUDGET_STAGE).spef) $(BUDGET_CASES)/$(BUDGET_STAGE).spef
	@for file in $(BUDGET_LIMITS); do \
	  sed '/^name = "lkp_\*"/,/^input_ns/ s/^input_ns = \[\([-0-9.]*\), [-0-9.]*\]/input_ns = [\1, 0.05]/' $$file \
	    > $(BUDGET_CASES)/$$(basename $$file); \
	done
	@if cat $(BUDGET_LIMITS) | cmp -s - <(cd $(BUDGET_CASES) && cat $(notdir $(BUDGET_LIMITS))); then \
	  echo "case lookup budget 50 ps: the copy was not changed"; exit 1; fi
	@echo "case lookup budget 50 ps: expecting a failure at SS"
	@$(MAKE) --no-print-directory check-budgets BUDGET_RUNS=func.SS BUDGET_TOP_BUILD=$(BUDGET_CASES) \
	  BUDGET_LIMITS="$(addprefix $(BUDGET_CASES)/,$(notdir $(BUDGET_LIMITS)))" > $(BUDGET_CASES)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL|check_budgets: (FAIL|PASS)' $(BUDGET_CASES)/check.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL u_bank[0-7] .*/lkp_' $(BUDGET_CASES)/check.log) -eq 8 ]; then \
	  echo "case lookup budget 50 ps: failed as it should"; \
	else \
	  echo "case lookup budget 50 ps: NOT CAUGHT (exit $$status)"; exit 1; \
	fi
	@rm -f $(BUDGET_CASES)/$(BUDGET_STAGE).spef
	@echo "case no parasitics: expecting a failure"
	@$(MAKE) --no-print-directory check-budgets BUDGET_RUNS=func.FF BUDGET_TOP_BUILD=$(BUDGET_CASES) \
	  > $(BUDGET_CASES)/no_spef.log 2>&1; \
	status=$$?; grep -E 'check_budgets: (FAIL|PASS)|is missing' $(BUDGET_CASES)/no_spef.log | head -n 2; \
	if [ $$status -ne 0 ] && grep -q '$(BUDGET_STAGE).spef is missing' $(BUDGET_CASES)/no_spef.log; then \
	  echo "case no parasitics: failed as it should"; \
	else \
	  echo "case no parasitics: NOT CAUGHT (exit $$status)"; exit 1; \
	fi

# the documents' table of the bank budgets, from the last check-budgets run
BUDGET_TABLE ?= doc/budgets.rst
BUDGET_TABLE_ARGS ?=
.PHONY: budget-table
budget-table:
	@python3 scripts/budget_table.py --reports $(BUDGET_TOP_BUILD)/reports --out $(BUDGET_TABLE) $(BUDGET_TABLE_ARGS)

# Flat timing of the routed top over the routed banks' netlists, each mode at the slow and
# the fast corner. ASAP7 has one set of extraction rules, so one SPEF of each level serves both.
# A metal-only change times its own views by setting the three folders.
FLAT_RUNS := func.SS func.FF shift.SS shift.FF
FLAT_TOP_BUILD ?= $(BUILD)/rmc_top
FLAT_BANK_BUILD ?= $(BUILD)/rmc_bank
FLAT_OUT ?= $(BUILD)/rmc_top/reports
# the levels' parasitics from OpenROAD's extraction, as the sign-off extracts them
FLAT_SPEF ?= final.rcx.spef

# Time with copies of the sequential libraries. With scan_en held at 1 the kit's clock gates
# pass no rising clock edge in the timer, which leaves every gated register of shift untimed.
ICG_LIB_DIR ?= $(BUILD)/liberty
icg_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ICG_LIB_DIR)/$(notdir $(lib)),$(lib)))
ICG_LIBS := $(filter $(ICG_LIB_DIR)/%,$(call icg_libs,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)))
$(ICG_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/icg_liberty.py
	python3 scripts/icg_liberty.py $< $@

.PHONY: icg-libs
icg-libs: $(ICG_LIBS)

kit_flat_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(LIB_DIR)/fakeram_256x64.lib
flat_libs = $(call icg_libs,$(call kit_flat_libs,$(1)))

# one run: mode, corner, libraries, report
flat_run = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(3)' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(FLAT_TOP_BUILD)/$(FLAT_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_BUILD)/final.v FLAT_BANK_SPEF=$(FLAT_BANK_BUILD)/$(FLAT_SPEF) \
  FLAT_SDC=constraints/rmc_top.$(1).sdc FLAT_REPORT=$(4) \
  sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl

.PHONY: rmc_top-flat-timing
rmc_top-flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/flat.$(run).rpt)
$(FLAT_OUT)/flat.%.rpt: scripts/flat_timing.tcl $(FLAT_TOP_BUILD)/$(FLAT_SPEF) $(FLAT_BANK_BUILD)/$(FLAT_SPEF) \
    constraints/rmc_top.func.sdc constraints/rmc_top.shift.sdc $(filter $(ICG_LIB_DIR)/%,$(call flat_libs,SS) $(call flat_libs,FF))
	$(call flat_run,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(call flat_libs,$(word 2,$(subst ., ,$*))),$@.next)
	mv $@.next $@

# The same timing of shift with the kit's sequential libraries must fail on its untimed endpoints,
# and timing on a copy of the top's parasitics without 40 of its nets must fail on those nets.
.PHONY: rmc_top-flat-timing-bad
rmc_top-flat-timing-bad: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)/bad
	@echo "case kit libraries: expecting a failure on unconstrained endpoints"
	@$(call flat_run,shift,SS,$(call kit_flat_libs,SS),$(FLAT_OUT)/bad/flat.shift.SS.rpt) \
	  > $(FLAT_OUT)/bad/flat.shift.SS.log 2>&1; status=$$?; \
	grep -E '^flat_timing: ([0-9]+ unconstrained|worst|FAIL|PASS)' $(FLAT_OUT)/bad/flat.shift.SS.log; \
	if [ $$status -ne 0 ] && grep -qE '^flat_timing: ([1-9][0-9]* unconstrained|[0-9]+ unconstrained endpoints, [1-9])' \
	    $(FLAT_OUT)/bad/flat.shift.SS.log; then \
	  echo "case kit libraries: failed as it should"; \
	else \
	  echo "case kit libraries: NOT CAUGHT (exit $$status)"; exit 1; \
	fi
	@echo "case missing parasitics: expecting a failure on nets of the top that a SPEF copy leaves out"
	@rm -rf $(FLAT_OUT)/bad/cut && mkdir -p $(FLAT_OUT)/bad/cut/top
	@ln -sf $(abspath $(FLAT_TOP_BUILD))/final.v $(FLAT_OUT)/bad/cut/top/final.v
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); n=[0]; \
	  print(re.sub(r'\*D_NET .*?\*END\n', lambda m: (n.__setitem__(0, n[0] + 1) or '') if n[0] < 40 and '*I ' in m.group(0) else m.group(0), t, flags=re.S), end='')" \
	  $(FLAT_TOP_BUILD)/$(FLAT_SPEF) > $(FLAT_OUT)/bad/cut/top/$(FLAT_SPEF)
	@$(MAKE) --no-print-directory FLAT_TOP_BUILD=$(FLAT_OUT)/bad/cut/top FLAT_OUT=$(FLAT_OUT)/bad/cut \
	  $(FLAT_OUT)/bad/cut/flat.func.FF.rpt > $(FLAT_OUT)/bad/cut.log 2>&1; status=$$?; \
	grep -E '^flat_timing: (FAIL|every)' $(FLAT_OUT)/bad/cut.log; \
	if [ $$status -ne 0 ] && grep -q '^flat_timing: FAIL, [0-9]* driven nets without parasitics' $(FLAT_OUT)/bad/cut.log; then \
	  echo "case missing parasitics: failed as it should"; \
	else \
	  echo "case missing parasitics: NOT CAUGHT (exit $$status)"; exit 1; \
	fi

# The same checks on the wide derivative's top over its own bank, with that bank's limits
W_BANK_LIMITS := signoff/rmc_bank_w.limits.toml signoff/rmc_bank_w.common.toml
W_TOP_CHECKS := BUDGET_LEVEL=rmc_top_w BUDGET_TOP_BUILD=$(BUILD)/rmc_top_w BUDGET_BANK_VIEWS=$(BUILD)/rmc_bank_w/abstract \
  BUDGET_LIMITS="$(W_BANK_LIMITS)" FLAT_TOP_BUILD=$(BUILD)/rmc_top_w FLAT_BANK_BUILD=$(BUILD)/rmc_bank_w \
  FLAT_OUT=$(BUILD)/rmc_top_w/reports

.PHONY: check-budgets-w check-budgets-w-bad budget-table-w rmc_top_w-flat-timing rmc_top_w-flat-timing-bad
check-targets-w: check-budgets-w
check-budgets-w:
	@$(MAKE) --no-print-directory check-budgets $(W_TOP_CHECKS)
check-budgets-w-bad:
	@$(MAKE) --no-print-directory check-budgets-bad $(W_TOP_CHECKS)
BUDGET_TABLE_W ?= doc/budgets_w.rst
budget-table-w:
	@$(MAKE) --no-print-directory budget-table $(W_TOP_CHECKS) BUDGET_TABLE=$(BUDGET_TABLE_W) \
	  BUDGET_TABLE_ARGS='--title "Bank port budgets of derivative W" --contexts "four above the spine in R0 and four below it in MX" --source "make check-budgets-w"'
rmc_top_w-flat-timing:
	@$(MAKE) --no-print-directory rmc_top-flat-timing $(W_TOP_CHECKS)
rmc_top_w-flat-timing-bad:
	@$(MAKE) --no-print-directory rmc_top-flat-timing-bad $(W_TOP_CHECKS)
