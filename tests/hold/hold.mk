# Update hold during invalidate-all: the testbench's hold case on the
# sources, and on mutants of the hold that it must kill

HOLD_DIR ?= $(BUILD)/hold
HOLD_TEST := update_stream

.PHONY: hold-bench hold-mutants

# the hold case on the checkout's RTL, which must pass
$(HOLD_DIR)/bench/files.f: FORCE
	@$(call hold_files,.,$@)

hold-bench: $(HOLD_DIR)/bench/files.f
	@$(call hold_must_pass,$(call hold_sim,$<,$(HOLD_TEST)),$(HOLD_DIR)/bench/$(HOLD_TEST).log,hold-bench)
	@grep -E 'the sweep started at|is applied:|so resets start from' $(HOLD_DIR)/bench/$(HOLD_TEST).log

# Each mutant is a patch in tests/cases applied to a copy of rtl/, and the
# hold case must fail on it with the error line given here.
HOLD_MUTANTS := hold_dropped hold_kept hold_early hold_late hold_stage_reset
HOLD_REASON_hold_dropped := update taken at edge H\+[0-9]+, while the hold stands
HOLD_REASON_hold_kept := upd_ready first 1 after the hold at edge
HOLD_REASON_hold_early := last update before the hold taken at edge H\+7, expected H\+9
HOLD_REASON_hold_late := upd_ready 1 at edge H\+10, after the hold must have fallen
HOLD_REASON_hold_stage_reset := core reset of [4-7] cycles from H\+12: update 1 after the reset taken at edge
HOLD_MUTANT_DIR := $(HOLD_DIR)/mutants

.PRECIOUS: $(HOLD_MUTANT_DIR)/%/rtl/applied

$(HOLD_MUTANT_DIR)/%/rtl/applied: tests/cases/mutant_%.patch $(wildcard rtl/*.sv)
	@rm -rf $(HOLD_MUTANT_DIR)/$* && mkdir -p $(HOLD_MUTANT_DIR)/$*
	@cp -r rtl $(HOLD_MUTANT_DIR)/$*/
	@patch -p1 -s -d $(HOLD_MUTANT_DIR)/$* < $< || { echo "hold-mutants: $< does not apply"; exit 1; }
	@if diff -r -q rtl $(HOLD_MUTANT_DIR)/$*/rtl > /dev/null; then echo "hold-mutants: $< changes nothing"; exit 1; fi
	@echo "hold-mutants: applied $<" && touch $@

$(HOLD_MUTANT_DIR)/%/files.f: $(HOLD_MUTANT_DIR)/%/rtl/applied FORCE
	@$(call hold_files,$(HOLD_MUTANT_DIR)/$*,$@)

hold-mutants: $(foreach mutant,$(HOLD_MUTANTS),$(HOLD_MUTANT_DIR)/$(mutant)/files.f)
	@failed=0; \
	$(foreach mutant,$(HOLD_MUTANTS),( $(call hold_must_fail,$(call hold_sim,$(HOLD_MUTANT_DIR)/$(mutant)/files.f,$(HOLD_TEST)),$(HOLD_MUTANT_DIR)/$(mutant)/$(HOLD_TEST).log,$(HOLD_REASON_$(mutant)),hold-mutants $(mutant)) ) || failed=1;) \
	exit $$failed
