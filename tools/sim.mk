# Simulator commands for the top-level testbench

SIM_EXE ?= poppy
VERILATOR ?= verilator
SIM_DIR := $(BUILD)/tb

# sources in compile order; the clock gate and reset-select cells come from the kit
SIM_RTL := rtl/rmc_pkg.sv $(filter-out %/rmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := model/rmc_model_pkg.sv tb/rmc_fault_pkg.sv tb/fakeram_256x64.sv tb/rmc_tb.sv
SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v \
  SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
SIM_PERIOD := +period_ns=0.8
SIM_SEED ?= 1

# the bench's runs as the sign-off names them: test=NAME,seed=N gives +test=NAME +seed=N
SIM_RUNS := basic update_race release_starve invalidate_all reset_core reset_reg reset_both parity \
            update_burst latency workload mixed,seed=2

.PHONY: sim sim-one sim-random sim-verilator

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS) > $@

# every run in the simulator; a run passes when its last line is BENCH PASS
# and the simulator saw no failed assertion
sim: $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$${run%%,*}.log; \
	  args="+test=$${run//,/ +}"; \
	  $(SIM_EXE) sim -f $(SIM_DIR)/files.f --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --timescale 1ns/1ps $$args $(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^-' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then echo "sim: $$run passed"; \
	  else echo "sim: $$run FAILED ($$log)"; failed=1; fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# one run: make sim-one RUN=parity
sim-one: $(SIM_DIR)/files.f
	$(SIM_EXE) sim -f $(SIM_DIR)/files.f --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	  --timescale 1ns/1ps +test=$(RUN) $(SIM_PERIOD)

# every run from a random start state of the design
sim-random: $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$${run%%,*}.random.log; \
	  args="+test=$${run//,/ +}"; \
	  $(SIM_EXE) sim -f $(SIM_DIR)/files.f --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --timescale 1ns/1ps --two-state=random:$(SIM_SEED) --two-state-module rmc_top \
	    $$args $(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^-' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then echo "sim-random: $$run passed"; \
	  else echo "sim-random: $$run FAILED ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# the same runs in Verilator, as the sign-off builds them, with their total time
$(SIM_DIR)/verilator/rmc_tb: $(SIM_DIR)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top rmc_tb -f $(SIM_DIR)/files.f -Mdir $(SIM_DIR)/verilator -o rmc_tb > $(SIM_DIR)/verilator.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/rmc_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$${run%%,*}.verilator.log; \
	  args="+test=$${run//,/ +}"; \
	  $(SIM_DIR)/verilator/rmc_tb $$args $(SIM_PERIOD) > $$log 2>&1; \
	  if grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "sim-verilator: $$run passed"; \
	  else echo "sim-verilator: $$run FAILED ($$log)"; failed=1; fi; \
	done; \
	echo "sim-verilator: all runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed
