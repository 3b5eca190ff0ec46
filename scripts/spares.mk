# Spare groups of the finished levels

# every flip-flop within this Manhattan distance of a spare group's centre
SPARE_LIMIT_UM := 25
SPARE_LEVELS := rmc_bank rmc_top
SPARE_LEFS := $(foreach lef,$(CELL_LEFS),--lef $(lef))
SPARE_CHECK = python3 scripts/check_spares.py $(SPARE_LEFS) --limit $(SPARE_LIMIT_UM)
SPARE_CASES ?= $(BUILD)/spares/cases

.PHONY: check-spares check-spares-bad spare-report
check-targets: check-spares

# the finished layouts, or those of a later change with SPARE_DEFS
SPARE_DEFS ?= $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/final.def)
check-spares:
	@status=0; for def in $(SPARE_DEFS); do \
	  $(SPARE_CHECK) $$def || status=1; \
	done; exit $$status

# A bad copy of the bank's DEF must fail the check, with the reason given.
SPARE_CASE_DEF ?= $(BUILD)/rmc_bank/final.def
define spare_case
	@echo "case $(1): expecting a failure"
	@python3 tests/cases/spare_bad_def.py $(1) $(SPARE_CASE_DEF) $(SPARE_CASES)/$(1).def $(SPARE_LEFS)
	@$(SPARE_CHECK) $(SPARE_CASES)/$(1).def > $(SPARE_CASES)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|  worst)' $(SPARE_CASES)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(SPARE_CASES)/$(1).log; then \
	  echo "case $(1): failed as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (exit $$status, no line '$(2)')"; exit 1; \
	fi
endef

check-spares-bad:
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	$(call spare_case,far,farther than $(SPARE_LIMIT_UM) um from every spare group)
	$(call spare_case,missing,spare000: no xor2)
	$(call spare_case,master,spare000: nand2_1 on NAND2x1_ASAP7_75t_L)
	$(call spare_case,nogroups,no spare group found)
	$(call spare_case,units,no UNITS DISTANCE MICRONS line)
	$(call spare_case,count,the section declares)

# the same on the wide derivative's finished levels, its bank's DEF for the bad copies
.PHONY: check-spares-w check-spares-w-bad
check-targets-w: check-spares-w
check-spares-w:
	@$(MAKE) --no-print-directory check-spares SPARE_DEFS="$(BUILD)/rmc_bank_w/final.def $(BUILD)/rmc_top_w/final.def"
check-spares-w-bad:
	@$(MAKE) --no-print-directory check-spares-bad SPARE_CASE_DEF=$(BUILD)/rmc_bank_w/final.def SPARE_CASES=$(BUILD)/spares/cases_w

# Spare figures of each finished level, with the typical corner's cells and views beside the
# slow one that the runner loads. The top's banks come in as their finished typical view.
spare_typical_macros = $(if $(filter rmc_top,$(1)),$(BUILD)/rmc_bank/abstract/rmc_bank_TT.lib,$($(1).MACRO_SLOW_LIBS))

spare-report:
	@set -o pipefail; for level in $(SPARE_LEVELS); do \
	  if [ $$level = rmc_top ]; then macros='$(call spare_typical_macros,rmc_top)'; \
	  else macros='$(call spare_typical_macros,rmc_bank)'; fi; \
	  report=$(BUILD)/$$level/reports/spares.rpt; rm -f $$report; \
	  SPARE_TYPICAL_LIBS='$(TYPICAL_LIBS)' SPARE_TYPICAL_MACRO_LIBS="$$macros" \
	    $(MAKE) --no-print-directory $$level-run RUN=scripts/spare_report.tcl \
	    | { grep -E '^\[[a-z_]+\] |^Error|ERROR' || true; } || exit 1; \
	  test -s $$report || { echo "spare-report: $$level wrote no $$report"; exit 1; }; \
	  cat $$report; \
	done
