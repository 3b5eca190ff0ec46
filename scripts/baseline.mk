# Timing baselines of a built release, 2.2 unless the 3.0 targets below set the folders

BASELINE_BUILD ?= /var/cache/karakol/so22/repo/build
BASELINE_DIR ?= $(BUILD)/baseline22
BASELINE_BANK_SIGNOFF ?= $(BASELINE_BUILD)/signoff/rmc_bank
BASELINE_TOP_SIGNOFF ?= $(BASELINE_BUILD)/signoff/rmc_top-2.2
BASELINE_BANK_VIEWS ?= $(BASELINE_BUILD)/rmc_bank/abstract
BASELINE_TOP_LAYOUT ?= $(BASELINE_BUILD)/metal/r22
BASELINE_TOP_STAGE ?= $(BASELINE_BUILD)/rmc_top/cts.odb
# figures of an earlier release to put beside these, and options of the tables
BASELINE_REFERENCE ?=
BASELINE_REFERENCE_LABEL ?= 2.2
BASELINE_OPTIONS ?=

# Levels are timed in the sign-off's own timer, whose slacks and arrivals they must reproduce to
# 0.05 ps (the place-and-route tool's timer read the bank 0.5 ps apart), and both levels flat in
# the timer that the project's flat timing uses.
BASELINE_TIMER = openroad -no_init -no_splash -exit -threads $(THREADS)
BASELINE_FLAT_TIMER = sta -no_init -exit -threads $(THREADS)
BASELINE_LIBS = $(filter $(ICG_LIB_DIR)/%,$(call flat_libs,SS) $(call flat_libs,FF))
BASELINE_SHOW = { grep -E '^(baseline|flat_timing):' || true; }

.PHONY: baseline-22 baseline-22-bad baseline-30 baseline-30-bad

baseline-22: $(BASELINE_DIR)/baseline.rpt

# time one level at one corner: scope, corner, sign-off folder, macro views, level, output folder
baseline_level = env BASELINE_SCOPE=$(1) BASELINE_CORNER=$(2) BASELINE_OUT=$(6)/$(1).$(2).tsv \
  BASELINE_DETAILS=$(6)/$(1).$(2).paths.rpt BASELINE_LIBS='$(call flat_libs,$(2)) $(4)' \
  BASELINE_ODB=$(3)/layout/final.odb BASELINE_SPEF=$(3)/parasitics/$(2).spef \
  BASELINE_SDC=constraints/$(5).func.sdc BASELINE_VT_FILE=$(6)/levels/$(5)/reports/vt.final.$(2).txt \
  BASELINE_BANK_VIEW=$(BASELINE_BANK_VIEWS)/rmc_bank_$(2).lib \
  $(BASELINE_TIMER) scripts/baseline.tcl

$(BASELINE_DIR)/bank.%.tsv: scripts/baseline.tcl constraints/rmc_bank.func.sdc $(BASELINE_LIBS)
	@mkdir -p $(BASELINE_DIR)/logs
	@set -o pipefail && $(call baseline_level,bank,$*,$(BASELINE_BANK_SIGNOFF),,rmc_bank,$(BASELINE_DIR)) \
	  > $(BASELINE_DIR)/logs/bank.$*.log 2>&1 || { tail -3 $(BASELINE_DIR)/logs/bank.$*.log; exit 1; }
	@$(BASELINE_SHOW) < $(BASELINE_DIR)/logs/bank.$*.log

$(BASELINE_DIR)/top.%.tsv: scripts/baseline.tcl constraints/rmc_top.func.sdc $(BASELINE_LIBS)
	@mkdir -p $(BASELINE_DIR)/logs
	@set -o pipefail && $(call baseline_level,top,$*,$(BASELINE_TOP_SIGNOFF),$(BASELINE_BANK_VIEWS)/rmc_bank_$*.lib,rmc_top,$(BASELINE_DIR)) \
	  > $(BASELINE_DIR)/logs/top.$*.log 2>&1 || { tail -3 $(BASELINE_DIR)/logs/top.$*.log; exit 1; }
	@$(BASELINE_SHOW) < $(BASELINE_DIR)/logs/top.$*.log

# Time both levels flat from the netlists and parasitics of the two sign-off runs, loaded as the
# project's flat timing loads them, and count its untimed endpoints the same way.
# corner, the top's extraction, output folder
baseline_flat = env BASELINE_SCOPE=flat BASELINE_CORNER=$(1) BASELINE_OUT=$(3)/flat.$(1).tsv \
  BASELINE_DETAILS=$(3)/flat.$(1).paths.rpt FLAT_LIBS='$(call flat_libs,$(1))' \
  FLAT_TOP_NETLIST=$(BASELINE_TOP_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(2) \
  FLAT_BANK_NETLIST=$(BASELINE_BANK_SIGNOFF)/layout/final.v FLAT_BANK_SPEF=$(BASELINE_BANK_SIGNOFF)/parasitics/$(1).spef \
  FLAT_SDC=constraints/rmc_top.func.sdc $(BASELINE_FLAT_TIMER) scripts/baseline.tcl

$(BASELINE_DIR)/flat.%.tsv: scripts/baseline.tcl scripts/untimed_endpoints.tcl constraints/rmc_top.func.sdc $(BASELINE_LIBS)
	@mkdir -p $(BASELINE_DIR)/logs
	@set -o pipefail && $(call baseline_flat,$*,$(BASELINE_TOP_SIGNOFF)/parasitics/$*.spef,$(BASELINE_DIR)) \
	  > $(BASELINE_DIR)/logs/flat.$*.log 2>&1 || { tail -3 $(BASELINE_DIR)/logs/flat.$*.log; exit 1; }
	@$(BASELINE_SHOW) < $(BASELINE_DIR)/logs/flat.$*.log

# list the bank pin padding's buffers as the top's clock tree stage left them
$(BASELINE_DIR)/names.tsv: scripts/baseline.tcl
	@mkdir -p $(BASELINE_DIR)/logs
	@set -o pipefail && env BASELINE_SCOPE=names BASELINE_CORNER=SS BASELINE_OUT=$@ BASELINE_ODB=$(BASELINE_TOP_STAGE) \
	  $(PNR) -log $(BASELINE_DIR)/logs/names.log scripts/baseline.tcl | $(BASELINE_SHOW)

# Run the flow's clock report on the 2.2 top, for its port register group beside the sign-off's
# mean arrival. It reads the flow's own extraction and writes into the level folder here.
$(BASELINE_DIR)/levels/rmc_top/reports/clock_tree.%.rpt: scripts/clock_report.tcl
	@mkdir -p $(BASELINE_DIR)/levels/rmc_top/reports $(BASELINE_DIR)/logs
	@ln -sf $(abspath $(BASELINE_TOP_LAYOUT))/final.odb $(BASELINE_DIR)/levels/rmc_top/final.odb
	@ln -sf $(abspath $(BASELINE_TOP_LAYOUT))/final.spef $(BASELINE_DIR)/levels/rmc_top/final.spef
	@set -o pipefail && env $(rmc_top.ENV) LEVEL_BUILD=$(BASELINE_DIR)/levels/rmc_top \
	  MACRO_LEFS=$(BASELINE_BANK_VIEWS)/rmc_bank.lef CLOCK_CORNER=$* CLOCK_LIBS='$(call corner_libs,$*)' \
	  CLOCK_MACRO_LIBS=$(BASELINE_BANK_VIEWS)/rmc_bank_$*.lib CLOCK_GROUPS='$(rmc_top.CLOCK_GROUPS)' \
	  $(PNR) -log $(BASELINE_DIR)/logs/clock_report.$*.log scripts/clock_report.tcl | $(PROGRESS)

# take the die's SLVT share from the two levels' counts, as check-die-vt does
$(BASELINE_DIR)/die_vt.txt: $(BASELINE_DIR)/bank.SS.tsv $(BASELINE_DIR)/top.SS.tsv scripts/check_die_vt.sh
	@cp $(BASELINE_DIR)/levels/rmc_top/reports/vt.final.SS.txt $(BASELINE_DIR)/levels/rmc_top/reports/vt.final.txt
	@cp $(BASELINE_DIR)/levels/rmc_bank/reports/vt.final.SS.txt $(BASELINE_DIR)/levels/rmc_bank/reports/vt.final.txt
	@scripts/check_die_vt.sh $(SLVT_LIMIT) $(BASELINE_DIR)/levels/rmc_top/reports/vt.final.txt rmc_bank > $@.next
	@mv $@.next $@
	@cat $@

# A build without the top's clock tree stage database (BASELINE_TOP_STAGE set empty) leaves the
# padding unsplit by stage.
BASELINE_RECORDS = $(foreach scope,bank top flat,$(foreach corner,SS FF,$(BASELINE_DIR)/$(scope).$(corner).tsv)) \
  $(if $(BASELINE_TOP_STAGE),$(BASELINE_DIR)/names.tsv) $(BASELINE_DIR)/die_vt.txt \
  $(foreach corner,SS FF,$(BASELINE_DIR)/levels/rmc_top/reports/clock_tree.$(corner).rpt)
# records folder, and the reference's figures if not the usual
baseline_summary = python3 scripts/baseline.py --dir $(1) --bank-signoff $(BASELINE_BANK_SIGNOFF)/report.json \
  --top-signoff $(BASELINE_TOP_SIGNOFF)/report.json --out $(1)/baseline.rpt --json $(1)/baseline.json \
  $(if $(or $(2),$(BASELINE_REFERENCE)),--reference $(or $(2),$(BASELINE_REFERENCE)) --label $(BASELINE_REFERENCE_LABEL)) \
  $(if $(BASELINE_TOP_STAGE),,--no-stage-names) $(BASELINE_OPTIONS)

# make the tables, holding each session to the sign-off's own figures
$(BASELINE_DIR)/baseline.rpt: $(BASELINE_RECORDS) scripts/baseline.py $(BASELINE_REFERENCE)
	@$(call baseline_summary,$(BASELINE_DIR))

# Check that bad inputs fail, each for its own reason: a session's records with a section taken
# out and with a line that no record type fits, edited from the good run by the committed
# scripts, and a session whose parasitics are missing. Case, edited file, expected line, and the
# reference and options where the case has its own.
BASELINE_CASES = $(BASELINE_DIR)/cases
baseline_case = rm -rf $(BASELINE_CASES)/$(1) && mkdir -p $(BASELINE_CASES)/$(1)/levels/rmc_top/reports && \
  cp $(BASELINE_RECORDS) $(BASELINE_CASES)/$(1)/ && \
  cp $(BASELINE_DIR)/levels/rmc_top/reports/clock_tree.*.rpt $(BASELINE_CASES)/$(1)/levels/rmc_top/reports/ && \
  if [ -f tests/cases/baseline_$(1).sed ]; then sed -i -f tests/cases/baseline_$(1).sed $(BASELINE_CASES)/$(1)/$(2); fi && \
  if $(call baseline_summary,$(BASELINE_CASES)/$(1),$(4)) $(5) > $(BASELINE_CASES)/$(1).log 2>&1; then \
    echo "case $(1): NOT CAUGHT"; exit 1; \
  elif grep -q "$(3)" $(BASELINE_CASES)/$(1).log; then \
    echo "case $(1): failed as it should"; grep 'FAIL' $(BASELINE_CASES)/$(1).log | sed 's/^/  expected: /'; \
  else \
    echo "case $(1): failed for another reason"; tail -3 $(BASELINE_CASES)/$(1).log; exit 1; \
  fi

baseline-22-bad baseline-cases: $(BASELINE_RECORDS)
	@$(call baseline_case,missing_section,bank.SS.tsv,bank.SS.tsv: has no sram_in records)
	@$(call baseline_case,unparsed_line,top.FF.tsv,top.FF.tsv: unparsed line)
	@rm -rf $(BASELINE_CASES)/missing_file && mkdir -p $(BASELINE_CASES)/missing_file
	@if $(call baseline_level,bank,FF,$(BASELINE_CASES)/no_signoff,,rmc_bank,$(BASELINE_CASES)/missing_file) \
	    > $(BASELINE_CASES)/missing_file.log 2>&1; then \
	  echo "case missing_file: NOT CAUGHT"; exit 1; \
	elif grep -q '^baseline: FAIL, .*/no_signoff/.* is missing' $(BASELINE_CASES)/missing_file.log; then \
	  echo "case missing_file: failed as it should"; grep '^baseline: FAIL' $(BASELINE_CASES)/missing_file.log | sed 's/^/  expected: /'; \
	else \
	  echo "case missing_file: failed for another reason"; tail -3 $(BASELINE_CASES)/missing_file.log; exit 1; \
	fi

# Release 3.0: the sign-off runs and layouts of this checkout's build, timed with the same
# sessions and put beside the 2.2 figures, which runs/baseline-2.2.json holds as make baseline-22
# wrote them. Each SRAM must be clocked through a gate.
BASELINE30_BUILD ?= $(BUILD)
BASELINE30_DIR ?= $(BUILD)/baseline30
BASELINE30_REFERENCE ?= runs/baseline-2.2.json
BASELINE30_SRAM_GATES ?= --sram-gates
BASELINE30_STAGE ?= $(BASELINE30_BUILD)/rmc_top/cts.odb
baseline30_make = $(MAKE) --no-print-directory BASELINE_BUILD=$(BASELINE30_BUILD) BASELINE_DIR=$(BASELINE30_DIR) \
  BASELINE_TOP_SIGNOFF=$(BASELINE30_BUILD)/signoff/rmc_top BASELINE_TOP_LAYOUT=$(BASELINE30_BUILD)/rmc_top \
  BASELINE_TOP_STAGE=$(BASELINE30_STAGE) \
  BASELINE_REFERENCE=$(BASELINE30_REFERENCE) BASELINE_OPTIONS='$(BASELINE30_SRAM_GATES)'

baseline-30:
	@$(baseline30_make) $(BASELINE30_DIR)/baseline.rpt

# The 3.0 cases add an SRAM clocked beside its gate, a bank copy with an untimed SRAM pin in the
# flat session, 2.2 figures without the clock gates' enables, and a flat session whose top
# extraction names the nets of u_row0 under another name.
baseline-30-bad:
	@$(baseline30_make) baseline-cases baseline-cases-30

.PHONY: baseline-cases baseline-cases-30
baseline-cases-30: $(BASELINE_RECORDS) $(BASELINE_REFERENCE)
	@$(call baseline_case,ungated_sram,bank.SS.tsv,bank at SS: the SRAM clock pin of way 0 is behind no clock gate,,--sram-gates)
	@$(call baseline_case,untimed_bank_pin,flat.SS.tsv,pins of E3-E4 ce_in in u_bank5 are untimed)
	@mkdir -p $(BASELINE_CASES) && python3 tests/cases/baseline_missing_figure.py $(BASELINE_REFERENCE) gates \
	  $(BASELINE_CASES)/no_gates.json
	@$(call baseline_case,missing_figure,,the reference has no figure gates,$(BASELINE_CASES)/no_gates.json)
	@rm -rf $(BASELINE_CASES)/unwired_net && mkdir -p $(BASELINE_CASES)/unwired_net
	@sed -f tests/cases/baseline_unwired_net.sed $(BASELINE_TOP_SIGNOFF)/parasitics/FF.spef \
	  > $(BASELINE_CASES)/unwired_net/top.spef
	@if $(call baseline_flat,FF,$(BASELINE_CASES)/unwired_net/top.spef,$(BASELINE_CASES)/unwired_net) \
	    > $(BASELINE_CASES)/unwired_net.log 2>&1; then \
	  echo "case unwired_net: NOT CAUGHT"; rm -f $(BASELINE_CASES)/unwired_net/top.spef; exit 1; \
	elif grep -q '^baseline: FAIL, [1-9][0-9]* driven nets with a load have no wires' $(BASELINE_CASES)/unwired_net.log; then \
	  echo "case unwired_net: failed as it should"; grep '^baseline: FAIL' $(BASELINE_CASES)/unwired_net.log | sed 's/^/  expected: /'; \
	else \
	  echo "case unwired_net: failed for another reason"; tail -3 $(BASELINE_CASES)/unwired_net.log; \
	  rm -f $(BASELINE_CASES)/unwired_net/top.spef; exit 1; \
	fi
	@rm -f $(BASELINE_CASES)/unwired_net/top.spef

# Copy the 2.2 figures to the committed reference of the 3.0 tables.
.PHONY: baseline-22-json
baseline-22-json: $(BASELINE_DIR)/baseline.rpt
	@cp $(BASELINE_DIR)/baseline.json runs/baseline-2.2.json
	@echo "baseline: runs/baseline-2.2.json written from $(BASELINE_DIR)/baseline.json"
