# Sign-off and continuous integration

.PHONY: ci signoff signoff-30 signoff-w
ci:
	bash scripts/ci.sh

# every level that the repository ships, or one outline: release 3.0's or the wide derivative's
signoff:
	bash scripts/signoff.sh
signoff-30:
	SIGNOFF_OUTLINES=30 bash scripts/signoff.sh
signoff-w:
	SIGNOFF_OUTLINES=w bash scripts/signoff.sh

# Hand-off views of both levels for chip integration. The views of the default build are
# brought up to date first, with the routed databases taken as they are, so that no stage runs
# again here. A build elsewhere (HANDOFF_BUILD) is only checked and collected.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF ?= $(HANDOFF_BUILD)/handoff

# the levels handed off, their folders and the names of their sign-off runs
HANDOFF_BANK_LEVEL ?= rmc_bank
HANDOFF_TOP_LEVEL ?= rmc_top
HANDOFF_BANK_BUILD ?= $(HANDOFF_BUILD)/$(HANDOFF_BANK_LEVEL)
HANDOFF_TOP_BUILD ?= $(HANDOFF_BUILD)/$(HANDOFF_TOP_LEVEL)
HANDOFF_TOP_SDC ?= constraints
HANDOFF_TOP_STAGES ?=
HANDOFF_BANK_SIGNOFF ?= $(HANDOFF_BANK_LEVEL)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_TOP_LEVEL)
HANDOFF_TITLE ?= Karakol-RMC hand-off views
HANDOFF_NOTE ?=

# The top's abstract gives the L by its obstructions, which leave the notch free. It has no
# OVERLAP, since the kit's technology LEF declares no such layer, so that check stays open.
HANDOFF_OPEN ?= lef-overlap

# timing tool of the SDC sessions, each on one thread
STA ?= sta

# The SDC sessions read the sequential libraries with the clock gates' falling arc made
# unconditional, as flat timing does, so that shift times the registers behind the gates.
.PHONY: handoff handoff-w
handoff: $(ICG_LIBS)
ifeq ($(HANDOFF_BANK_BUILD),$(BUILD)/$(HANDOFF_BANK_LEVEL))
	@$(MAKE) --no-print-directory -o $(BUILD)/$(HANDOFF_BANK_LEVEL)/final.odb $(HANDOFF_BANK_LEVEL)-abstract
endif
ifeq ($(HANDOFF_TOP_BUILD),$(BUILD)/$(HANDOFF_TOP_LEVEL))
	@$(MAKE) --no-print-directory -o $(BUILD)/$(HANDOFF_TOP_LEVEL)/final.odb $(HANDOFF_TOP_LEVEL)-abstract
endif
	@python3 scripts/handoff.py --build $(HANDOFF_BUILD) --bank-build $(HANDOFF_BANK_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	  --top-sdc-dir $(HANDOFF_TOP_SDC) $(if $(HANDOFF_TOP_STAGES),--top-stages $(HANDOFF_TOP_STAGES)) \
	  --bank-signoff $(HANDOFF_BANK_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF) --open '$(HANDOFF_OPEN)' \
	  --title '$(HANDOFF_TITLE)' $(if $(HANDOFF_NOTE),--note '$(HANDOFF_NOTE)') \
	  --port-libs '$(SLOW_LIBS) $(LIB_DIR)/fakeram_256x64.lib' \
	  --corner-libs 'SS=$(word 1,$(SLOW_LIBS)) TT=$(word 1,$(TYPICAL_LIBS)) FF=$(word 1,$(FAST_LIBS))' \
	  --cell-libs SS '$(call icg_libs,$(SLOW_LIBS))' --cell-libs TT '$(call icg_libs,$(TYPICAL_LIBS))' \
	  --cell-libs FF '$(call icg_libs,$(FAST_LIBS))' \
	  --sram-lib $(LIB_DIR)/fakeram_256x64.lib --sta $(STA) --jobs $(THREADS)

# W's views, in a folder of their own. They carry 3.0's module and cell names, since the function
# is 3.0's, so the manifest says that they replace 3.0's.
HANDOFF_W := HANDOFF=$(BUILD)/handoff-w HANDOFF_BANK_LEVEL=rmc_bank_w HANDOFF_TOP_LEVEL=rmc_top_w \
  HANDOFF_TITLE='Karakol-RMC hand-off views of derivative W (release 3.0W)' \
  HANDOFF_NOTE="These views replace those of release 3.0 under the same module and cell names (rmc_top, rmc_bank), so they must never be mixed with them in one chip."
handoff-w:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_W)

# the SDC check's cases on W's delivered SDCs
.PHONY: handoff-sdc-cases-w
handoff-sdc-cases-w:
	@$(MAKE) --no-print-directory handoff-sdc-cases HANDOFF=$(BUILD)/handoff-w

# The hand-off's SDC check must pass a delivered SDC and fail each bad copy for the reason
# given: a failing exit and the quoted text in its log. It reads the sessions of the last
# make handoff.
HANDOFF_CASES := $(HANDOFF).cases
handoff_job = $(HANDOFF).work/$(1).job.json
handoff_sdc_check = python3 scripts/handoff_sdc.py $(1) --sdc $(2) \
  --views $(3) --work $(HANDOFF_CASES)/$(4) --sta $(STA) > $(HANDOFF_CASES)/$(4).log 2>&1
define handoff_sdc_case
	@echo "case $(4): expecting a failure"
	@$(call handoff_sdc_check,$(1),$(2),$(3),$(4)); status=$$?; \
	grep FAIL $(HANDOFF_CASES)/$(4).log | cut -c1-160 | tail -n 3; \
	if [ $$status -ne 0 ] && grep -q '$(5)' $(HANDOFF_CASES)/$(4).log; then \
	  echo "case $(4): failed as it should"; \
	else \
	  echo "case $(4): NOT CAUGHT (exit $$status, no line '$(5)')"; exit 1; \
	fi
endef

.PHONY: handoff-sdc-cases
handoff-sdc-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@echo "case delivered: expecting a pass"
	@$(call handoff_sdc_check,$(call handoff_job,rmc_bank.func.SS),$(HANDOFF)/rmc_bank.func.SS.sdc,$(HANDOFF),delivered) \
	  && echo "case delivered: passed as it should" || (tail -n 3 $(HANDOFF_CASES)/delivered.log; exit 1)
	$(call handoff_sdc_case,$(call handoff_job,rmc_bank.func.SS),constraints/rmc_bank.func.sdc,$(HANDOFF),sourced,does not stand alone)
	@sed 's/{lkp_valid}/{lkp_vaild}/' $(HANDOFF)/rmc_bank.func.SS.sdc > $(HANDOFF_CASES)/wrong_port.sdc
	$(call handoff_sdc_case,$(call handoff_job,rmc_bank.func.SS),$(HANDOFF_CASES)/wrong_port.sdc,$(HANDOFF),wrong_port,port .lkp_vaild. not found)
	@sed '/set_output_delay.*{res_valid}/d' $(HANDOFF)/rmc_bank.func.SS.sdc > $(HANDOFF_CASES)/no_output_delay.sdc
	$(call handoff_sdc_case,$(call handoff_job,rmc_bank.func.SS),$(HANDOFF_CASES)/no_output_delay.sdc,$(HANDOFF),no_output_delay,unconstrained)
	@sed '/set_max_delay.*{rst_n}.*-to/d' $(HANDOFF)/rmc_top.func.SS.sdc > $(HANDOFF_CASES)/unmoved_bound.sdc
	$(call handoff_sdc_case,$(call handoff_job,rmc_top.func.SS),$(HANDOFF_CASES)/unmoved_bound.sdc,$(HANDOFF),unmoved_bound,port slacks differ)
	$(call handoff_sdc_case,$(call handoff_job,rmc_bank.func.SS),$(HANDOFF)/rmc_bank.func.SS.sdc,$(HANDOFF_CASES),no_views,is missing)
	@sed 's|$(ICG_LIB_DIR)/|$(LIB_DIR)/|g' $(call handoff_job,rmc_bank.shift.SS) > $(HANDOFF_CASES)/kit_libraries.job.json
	$(call handoff_sdc_case,$(HANDOFF_CASES)/kit_libraries.job.json,$(HANDOFF)/rmc_bank.shift.SS.sdc,$(HANDOFF),kit_libraries,unconstrained endpoints)

# A few registers behind one clock gate, timed with scan_en held at 1: every endpoint is timed
# with the generated sequential library, and the kit's must leave some unconstrained. A read mux
# beside a tie cell must pass with either, and a register behind an open input must fail.
ICG_SHIFT_KIT_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ICG_SHIFT_CELL_LIBS := $(filter-out $(ICG_SHIFT_KIT_LIB),$(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib))))
icg_shift_run = env ICG_SHIFT_LIB=$(1) ICG_SHIFT_TOP=$(2) ICG_SHIFT_CELL_LIBS='$(ICG_SHIFT_CELL_LIBS)' ICG_SHIFT_SCAN_EN=1 \
  $(STA) -no_init -exit -threads 1 tests/icg_shift/icg_shift.tcl > $(BUILD)/icg_shift/$(3).log 2>&1

.PHONY: check-icg-shift check-icg-shift-bad
check-icg-shift: $(call icg_libs,$(ICG_SHIFT_KIT_LIB))
	@mkdir -p $(BUILD)/icg_shift
	@$(call icg_shift_run,$<,icg_shift,generated); status=$$?; grep '^icg_shift:' $(BUILD)/icg_shift/generated.log; \
	if [ $$status -eq 0 ] && grep -q '^icg_shift: PASS' $(BUILD)/icg_shift/generated.log \
	  && grep -q '^read_mux A2 Y constant' $(BUILD)/icg_shift/generated.log; then \
	  echo "case generated library: passed as it should, with read_mux/A2 switched off by the tie"; \
	else \
	  echo "case generated library: FAILED (exit $$status)"; exit 1; \
	fi

check-icg-shift-bad: $(call icg_libs,$(ICG_SHIFT_KIT_LIB))
	@mkdir -p $(BUILD)/icg_shift
	@$(call icg_shift_run,$(ICG_SHIFT_KIT_LIB),icg_shift,kit); status=$$?; grep '^icg_shift:' $(BUILD)/icg_shift/kit.log; \
	if [ $$status -ne 0 ] && grep -qE '^icg_shift: [1-9][0-9]* unconstrained endpoints' $(BUILD)/icg_shift/kit.log; then \
	  echo "case kit library: failed as it should"; \
	else \
	  echo "case kit library: NOT CAUGHT (exit $$status)"; exit 1; \
	fi
	@$(call icg_shift_run,$<,icg_shift_open,open_input); status=$$?; grep '^icg_shift:' $(BUILD)/icg_shift/open_input.log; \
	if [ $$status -ne 0 ] && grep -qE '^icg_shift: .* endpoints without a setup or hold check \([^)]*open_stage/D' $(BUILD)/icg_shift/open_input.log; then \
	  echo "case open input: failed as it should"; \
	else \
	  echo "case open input: NOT CAUGHT (exit $$status, open_stage/D not reported)"; exit 1; \
	fi

# picture of the assembled top for the README: cell rows and SRAMs of every bank, from the merged GDS
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: layout-picture layout-picture-w
LAYOUT_GDS ?= $(BUILD)/rmc_top/final.gds
LAYOUT_PNG ?= doc/images/rmc_top.png
LAYOUT_WIDTH ?= 360
layout-picture: $(LAYOUT_GDS) scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(LAYOUT_GDS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(LAYOUT_PNG) $(LAYOUT_WIDTH)

# W's top, twice as wide as tall, at about the same number of pixels as 3.0's
layout-picture-w:
	@$(MAKE) --no-print-directory layout-picture LAYOUT_GDS=$(BUILD)/rmc_top_w/final.gds \
	  LAYOUT_PNG=doc/images/rmc_top_w.png LAYOUT_WIDTH=720

# Release 3.0 recovery targets: padding buffers on the banks' pins, SLVT shares, clock arrivals
# against 2.2 or the published figure, the SRAM paths against 2.2, and the flow's final slacks
# against the sign-off's. It reads make baseline-30 and both levels' open-timer final timing. A
# target missed and listed in runs/recovery-open.txt with its reason stands open; a listed target
# that is met fails the check until its row is removed.
RECOVERY_BASELINE ?= $(BUILD)/baseline30/baseline.json
recovery_check = python3 scripts/check_recovery.py --baseline-old runs/baseline-2.2.json --baseline-new $(1) \
  --top-def $(BUILD)/rmc_top/final.def --bank-report $(BUILD)/signoff/rmc_bank/report.json --top-report $(2) \
  --bank-flow $(BUILD)/rmc_bank/reports/final.sta.txt --top-flow $(BUILD)/rmc_top/reports/final.sta.txt \
  --integration doc/integration.rst --open $(or $(3),runs/recovery-open.txt)

.PHONY: check-recovery check-recovery-bad
check-recovery: rmc_bank-final-timing rmc_top-final-timing
	@$(call recovery_check,$(RECOVERY_BASELINE),$(BUILD)/signoff/rmc_top/report.json)

# A top whose clk arrives 11 ps later than in 2.2 at SS, with no figure published, a baseline
# without the SRAM clock gates' row, and an open list with a row for a target that is met must
# each fail for their own reason.
RECOVERY_CASES := $(BUILD)/recovery_cases
check-recovery-bad: rmc_bank-final-timing rmc_top-final-timing
	@mkdir -p $(RECOVERY_CASES)
	@python3 -c "import json,sys; r=json.load(open(sys.argv[1])); f=r['figures']; \
	  f['clock_arrival_clk_func_SS_ns'] = json.load(open(sys.argv[2]))['arrivals']['rmc_top clk SS'] / 1000 + 0.011; \
	  json.dump(r, open(sys.argv[3], 'w'))" $(BUILD)/signoff/rmc_top/report.json runs/baseline-2.2.json $(RECOVERY_CASES)/late_clock.json
	@python3 -c "import json,sys; b=json.load(open(sys.argv[1])); \
	  b['gates']['rmc_bank'] = {k: v for k, v in b['gates']['rmc_bank'].items() if 'u_sram' not in k}; \
	  json.dump(b, open(sys.argv[2], 'w'))" $(RECOVERY_BASELINE) $(RECOVERY_CASES)/no_sram_gates.json
	@if $(call recovery_check,$(RECOVERY_BASELINE),$(RECOVERY_CASES)/late_clock.json) > $(RECOVERY_CASES)/late_clock.log 2>&1; then \
	  echo "case late_clock: NOT CAUGHT"; exit 1; fi
	@grep -q '^FAIL  clk mean arrival at SS' $(RECOVERY_CASES)/late_clock.log \
	  && echo "case late_clock: failed as it should" || { echo "case late_clock: failed for another reason"; tail -3 $(RECOVERY_CASES)/late_clock.log; exit 1; }
	@if $(call recovery_check,$(RECOVERY_CASES)/no_sram_gates.json,$(BUILD)/signoff/rmc_top/report.json) > $(RECOVERY_CASES)/no_sram_gates.log 2>&1; then \
	  echo "case no_sram_gates: NOT CAUGHT"; exit 1; fi
	@grep -q 'no SRAM clock gate under gates' $(RECOVERY_CASES)/no_sram_gates.log \
	  && echo "case no_sram_gates: failed as it should" || { echo "case no_sram_gates: failed for another reason"; tail -3 $(RECOVERY_CASES)/no_sram_gates.log; exit 1; }
	@{ cat runs/recovery-open.txt; printf "padding buffers on the banks' pins\tlisted although it is met\n"; } > $(RECOVERY_CASES)/stale_row.txt
	@if $(call recovery_check,$(RECOVERY_BASELINE),$(BUILD)/signoff/rmc_top/report.json,$(RECOVERY_CASES)/stale_row.txt) > $(RECOVERY_CASES)/stale_row.log 2>&1; then \
	  echo "case stale_row: NOT CAUGHT"; exit 1; fi
	@grep -q "listed as open, but it is met" $(RECOVERY_CASES)/stale_row.log \
	  && echo "case stale_row: failed as it should" || { echo "case stale_row: failed for another reason"; tail -3 $(RECOVERY_CASES)/stale_row.log; exit 1; }

# Each clock's mean arrival at the top's port registers, as a column of the integration notes'
# arrival table publishes it, against the top's sign-off within 0.05 ps at every corner given:
# 3.0's in its notes, W's in W's own. The bad case moves clk 11 ps later at SS in a copy of the
# report, and must fail there.
ARRIVALS_DOC ?= doc/integration.rst
ARRIVALS_SIGNOFF ?= rmc_top
ARRIVALS_COLUMN ?= Release 3.0.4
ARRIVALS_W_DOC ?= doc/integration_w.rst
ARRIVALS_W_COLUMN ?= Release 3.0.4W
ARRIVALS_W := ARRIVALS_SIGNOFF=rmc_top_w ARRIVALS_DOC=$(ARRIVALS_W_DOC) ARRIVALS_COLUMN='$(ARRIVALS_W_COLUMN)'
ARRIVALS_CASE = $(BUILD)/cases/arrivals_$(ARRIVALS_SIGNOFF)
check_arrivals = python3 scripts/check_arrivals.py --report $(1) --integration $(ARRIVALS_DOC) --column '$(2)'

.PHONY: check-arrivals check-arrivals-w check-arrivals-bad check-arrivals-w-bad
check-arrivals:
	@$(call check_arrivals,$(BUILD)/signoff/$(ARRIVALS_SIGNOFF)/report.json,$(ARRIVALS_COLUMN))
check-arrivals-w:
	@$(MAKE) --no-print-directory check-arrivals $(ARRIVALS_W)
check-arrivals-w-bad:
	@$(MAKE) --no-print-directory check-arrivals-bad $(ARRIVALS_W)
check-arrivals-bad:
	@rm -rf $(ARRIVALS_CASE) && mkdir -p $(ARRIVALS_CASE)
	@python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['figures']['clock_arrival_clk_func_SS_ns'] += 0.011; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(BUILD)/signoff/$(ARRIVALS_SIGNOFF)/report.json $(ARRIVALS_CASE)/report.json
	@echo "case clk 11 ps later at SS: expecting a failure"
	@$(call check_arrivals,$(ARRIVALS_CASE)/report.json,$(ARRIVALS_COLUMN)) > $(ARRIVALS_CASE)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL|check_arrivals: FAIL' $(ARRIVALS_CASE)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL clk at SS' $(ARRIVALS_CASE)/check.log; then \
	  echo "case clk 11 ps later at SS: failed as it should"; \
	else \
	  echo "case clk 11 ps later at SS: NOT CAUGHT (exit $$status)"; exit 1; \
	fi
