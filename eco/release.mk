# Release 2.2: the update hold as a metal-only change of the top on the 2.1 base

R22_DIR := $(BUILD)/r22
R22_SRC := $(R22_DIR)/src
R22_RTL_PATCH := eco/upd_hold.patch
R22_BENCH_PATCH := $(wildcard eco/upd_hold.bench.patch)
R22_PATCHES := $(R22_RTL_PATCH) $(R22_BENCH_PATCH)

# frozen files that the patches change, copied before they are applied
R22_TREE := rtl tb model designs tests/reset_edges

# Copy the frozen sources and apply both patches, so that the 2.2 benches, the change stage
# and the 2.2 sign-off read one tree.
$(R22_DIR)/src.stamp: FORCE
	@mkdir -p $(R22_DIR)
	@$(STAMP) $@ "$(R22_PATCHES)" $(R22_PATCHES) $(sort $(shell find $(R22_TREE) -type f))
$(R22_SRC)/applied: $(R22_DIR)/src.stamp
	@rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)/tests
	@cp -r rtl tb model designs $(R22_SRC)/ && cp -r tests/reset_edges $(R22_SRC)/tests/
	@for patch in $(R22_PATCHES); do \
	  patch -p1 -s -d $(R22_SRC) < $$patch || exit 1; \
	  echo "[r22] applied $$patch"; \
	done
	@touch $@

.PHONY: r22-src
r22-src: $(R22_SRC)/applied

# The change on the routed 2.1 top, timed and merged with the base bank's views, which the
# change leaves as they are.
metal.r22.BASE_ROOT := $(BUILD)
metal.r22.BANK_DIR := $(BUILD)/rmc_bank
$(eval $(call metal_stage,rmc_top,r22,,$(R22_RTL_PATCH),$(METAL_SCRIPT)))
R22_LAYOUT := $(METAL_BUILD)/r22

# The sign-off reads the copy with both patches: the 2.2 sources, as the stage synthesized
# them, and the 2.2 benches.
$(R22_DIR)/design.json: $(R22_SRC)/applied $(R22_LAYOUT)/src/applied $(FLOW_DIR)/metal/design.py
	@diff -r -q $(R22_SRC)/rtl $(R22_LAYOUT)/src/rtl || { echo "[r22] the stage's sources differ from the patched copy"; exit 1; }
	@python3 $(FLOW_DIR)/metal/design.py $(R22_SRC)/designs/rmc_top.json $(R22_SRC) $@ --prefixes rtl/ tb/ model/ \
	  --block . --block-files $(rmc_bank.RTL)

.PHONY: r22-layout
r22-layout: metal-r22 metal-r22-cells $(R22_DIR)/design.json

# Mask layers in which the 2.2 top's GDS differs from the 2.1 top's, which must be metal and via
# layers alone, and the bad copy of the stage that moves a cell, which must show a base layer.
.PHONY: r22-masks
r22-masks: $(R22_LAYOUT)/final.gds
	@$(MAKE) --no-print-directory mask-list OLD=$(BUILD)/rmc_top/final.gds NEW=$< OUT=$(R22_DIR)/masks.txt
	@$(MAKE) --no-print-directory mask-list-bad

# the 2.2 benches on the patched copy, on the 2.1 sources, and their mutants
-include eco/bench.mk

# Hand-off views of the bank as in 2.1 and of the 2.2 top, checked against the 2.2 top's sign-off.
.PHONY: r22-handoff
r22-handoff: metal-r22-abstract
	@$(MAKE) --no-print-directory handoff HANDOFF_TOP_BUILD=$(R22_LAYOUT) HANDOFF_TOP_SIGNOFF=rmc_top-2.2 \
	  HANDOFF_TOP_STAGES="synth final" HANDOFF=$(BUILD)/handoff22
