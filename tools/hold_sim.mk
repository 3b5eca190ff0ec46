# Simulator commands of the update-hold cases

# Sources with the RTL of one tree (the checkout or a mutant's copy) and the
# benches of the checkout. The list is written again only when it changes,
# so that nothing that reads it is redone.
# $(call hold_files,RTL_TREE,LIST)
hold_files = mkdir -p $(dir $(2)) && printf '%s\n' $(1)/rtl/rmc_pkg.sv \
  $(filter-out %/rmc_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) $(SIM_BENCH) $(SIM_CELLS) > $(2).new && \
  { cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2); }

# One test of the testbench, compiled and run at once on one thread.
# $(call hold_sim,FILE_LIST,TEST)
hold_sim = $(SIM_EXE) sim -f $(1) --top rmc_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 --timescale 1ns/1ps \
  +test=$(2) $(SIM_PERIOD)

# The verdict is the last line of the log that the simulator's own lines
# (which begin with a dash) leave.
hold_verdict = grep -v '^-' $(1) | tail -n 1

# One run that must pass: the simulator exits 0 and the log ends with BENCH PASS.
# $(call hold_must_pass,COMMAND,LOG,LABEL)
define hold_must_pass
mkdir -p $(dir $(2)); start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && $(call hold_verdict,$(2)) | grep -qx 'BENCH PASS'; then \
  echo "$(3): passed in $$seconds s ($(2))"; \
else \
  echo "$(3): FAILED in $$seconds s, exit $$status ($(2))"; grep -m 5 '^ERROR' $(2); $(call hold_verdict,$(2)); exit 1; \
fi
endef

# One run that must fail, and for the reason given: the simulator exits
# non-zero or the log ends with BENCH FAIL, and an error line matches REASON
# (an extended regular expression).
# $(call hold_must_fail,COMMAND,LOG,REASON,LABEL)
define hold_must_fail
mkdir -p $(dir $(2)); start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && $(call hold_verdict,$(2)) | grep -qx 'BENCH PASS'; then \
  echo "$(4): BENCH PASS in $$seconds s, but the run must fail ($(2))"; exit 1; \
fi; \
if ! $(call hold_verdict,$(2)) | grep -qx 'BENCH FAIL'; then \
  echo "$(4): the run ended without a verdict, exit $$status ($(2))"; tail -n 3 $(2); exit 1; \
fi; \
echo "$(4): first error: $$(grep -m 1 '^ERROR' $(2))"; \
reason=$$(grep -m 1 -E '^ERROR.*($(3))' $(2)); \
if [ -z "$$reason" ]; then echo "$(4): failed in $$seconds s, but no error line matches '$(3)' ($(2))"; exit 1; fi; \
echo "$(4): reason: $$reason"; \
echo "$(4): fails as it must, in $$seconds s"
endef
