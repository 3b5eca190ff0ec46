# Release 2.2 testbench runs on the patched copy

R22_BENCH_DIR := $(BUILD)/tb22
R22_BENCH_RUNS := $(R22_SRC)/designs/rmc_top.json
R22_BENCH_CASE := update_stream

.PHONY: r22-bench r22-bench-verilator r22-bench-on-21 r22-mutants

# every run that the patched design description lists, on the 2.2 sources
$(R22_BENCH_DIR)/sim/files.f: $(R22_SRC)/applied FORCE
	@$(call sim22_files,$(R22_SRC),$(R22_SRC),$@)

r22-bench: $(R22_BENCH_DIR)/sim/files.f
	@$(call sim22_sim,$<,$(R22_BENCH_RUNS),$(R22_BENCH_DIR)/sim,r22-bench)

$(R22_BENCH_DIR)/verilator/rmc_tb: $(R22_BENCH_DIR)/sim/files.f $(R22_SRC)/applied
	@$(call sim22_verilate,$<,$(@D))

r22-bench-verilator: $(R22_BENCH_DIR)/verilator/rmc_tb
	@$(call sim22_verilator,$<,$(R22_BENCH_RUNS),$(R22_BENCH_DIR)/verilator/logs,r22-bench-verilator)

# The new case on the frozen 2.1 RTL must fail, because a stream of updates
# keeps the sweep from starting.
R22_ON_21_REASON := the sweep did not start within the bound
R22_ON_21_RTL := .

$(R22_BENCH_DIR)/on21/files.f: $(R22_SRC)/applied FORCE
	@$(call sim22_files,$(R22_ON_21_RTL),$(R22_SRC),$@)

r22-bench-on-21: $(R22_BENCH_DIR)/on21/files.f
	@$(call sim22_must_fail,$(call sim22_case,$<,$(R22_BENCH_CASE)),$(R22_BENCH_DIR)/on21/$(R22_BENCH_CASE).log,$(R22_ON_21_REASON),r22-bench-on-21)

# Each mutant of the hold, applied to a copy of the 2.2 RTL, must fail the
# new case in Verilator, for its own reason.
R22_MUTANTS := hold_dropped hold_kept
R22_MUTANT_REASON_hold_dropped := while the hold stands
R22_MUTANT_REASON_hold_kept := upd_ready first 1 after the hold at edge
R22_MUTANT_DIR := $(R22_BENCH_DIR)/mutants

.PRECIOUS: $(R22_MUTANT_DIR)/%/rtl/applied $(R22_MUTANT_DIR)/%/files.f $(R22_MUTANT_DIR)/%/verilator/rmc_tb

$(R22_MUTANT_DIR)/%/rtl/applied: $(R22_SRC)/applied tests/cases/mutant_%.patch
	@rm -rf $(R22_MUTANT_DIR)/$* && mkdir -p $(R22_MUTANT_DIR)/$*
	@cp -r $(R22_SRC)/rtl $(R22_MUTANT_DIR)/$*/
	@patch -p1 -s -d $(R22_MUTANT_DIR)/$* < tests/cases/mutant_$*.patch
	@echo "r22-mutants: applied tests/cases/mutant_$*.patch" && touch $@

$(R22_MUTANT_DIR)/%/files.f: $(R22_MUTANT_DIR)/%/rtl/applied FORCE
	@$(call sim22_files,$(R22_MUTANT_DIR)/$*,$(R22_SRC),$@)

$(R22_MUTANT_DIR)/%/verilator/rmc_tb: $(R22_MUTANT_DIR)/%/files.f $(R22_MUTANT_DIR)/%/rtl/applied
	@$(call sim22_verilate_quick,$<,$(@D))

r22-mutants: $(foreach mutant,$(R22_MUTANTS),$(R22_MUTANT_DIR)/$(mutant)/verilator/rmc_tb)
	@failed=0; \
	$(foreach mutant,$(R22_MUTANTS),( $(call sim22_must_fail,$(call sim22_binary_case,$(R22_MUTANT_DIR)/$(mutant)/verilator/rmc_tb,$(R22_BENCH_CASE)),$(R22_MUTANT_DIR)/$(mutant)/$(R22_BENCH_CASE).log,$(R22_MUTANT_REASON_$(mutant)),r22-mutants $(mutant)) ) || failed=1;) \
	exit $$failed
