# Register clock gating: equivalence with the sources before gating, and the
# enabled registers left on the ungated clocks

GATING_DIR ?= $(BUILD)/gating-checks
# the last commit before the register gating, whose gated files are the reference, and the
# functional changes made to those files since, applied to it
GATING_BASE := 3d3a2fb
GATING_PATCHES := tests/gating/miss_buffer_pass.patch tests/gating/miss_buffer_held.patch
GATING_PATCH_ARGS := $(addprefix --gold-patch ,$(GATING_PATCHES))
GATING_LIMITS_BANK := u_miss_buffer=4
GATING_LIMITS_TOP := u_table_port=9 u_update_port=48 u_regs=4
GATING_GOLD_FILES := rmc_miss_buffer.sv rmc_table_port.sv rmc_update_port.sv rmc_regs.sv

.PHONY: gating-prove gating-prove-bad gating-registers gating-registers-bad gating-depth gating-duty

# every gated unit equal to its sources before gating, with scan_en at 0
gating-prove:
	@python3 tests/gating/prove_gating.py --base $(GATING_BASE) $(GATING_PATCH_ARGS) --out $(GATING_DIR)/prove

# A copy whose match register loads in the apply state instead of the match
# state must fail the proof on that register.
gating-prove-bad:
	@rm -rf $(GATING_DIR)/bad && mkdir -p $(GATING_DIR)/bad && cp -r rtl $(GATING_DIR)/bad/rtl
	@sed -i 's/\.enable   (svc_state == SVC_MATCH),/.enable   (svc_state == SVC_APPLY),/' $(GATING_DIR)/bad/rtl/rmc_miss_buffer.sv
	@if cmp -s rtl/rmc_miss_buffer.sv $(GATING_DIR)/bad/rtl/rmc_miss_buffer.sv; then \
	  echo "gating-prove-bad: the bad copy is the same as rtl/"; exit 1; fi
	@if python3 tests/gating/prove_gating.py --base $(GATING_BASE) $(GATING_PATCH_ARGS) --rtl $(GATING_DIR)/bad/rtl \
	    --out $(GATING_DIR)/bad/prove --unit rmc_bank > $(GATING_DIR)/bad/prove.log 2>&1; then \
	  echo "gating-prove-bad: the proof passed on a wrong enable"; exit 1; \
	elif grep -q 'Unproven .*svc_match' $(GATING_DIR)/bad/prove.log; then \
	  echo "gating-prove-bad: fails on svc_match as it must"; \
	else \
	  echo "gating-prove-bad: failed for another reason ($(GATING_DIR)/bad/prove.log)"; tail -3 $(GATING_DIR)/bad/prove.log; exit 1; \
	fi

# enabled registers left on an ungated clock, unit by unit, in each level's synthesis
gating-registers: $(BUILD)/rmc_bank/synth.v $(BUILD)/rmc_top/synth.v
	@python3 tests/gating/register_report.py $(BUILD)/rmc_bank/synth.v --top rmc_bank \
	  --cells $(BUILD)/rmc_bank/synth.cells.rpt $(addprefix --unit ,$(GATING_LIMITS_BANK))
	@python3 tests/gating/register_report.py $(BUILD)/rmc_top/synth.v --top rmc_top \
	  --cells $(BUILD)/rmc_top/synth.cells.rpt $(addprefix --unit ,$(GATING_LIMITS_TOP))

# The bank synthesized from its sources before gating, with the later functional changes,
# must fail the same limit.
$(GATING_DIR)/gold/rtl/stamp: $(GATING_PATCHES)
	@rm -rf $(GATING_DIR)/gold/rtl && mkdir -p $(GATING_DIR)/gold/rtl && cp rtl/*.sv $(GATING_DIR)/gold/rtl/
	@for file in $(GATING_GOLD_FILES); do \
	  git show $(GATING_BASE):rtl/$$file > $(GATING_DIR)/gold/rtl/$$file || exit 1; \
	done
	@for patch in $(GATING_PATCHES); do \
	  patch -s -p1 -d $(GATING_DIR)/gold/rtl -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

gating-registers-bad: $(GATING_DIR)/gold/rtl/stamp
	@$(MAKE) --no-print-directory BUILD=$(GATING_DIR)/gold \
	  'rmc_bank.RTL=$(addprefix $(GATING_DIR)/gold/rtl/,$(notdir $(rmc_bank.RTL)))' rmc_bank-synth
	@if python3 tests/gating/register_report.py $(GATING_DIR)/gold/rmc_bank/synth.v --top rmc_bank \
	    $(addprefix --unit ,$(GATING_LIMITS_BANK)); then \
	  echo "gating-registers-bad: the ungated bank passed the limit"; exit 1; \
	else \
	  echo "gating-registers-bad: the ungated bank fails the limit, as it must"; \
	fi

# logic levels in front of each clock gate's enable
gating-depth: $(BUILD)/rmc_bank/synth.v $(BUILD)/rmc_top/synth.v
	@python3 tests/gating/enable_depth.py $(BUILD)/rmc_bank/synth.v --module rmc_bank --gate 'u_miss_buffer'
	@python3 tests/gating/enable_depth.py $(BUILD)/rmc_top/synth.v --module rmc_top --gate 'u_table_port|u_regs'
	@python3 tests/gating/enable_depth.py $(BUILD)/rmc_top/synth.v --module rmc_update_port

# enable duty of every clock gate on the workload run, by group
$(GATING_DIR)/duty/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS) tests/gating/gate_duty.sv > $@

# The probes print after the bench's verdict, so the verdict is looked for
# anywhere in the log.
gating-duty: $(GATING_DIR)/duty/files.f
	@echo "gating-duty: workload run with a probe in every clock gate"
	@$(call hold_sim,$<,workload) > $(GATING_DIR)/duty/workload.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(GATING_DIR)/duty/workload.log || \
	   grep -q 'BENCH FAIL' $(GATING_DIR)/duty/workload.log; then \
	  echo "gating-duty: the workload run failed, exit $$status ($(GATING_DIR)/duty/workload.log)"; exit 1; \
	fi
	@python3 tests/gating/gate_duty.py $(GATING_DIR)/duty/workload.log
