# Simulator runs of the scan shift and four-state checks

SIM_EXE ?= poppy
FLOW_HOME ?= /opt/orfs/flow
DFT_DIR := $(BUILD)/dft
DFT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_RVT_CELLS := $(addprefix $(DFT_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
DFT_LVT_CELLS := $(subst _RVT_,_LVT_,$(patsubst $(DFT_CELL_DIR)/%,$(DFT_DIR)/cells/%,$(DFT_RVT_CELLS)))
DFT_SLVT_CELLS := $(subst _RVT_,_SLVT_,$(patsubst $(DFT_CELL_DIR)/%,$(DFT_DIR)/cells/%,$(DFT_RVT_CELLS)))
DFT_CELLS := $(DFT_RVT_CELLS) $(DFT_LVT_CELLS) $(DFT_SLVT_CELLS)
DFT_MACRO := fakeram_256x64=tb/rmc_fault_pkg.sv:tb/fakeram_256x64.sv

# One thread and a fixed seed, so that runs repeat exactly. Netlists run
# without their specify blocks, from X.
DFT_NETLIST_SIM = $(SIM_EXE) sim -nospecify --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
  --top {top} -f {files}
DFT_RTL_SIM = $(SIM_EXE) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
  --top {top} -f {files} +cycles={cycles} {plusargs}

.PHONY: check-scan check-scan-bank check-scan-top check-fourstate check-fourstate-rtl \
  check-fourstate-netlist check-dft-cases

# The kit models its RVT cells only. LVT and SLVT cells differ in threshold,
# not in function, so they take renamed copies of the RVT models, made
# outside the repository.
$(DFT_DIR)/cells/vt.stamp: $(DFT_RVT_CELLS)
	@mkdir -p $(@D)
	@for file in $(DFT_RVT_CELLS); do \
	  name=$$(basename $$file); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$${name/_RVT_/_LVT_}; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$${name/_RVT_/_SLVT_}; \
	done
	@touch $@

# scan shift through every chain of the routed netlists; SCAN_STAGE=place
# takes the placed ones
SCAN_STAGE ?= final
SCAN_BANK_NETLIST ?= $(BUILD)/rmc_bank/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(BUILD)/rmc_top/final.v
SCAN_TOP_BANK_NETLIST ?= $(BUILD)/rmc_bank/final.v
SCAN_BANK_OUT ?= $(DFT_DIR)/scan/rmc_bank
SCAN_TOP_OUT ?= $(DFT_DIR)/scan/rmc_top

SCAN_COMMON = --cells $(DFT_CELLS) --macro $(DFT_MACRO) --simulate '$(DFT_NETLIST_SIM)'
SCAN_BANK = python3 scripts/scan_shift.py --top rmc_bank --netlist $(SCAN_BANK_NETLIST) \
  --clock clk --hold scan_en=1 --hold rst=0 --domain 0-1=clk --out $(SCAN_BANK_OUT) $(SCAN_COMMON)
SCAN_TOP = python3 scripts/scan_shift.py --top rmc_top --netlist $(SCAN_TOP_NETLIST) \
  --block $(SCAN_TOP_BANK_NETLIST) --clock clk --clock reg_clk \
  --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold reg_rst_n=1 \
  --domain 0-18=clk --domain 19=reg_clk --block-chains 0-15 --out $(SCAN_TOP_OUT) $(SCAN_COMMON)

check-scan-bank: $(DFT_DIR)/cells/vt.stamp
	@$(SCAN_BANK)

check-scan-top: $(DFT_DIR)/cells/vt.stamp
	@$(SCAN_TOP)

check-scan: $(DFT_DIR)/cells/vt.stamp
	@status=0; \
	$(SCAN_BANK) || status=1; \
	$(SCAN_TOP) || status=1; \
	exit $$status

# four-state reset of the top's RTL and of its routed netlist over the banks'
FOURSTATE_RTL_DIR ?= rtl
FOURSTATE_RTL = $(FOURSTATE_RTL_DIR)/rmc_pkg.sv \
  $(filter-out $(FOURSTATE_RTL_DIR)/rmc_pkg.sv,$(sort $(wildcard $(FOURSTATE_RTL_DIR)/*.sv)))
FOURSTATE_CYCLES ?= 600
FOURSTATE_TOP_NETLIST ?= $(BUILD)/rmc_top/final.v
FOURSTATE_BANK_NETLIST ?= $(BUILD)/rmc_bank/final.v
FOURSTATE_RTL_OUT ?= $(DFT_DIR)/fourstate/rtl
FOURSTATE_NETLIST_OUT ?= $(DFT_DIR)/fourstate/netlist

FOURSTATE_RTL_ARGS = --sources $(FOURSTATE_RTL) $(DFT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(DFT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(DFT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  tb/rmc_fault_pkg.sv tb/fakeram_256x64.sv --bench scripts/fourstate_tb.sv --cycles $(FOURSTATE_CYCLES) \
  --simulate '$(DFT_RTL_SIM)'
FOURSTATE_RUN_RTL = python3 scripts/fourstate.py --label "rmc_top RTL from $(FOURSTATE_RTL_DIR)" \
  --out $(FOURSTATE_RTL_OUT) $(FOURSTATE_RTL_ARGS) && \
  python3 scripts/fourstate.py --label "rmc_top RTL from $(FOURSTATE_RTL_DIR), payload unknown" \
  --out $(FOURSTATE_RTL_OUT)/payload_x --payload-x $(FOURSTATE_RTL_ARGS)
FOURSTATE_RUN_NETLIST = python3 scripts/fourstate.py --label "rmc_top netlist $(FOURSTATE_TOP_NETLIST)" \
  --sources $(DFT_CELLS) tb/rmc_fault_pkg.sv tb/fakeram_256x64.sv $(FOURSTATE_BANK_NETLIST) \
  $(FOURSTATE_TOP_NETLIST) --bench scripts/fourstate_tb.sv --cycles $(FOURSTATE_CYCLES) \
  --out $(FOURSTATE_NETLIST_OUT) --simulate '$(DFT_NETLIST_SIM) +cycles={cycles} {plusargs}'

check-fourstate-rtl:
	@$(FOURSTATE_RUN_RTL)

check-fourstate-netlist: $(DFT_DIR)/cells/vt.stamp
	@$(FOURSTATE_RUN_NETLIST)

check-fourstate: $(DFT_DIR)/cells/vt.stamp
	@status=0; \
	$(FOURSTATE_RUN_RTL) || status=1; \
	$(FOURSTATE_RUN_NETLIST) || status=1; \
	exit $$status

# Each check must fail on its bad inputs under tests/cases, for the reason
# given: a failing exit and the quoted line in its log.
DFT_CASES := $(DFT_DIR)/cases
define expect_failure
	@echo "case $(1): expecting a failure"
	@$(2) > $(DFT_CASES)/$(1).log 2>&1; status=$$?; \
	tail -n 4 $(DFT_CASES)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(DFT_CASES)/$(1).log; then \
	  echo "case $(1): failed as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (exit $$status, no line '$(3)')"; exit 1; \
	fi
endef

DFT_CASE_BANK_NETLIST ?= $(BUILD)/rmc_bank/final.v
check-dft-cases: $(DFT_DIR)/cells/vt.stamp
	@mkdir -p $(DFT_CASES)
	@python3 tests/cases/scan_broken_chain.py si $(DFT_CASE_BANK_NETLIST) $(DFT_CASES)/scan_si.v
	$(call expect_failure,scan_si,$(MAKE) --no-print-directory check-scan-bank \
	  SCAN_BANK_NETLIST=$(DFT_CASES)/scan_si.v SCAN_BANK_OUT=$(DFT_CASES)/scan_si,scan loads after)
	@python3 tests/cases/scan_broken_chain.py se $(DFT_CASE_BANK_NETLIST) $(DFT_CASES)/scan_se.v
	$(call expect_failure,scan_se,$(MAKE) --no-print-directory check-scan-bank \
	  SCAN_BANK_NETLIST=$(DFT_CASES)/scan_se.v SCAN_BANK_OUT=$(DFT_CASES)/scan_se,without SE held at 1)
	@tests/cases/fourstate_no_reset.sh $(DFT_CASES)/fourstate_no_reset
	$(call expect_failure,fourstate_no_reset,$(MAKE) --no-print-directory check-fourstate-rtl \
	  FOURSTATE_RTL_DIR=$(DFT_CASES)/fourstate_no_reset/rtl \
	  FOURSTATE_RTL_OUT=$(DFT_CASES)/fourstate_no_reset/run,SIGNAL req0_ready unknown)

# The same checks on the wide derivative's netlists. Its sources are 3.0's, so the four-state run
# of the RTL is not repeated, and its bad case is a copy of W's top netlist in which the
# CTRL.ENABLE register loads an unknown.
W_SCAN = SCAN_BANK_NETLIST=$(BUILD)/rmc_bank_w/$(SCAN_STAGE).v SCAN_TOP_NETLIST=$(BUILD)/rmc_top_w/final.v \
  SCAN_TOP_BANK_NETLIST=$(BUILD)/rmc_bank_w/final.v SCAN_BANK_OUT=$(DFT_DIR)/scan/rmc_bank_w \
  SCAN_TOP_OUT=$(DFT_DIR)/scan/rmc_top_w
W_FOURSTATE = FOURSTATE_TOP_NETLIST=$(BUILD)/rmc_top_w/final.v FOURSTATE_BANK_NETLIST=$(BUILD)/rmc_bank_w/final.v
W_DFT_CASES := $(DFT_DIR)/cases_w

.PHONY: check-scan-w check-fourstate-w check-dft-cases-w
check-scan-w: $(DFT_DIR)/cells/vt.stamp
	@$(MAKE) --no-print-directory check-scan $(W_SCAN)

check-fourstate-w: $(DFT_DIR)/cells/vt.stamp
	@$(MAKE) --no-print-directory check-fourstate-netlist $(W_FOURSTATE) \
	  FOURSTATE_NETLIST_OUT=$(DFT_DIR)/fourstate/netlist_w

check-dft-cases-w: $(DFT_DIR)/cells/vt.stamp
	@mkdir -p $(DFT_CASES) $(W_DFT_CASES)
	@python3 tests/cases/scan_broken_chain.py si $(BUILD)/rmc_bank_w/final.v $(W_DFT_CASES)/scan_si.v
	$(call expect_failure,scan_si_w,$(MAKE) --no-print-directory check-scan-bank $(W_SCAN) \
	  SCAN_BANK_NETLIST=$(W_DFT_CASES)/scan_si.v SCAN_BANK_OUT=$(W_DFT_CASES)/scan_si,scan loads after)
	@python3 tests/cases/scan_broken_chain.py se $(BUILD)/rmc_bank_w/final.v $(W_DFT_CASES)/scan_se.v
	$(call expect_failure,scan_se_w,$(MAKE) --no-print-directory check-scan-bank $(W_SCAN) \
	  SCAN_BANK_NETLIST=$(W_DFT_CASES)/scan_se.v SCAN_BANK_OUT=$(W_DFT_CASES)/scan_se,without SE held at 1)
	@python3 tests/cases/fourstate_netlist_x.py $(BUILD)/rmc_top_w/final.v $(W_DFT_CASES)/fourstate_x.v
	$(call expect_failure,fourstate_x_w,$(MAKE) --no-print-directory check-fourstate-netlist $(W_FOURSTATE) \
	  FOURSTATE_TOP_NETLIST=$(W_DFT_CASES)/fourstate_x.v FOURSTATE_NETLIST_OUT=$(W_DFT_CASES)/fourstate_x,SIGNAL req0_ready unknown)
