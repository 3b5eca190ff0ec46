# Power breakdown of signed-off layouts

# Release 2.2: the sign-off runs of a 2.2 build, such as a clean checkout of 0cf3ca0 after make signoff.
POWER_BUILD ?= $(BUILD)
POWER_BANK_RUN ?= $(POWER_BUILD)/signoff/rmc_bank
POWER_TOP_RUN ?= $(POWER_BUILD)/signoff/rmc_top-2.2
POWER_OUT ?= $(BUILD)/power22

# Release 3.0: the sign-off runs of this checkout's build, each SRAM behind a clock gate of its
# own, put beside the 2.2 figures that runs/power-2.2.json holds as make power-breakdown wrote them.
POWER30_BUILD ?= $(BUILD)
POWER30_BANK_RUN ?= $(POWER30_BUILD)/signoff/rmc_bank
POWER30_TOP_RUN ?= $(POWER30_BUILD)/signoff/rmc_top
POWER30_OUT ?= $(BUILD)/power30
POWER30_SRAM_GATES ?= --sram-gates
POWER30_REFERENCE ?= runs/power-2.2.json

POWER_LIMITS := signoff/rmc_bank.limits.toml
POWER_GOALS := signoff/rmc_bank.common.toml signoff/rmc_top.common.toml
POWER_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The sign-off's power runs in OpenROAD's timer, so the breakdown reads the sign-off's own
# database there, which is what lets it match the sign-off instance by instance.
POWER_TIMER ?= openroad -no_splash -no_init -exit -threads $(THREADS)

power_run_inputs = $(addprefix $(1)/,layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc)
# bank report, bank run, top report, top run, output folder, release, options
power_breakdown = $(POWER_PYTHON) scripts/power_breakdown.py breakdown --bank-limits $(POWER_LIMITS) \
  --bank-report $(1) --bank-run $(2) --top-report $(3) --top-run $(4) --out $(5) --release $(6) $(7)
power_compare = $(POWER_PYTHON) scripts/power_breakdown.py compare --reference $(1) --release $(2) \
  --goals $(POWER_GOALS) --out $(3)

.PHONY: power-breakdown power-breakdown-bad power-breakdown-30 power-breakdown-30-bad

# each level's power by instance and clock pin, on the run's own inputs: level, run, output folder
define power_report_rule
$(3)/$(1).power.txt: $(call power_run_inputs,$(2)) scripts/power_breakdown.tcl
	@mkdir -p $(3)
	@echo "power: $(1) from $(2)"
	@set -o pipefail; POWER_RUN=$(2) POWER_LIBS='$(TYPICAL_LIBS)' POWER_REPORT=$$@.tmp \
	  $(POWER_TIMER) scripts/power_breakdown.tcl 2>&1 | tee $(3)/$(1).log | \
	  { grep -E '^\[power\] |^Error|ERROR' || true; }
	@mv $$@.tmp $$@
endef
$(eval $(call power_report_rule,rmc_bank,$(POWER_BANK_RUN),$(POWER_OUT)))
$(eval $(call power_report_rule,rmc_top,$(POWER_TOP_RUN),$(POWER_OUT)))
$(eval $(call power_report_rule,rmc_bank,$(POWER30_BANK_RUN),$(POWER30_OUT)))
$(eval $(call power_report_rule,rmc_top,$(POWER30_TOP_RUN),$(POWER30_OUT)))

POWER_REPORTS = $(POWER_OUT)/rmc_bank.power.txt $(POWER_OUT)/rmc_top.power.txt
POWER30_REPORTS = $(POWER30_OUT)/rmc_bank.power.txt $(POWER30_OUT)/rmc_top.power.txt

$(POWER_OUT)/breakdown.json: $(POWER_REPORTS) scripts/power_breakdown.py $(POWER_LIMITS)
	@set -o pipefail; $(call power_breakdown,$(POWER_OUT)/rmc_bank.power.txt,$(POWER_BANK_RUN),\
	  $(POWER_OUT)/rmc_top.power.txt,$(POWER_TOP_RUN),$(POWER_OUT),2.2) | tee $(POWER_OUT)/breakdown.log

power-breakdown: $(POWER_OUT)/breakdown.json

# The 3.0 breakdown, then its comparison with 2.2.
$(POWER30_OUT)/breakdown.json: $(POWER30_REPORTS) scripts/power_breakdown.py $(POWER_LIMITS)
	@set -o pipefail; $(call power_breakdown,$(POWER30_OUT)/rmc_bank.power.txt,$(POWER30_BANK_RUN),\
	  $(POWER30_OUT)/rmc_top.power.txt,$(POWER30_TOP_RUN),$(POWER30_OUT),3.0,$(POWER30_SRAM_GATES)) \
	  | tee $(POWER30_OUT)/breakdown.log

$(POWER30_OUT)/compare.txt: $(POWER30_REFERENCE) $(POWER30_OUT)/breakdown.json $(POWER_GOALS)
	@set -o pipefail; $(call power_compare,$(POWER30_REFERENCE),$(POWER30_OUT)/breakdown.json,$@.next) \
	  | tee $(POWER30_OUT)/compare.log
	@mv $@.next $@

power-breakdown-30: $(POWER30_OUT)/compare.txt

# Each bad copy must stop the breakdown with its own reason: case, command, expected line.
define power_case
	@echo "case $(1): expecting a failure"
	@$(2) > $(4)/$(1).log 2>&1; status=$$?; grep -E '^power_breakdown: FAIL' $(4)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE '^power_breakdown: FAIL: .*$(strip $(3))' $(4)/$(1).log; then \
	  echo "case $(1): failed as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (exit $$status, no line '$(strip $(3))')"; exit 1; \
	fi
endef

# bank report, bank run, top report, top run and cases folder of one release
define power_bad_cases
	@$(POWER_PYTHON) tests/cases/power_bad_report.py missing-section $(1) $(5)/no_activity.power.txt --section activity
	$(call power_case,missing_section,$(call power_breakdown,$(5)/no_activity.power.txt,$(2),$(3),$(4),\
	  $(5)/missing_section,bad),section \[activity\] is missing,$(5))
	@$(POWER_PYTHON) tests/cases/power_bad_report.py bad-number $(3) $(5)/bad_number.power.txt
	$(call power_case,bad_number,$(call power_breakdown,$(1),$(2),$(5)/bad_number.power.txt,$(4),\
	  $(5)/bad_number,bad),internal_w is not a number,$(5))
	@$(POWER_PYTHON) tests/cases/power_bad_report.py raised-total $(2) $(5)/raised_run
	$(call power_case,raised_total,$(call power_breakdown,$(1),$(5)/raised_run,$(3),$(4),$(5)/raised_total,bad),\
	  rmc_bank: the groups add up to [0-9.]+ mW. the sign-off reads [0-9.]+ mW,$(5))
endef

power-breakdown-bad: $(POWER_REPORTS)
	@rm -rf $(POWER_OUT)/cases && mkdir -p $(POWER_OUT)/cases
	$(call power_bad_cases,$(POWER_OUT)/rmc_bank.power.txt,$(POWER_BANK_RUN),$(POWER_OUT)/rmc_top.power.txt,\
	  $(POWER_TOP_RUN),$(POWER_OUT)/cases)

# The 3.0 cases add an SRAM whose clock pin the walk finds on the ungated clock, and comparisons
# whose 2.2 figures lack the SRAMs or model another saving than the goals rest on.
POWER30_CASES = $(POWER30_OUT)/cases
power-breakdown-30-bad: $(POWER30_REPORTS) $(POWER30_REFERENCE) $(POWER30_OUT)/breakdown.json
	@rm -rf $(POWER30_CASES) && mkdir -p $(POWER30_CASES)
	$(call power_bad_cases,$(POWER30_OUT)/rmc_bank.power.txt,$(POWER30_BANK_RUN),$(POWER30_OUT)/rmc_top.power.txt,\
	  $(POWER30_TOP_RUN),$(POWER30_CASES))
	@$(POWER_PYTHON) tests/cases/power_bad_report.py ungated-sram $(POWER30_OUT)/rmc_bank.power.txt \
	  $(POWER30_CASES)/ungated_sram.power.txt
	$(call power_case,ungated_sram,$(call power_breakdown,$(POWER30_CASES)/ungated_sram.power.txt,$(POWER30_BANK_RUN),\
	  $(POWER30_OUT)/rmc_top.power.txt,$(POWER30_TOP_RUN),$(POWER30_CASES)/ungated_sram,bad,--sram-gates),\
	  the clock pin of SRAM .* is behind no clock gate,$(POWER30_CASES))
	@$(POWER_PYTHON) tests/cases/power_bad_report.py missing-figure $(POWER30_REFERENCE) \
	  $(POWER30_CASES)/no_srams.json --figure levels.rmc_bank.srams
	$(call power_case,missing_figure,$(call power_compare,$(POWER30_CASES)/no_srams.json,$(POWER30_OUT)/breakdown.json,\
	  $(POWER30_CASES)/missing_figure.txt),breakdown has no figure levels / rmc_bank / srams,$(POWER30_CASES))
	@$(POWER_PYTHON) tests/cases/power_bad_report.py other-model $(POWER30_REFERENCE) \
	  $(POWER30_CASES)/other_model.json
	$(call power_case,other_model,$(call power_compare,$(POWER30_CASES)/other_model.json,$(POWER30_OUT)/breakdown.json,\
	  $(POWER30_CASES)/other_model.txt),models [0-9.]+ mW for padding. where the goals rest on 0.4 mW,$(POWER30_CASES))

# Copy the 2.2 figures to the committed reference of the 3.0 comparison.
.PHONY: power-breakdown-json
power-breakdown-json: $(POWER_OUT)/breakdown.json
	@cp $(POWER_OUT)/breakdown.json runs/power-2.2.json
	@echo "power: runs/power-2.2.json written from $(POWER_OUT)/breakdown.json"
