# Reset release edges of the core and register ports

EDGES_DIR ?= $(BUILD)/edges
EDGES_PERIOD := +period_ns=0.8
EDGES_RUNS := core reg
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow

# sources in compile order; the reset-select and clock gate cells come from the kit
# sources and bench of another tree (a patched copy) with EDGES_TREE
EDGES_TREE ?= .
EDGES_RTL := $(EDGES_TREE)/rtl/rmc_pkg.sv $(filter-out %/rmc_pkg.sv,$(sort $(wildcard $(EDGES_TREE)/rtl/*.sv)))
EDGES_BENCH := tb/rmc_fault_pkg.sv tb/fakeram_256x64.sv $(EDGES_TREE)/tests/reset_edges/rmc_reset_edges_tb.sv
EDGES_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v \
  SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

# Run one test of the bench: $(call edges_run,FILE_LIST,TEST,LOG). It passes
# when the simulator exits 0 and the last line of the log is BENCH PASS.
edges_run = [ -n "$(strip $(call EDGES_SIM,x))" ] || { echo "edges: no simulator command"; exit 1; }; \
  $(call EDGES_SIM,$(1),+test=$(2) $(EDGES_PERIOD)) > $(3) 2>&1; \
  status=$$?; last=$$(grep -v '^-' $(3) | tail -n 1); \
  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

.PHONY: edges edges-verilator edges-bad

$(EDGES_DIR)/good/files.f: $(EDGES_RTL) $(EDGES_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(EDGES_RTL) $(EDGES_BENCH) $(EDGES_CELLS) > $@

# the tests that the interface and the RTL agree on
edges: $(EDGES_DIR)/good/files.f
	@failed=0; \
	for test in $(EDGES_RUNS); do \
	  log=$(EDGES_DIR)/good/$$test.log; \
	  if $(call edges_run,$<,$$test,$$log); then echo "edges: $$test passed"; \
	  else echo "edges: $$test FAILED ($$log)"; grep '^ERROR' $$log; failed=1; fi; \
	done; \
	exit $$failed

# the same tests in Verilator, built as the sign-off builds a bench
$(EDGES_DIR)/verilator/rmc_reset_edges_tb: $(EDGES_DIR)/good/files.f
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top rmc_reset_edges_tb -f $< -Mdir $(@D) -o rmc_reset_edges_tb > $(EDGES_DIR)/verilator.log 2>&1

edges-verilator: $(EDGES_DIR)/verilator/rmc_reset_edges_tb
	@failed=0; \
	for test in $(EDGES_RUNS); do \
	  log=$(EDGES_DIR)/verilator/$$test.log; \
	  $< +test=$$test $(EDGES_PERIOD) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "edges-verilator: $$test passed"; \
	  else echo "edges-verilator: $$test FAILED ($$log)"; grep '^ERROR' $$log; failed=1; fi; \
	done; \
	exit $$failed

# Copies of the synchronizer that release one edge early or late, each with
# the test that must catch it and the port that must show it. The core and
# notice copies change only the core's instance (LEAD = 2), the register copy
# only the other. An early notice opens the write readies a reg_clk edge early
# when the edge before the rise is a reg_clk edge.
EDGES_BAD := core_early core_late notice_early reg_early
EDGES_EDIT_core_early := s/\.A (functional_notice),/.A (functional_notice \& stage1),/
EDGES_EDIT_core_late := s/\.A (functional_notice),/.A (functional_notice | stage3),/
EDGES_EDIT_notice_early := s/\.B (functional_notice),/.B (functional_notice \& stage1),/
EDGES_EDIT_reg_early := s/assign functional_reset = functional_notice;/assign functional_reset = functional_notice \& stage1;/
EDGES_TEST_core_early := core
EDGES_TEST_core_late := core
EDGES_TEST_notice_early := core
EDGES_TEST_reg_early := reg
EDGES_PORT_core_early := tbl_fill_ready
EDGES_PORT_core_late := upd_ready
EDGES_PORT_notice_early := axi_awready
EDGES_PORT_reg_early := axi_arready

$(EDGES_DIR)/%/rmc_reset_sync.sv: $(EDGES_TREE)/rtl/rmc_reset_sync.sv
	@mkdir -p $(@D)
	@sed '$(EDGES_EDIT_$*)' $< > $@
	@if cmp -s $< $@; then echo "edges-bad: the edit for $* changed nothing"; rm -f $@; exit 1; fi

$(EDGES_DIR)/%/files.f: $(EDGES_DIR)/%/rmc_reset_sync.sv $(EDGES_RTL) $(EDGES_BENCH)
	@printf '%s\n' $(patsubst $(EDGES_TREE)/rtl/rmc_reset_sync.sv,$(EDGES_DIR)/$*/rmc_reset_sync.sv,$(EDGES_RTL)) \
	  $(EDGES_BENCH) $(EDGES_CELLS) > $@

# every copy must fail, on its port
edges-bad: $(foreach case,$(EDGES_BAD),$(EDGES_DIR)/$(case)/rmc_reset_sync.sv $(EDGES_DIR)/$(case)/files.f)
	@failed=0; \
	$(foreach case,$(EDGES_BAD), \
	log=$(EDGES_DIR)/$(case)/$(EDGES_TEST_$(case)).log; \
	if $(call edges_run,$(EDGES_DIR)/$(case)/files.f,$(EDGES_TEST_$(case)),$$log); then \
	  echo "edges-bad: $(case) passed, the bench cannot see it"; failed=1; \
	elif grep -q '^ERROR.*first handshake on $(EDGES_PORT_$(case)) ' $$log; then \
	  echo "edges-bad: $(case) fails, as it must"; grep -m 1 '^ERROR.*$(EDGES_PORT_$(case)) ' $$log; \
	else echo "edges-bad: $(case) failed without a wrong edge on $(EDGES_PORT_$(case)) ($$log)"; failed=1; fi;) \
	exit $$failed
