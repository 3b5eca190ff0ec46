# Simulator commands for the testbench of a patched source tree

# The RTL comes from one tree and the benches from another, so that the 2.2
# bench can also run on the frozen 2.1 RTL. The list is written again only
# when it changes, so that a build that reads it is not redone.
# $(call sim22_files,RTL_TREE,BENCH_TREE,LIST)
sim22_files = mkdir -p $(dir $(3)) && printf '%s\n' $(1)/rtl/rmc_pkg.sv \
  $(filter-out %/rmc_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
  $(addprefix $(2)/,model/rmc_model_pkg.sv tb/rmc_fault_pkg.sv tb/fakeram_256x64.sv tb/rmc_tb.sv) \
  $(SIM_CELLS) > $(3).new && { cmp -s $(3).new $(3) && rm $(3).new || mv $(3).new $(3); }

# Read the runs of a design description, one plusargs entry a line. An
# empty list stops the caller.
# $(call sim22_runs,DESIGN_JSON)
sim22_runs = runs=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(1)) && [ -n "$$runs" ] || { echo "no runs listed in $(1)"; exit 1; }

# the name that the sign-off gives a run: +test=mixed +seed=2 is test=mixed,seed=2
sim22_name = name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')

# One run passes when the simulator exits 0 and the log ends with BENCH PASS.
sim22_passed = [ $$status -eq 0 ] && grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH PASS'

# Every listed run in the simulator, compiled and run at once.
# $(call sim22_sim,FILE_LIST,DESIGN_JSON,LOG_DIR,LABEL)
define sim22_sim
$(call sim22_runs,$(2)); mkdir -p $(3); failed=0; \
while read -r args; do \
  $(sim22_name); log=$(3)/$$name.log; \
  $(SIM_EXE) sim -f $(1) --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 --timescale 1ns/1ps \
    $$args $(SIM_PERIOD) > $$log 2>&1; \
  status=$$?; \
  if $(sim22_passed); then echo "$(4): $$name passed"; \
  else echo "$(4): $$name FAILED ($$log)"; grep -m 3 '^ERROR' $$log; failed=1; fi; \
done <<< "$$runs"; \
exit $$failed
endef

# Build the bench in Verilator, as the sign-off builds it.
# $(call sim22_verilate,FILE_LIST,BUILD_DIR)
sim22_verilate = rm -rf $(2) && mkdir -p $(2) && \
  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
  --top rmc_tb -f $(1) -Mdir $(2) -o rmc_tb $(3) > $(2)/build.log 2>&1 || \
  { echo "the bench did not build ($(2)/build.log)"; grep -m 5 '%Error' $(2)/build.log; exit 1; }

# The same build without optimization, for copies that run one case. It
# takes about a minute against seven or more, and the run three times as long.
sim22_verilate_quick = $(call sim22_verilate,$(1),$(2),-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

# Every listed run of a Verilator build, with their total time.
# $(call sim22_verilator,BINARY,DESIGN_JSON,LOG_DIR,LABEL)
define sim22_verilator
$(call sim22_runs,$(2)); mkdir -p $(3); failed=0; start=$$(date +%s.%N); \
while read -r args; do \
  $(sim22_name); log=$(3)/$$name.log; \
  run_start=$$(date +%s.%N); \
  $(1) $$args $(SIM_PERIOD) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
  if $(sim22_passed); then echo "$(4): $$name passed ($$seconds s)"; \
  else echo "$(4): $$name FAILED ($$log)"; grep -m 3 '^ERROR' $$log; failed=1; fi; \
done <<< "$$runs"; \
echo "$(4): all runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
exit $$failed
endef

# One run that must fail, and for the reason given: its log must end with
# BENCH FAIL and hold an error line that matches REASON.
# $(call sim22_must_fail,COMMAND,LOG,REASON,LABEL)
define sim22_must_fail
mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; \
log=$(2); \
if grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "$(4): BENCH PASS, but the run must fail ($$log)"; exit 1; fi; \
if ! grep -v '^-' $$log | tail -n 1 | grep -qx 'BENCH FAIL'; then echo "$(4): the run ended without a verdict ($$log)"; tail -n 3 $$log; exit 1; fi; \
echo "$(4): first error: $$(grep -m 1 '^ERROR' $$log)"; \
reason=$$(grep -m 1 -E '^ERROR.*($(3))' $$log); \
if [ -z "$$reason" ]; then echo "$(4): failed, but no error line matches '$(3)' ($$log)"; exit 1; fi; \
echo "$(4): reason: $$reason"; \
echo "$(4): fails as it must"
endef

# the new case of 2.2 in the simulator: $(call sim22_case,FILE_LIST,TEST)
sim22_case = $(SIM_EXE) sim -f $(1) --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 --timescale 1ns/1ps \
  +test=$(2) $(SIM_PERIOD)

# the new case of 2.2 on a Verilator build: $(call sim22_binary_case,BINARY,TEST)
sim22_binary_case = $(1) +test=$(2) $(SIM_PERIOD)
