# Power breakdown of the signed-off 2.2 layouts

# The sign-off runs of a 2.2 build, such as a clean checkout of 0cf3ca0 after make signoff.
POWER_BUILD ?= $(BUILD)
POWER_BANK_RUN ?= $(POWER_BUILD)/signoff/rmc_bank
POWER_TOP_RUN ?= $(POWER_BUILD)/signoff/rmc_top-2.2
POWER_OUT ?= $(BUILD)/power22
POWER_LIMITS := signoff/rmc_bank.limits.toml
POWER_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The sign-off's power runs in OpenROAD's timer, so the breakdown reads the sign-off's own
# database there, which is what lets it match the sign-off instance by instance.
POWER_TIMER ?= openroad -no_splash -no_init -exit -threads $(THREADS)
POWER_CASES := $(POWER_OUT)/cases

power_run_inputs = $(addprefix $(1)/,layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc)
power_breakdown = $(POWER_PYTHON) scripts/power_breakdown.py --bank-limits $(POWER_LIMITS) \
  --bank-report $(1) --bank-run $(2) --top-report $(3) --top-run $(4) --out $(5)

.PHONY: power-breakdown power-breakdown-bad

# each level's power by instance and clock pin, on the run's own inputs
define power_report_rule
$(POWER_OUT)/$(1).power.txt: $(call power_run_inputs,$(2)) scripts/power_breakdown.tcl
	@mkdir -p $(POWER_OUT)
	@echo "power: $(1) from $(2)"
	@set -o pipefail; POWER_RUN=$(2) POWER_LIBS='$(TYPICAL_LIBS)' POWER_REPORT=$$@.tmp \
	  $(POWER_TIMER) scripts/power_breakdown.tcl 2>&1 | tee $(POWER_OUT)/$(1).log | \
	  { grep -E '^\[power\] |^Error|ERROR' || true; }
	@mv $$@.tmp $$@
endef
$(eval $(call power_report_rule,rmc_bank,$(POWER_BANK_RUN)))
$(eval $(call power_report_rule,rmc_top,$(POWER_TOP_RUN)))

power-breakdown: $(POWER_OUT)/rmc_bank.power.txt $(POWER_OUT)/rmc_top.power.txt
	@set -o pipefail; $(call power_breakdown,$(POWER_OUT)/rmc_bank.power.txt,$(POWER_BANK_RUN),\
	  $(POWER_OUT)/rmc_top.power.txt,$(POWER_TOP_RUN),$(POWER_OUT)) | tee $(POWER_OUT)/breakdown.log

# Each bad copy must stop the breakdown with its own reason.
define power_case
	@echo "case $(1): expecting a failure"
	@$(2) > $(POWER_CASES)/$(1).log 2>&1; status=$$?; grep -E '^power_breakdown: FAIL' $(POWER_CASES)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE '^power_breakdown: FAIL: .*$(3)' $(POWER_CASES)/$(1).log; then \
	  echo "case $(1): failed as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (exit $$status, no line '$(3)')"; exit 1; \
	fi
endef

power-breakdown-bad: $(POWER_OUT)/rmc_bank.power.txt $(POWER_OUT)/rmc_top.power.txt
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	@$(POWER_PYTHON) tests/cases/power_bad_report.py missing-section $(POWER_OUT)/rmc_bank.power.txt \
	  $(POWER_CASES)/no_activity.power.txt --section activity
	$(call power_case,missing_section,$(call power_breakdown,$(POWER_CASES)/no_activity.power.txt,$(POWER_BANK_RUN),\
	  $(POWER_OUT)/rmc_top.power.txt,$(POWER_TOP_RUN),$(POWER_CASES)/missing_section),section \[activity\] is missing)
	@$(POWER_PYTHON) tests/cases/power_bad_report.py bad-number $(POWER_OUT)/rmc_top.power.txt \
	  $(POWER_CASES)/bad_number.power.txt
	$(call power_case,bad_number,$(call power_breakdown,$(POWER_OUT)/rmc_bank.power.txt,$(POWER_BANK_RUN),\
	  $(POWER_CASES)/bad_number.power.txt,$(POWER_TOP_RUN),$(POWER_CASES)/bad_number),internal_w is not a number)
	@$(POWER_PYTHON) tests/cases/power_bad_report.py raised-total $(POWER_BANK_RUN) $(POWER_CASES)/raised_run
	$(call power_case,raised_total,$(call power_breakdown,$(POWER_OUT)/rmc_bank.power.txt,$(POWER_CASES)/raised_run,\
	  $(POWER_OUT)/rmc_top.power.txt,$(POWER_TOP_RUN),$(POWER_CASES)/raised_total),rmc_bank: the groups add up to [0-9.]+ mW. the sign-off reads [0-9.]+ mW)
