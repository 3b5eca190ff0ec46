# Mask layers of a metal-only release

# The GDS merge writes the top's placement blockages from the DEF on 31/0, a number that the
# kit's layer map leaves free. It makes no mask, and it is named here so that the list can run
# on the top. Every other layer takes its name from the kit.
MASK_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_EXTRA_NAMES ?= 31/0=PLACEMENT_BLK
MASK_BUILD ?= $(BUILD)/masks
mask_list = $(PYTHON) scripts/gds_layers.py --tech $(MASK_TECH) --threads 4 \
  $(foreach name,$(MASK_EXTRA_NAMES),--name $(name)) $(1) $(2) --out $(3)

# layers in which NEW differs from OLD, as a table in OUT, failing on any base layer
.PHONY: mask-list mask-list-bad
mask-list:
	@if [ -z "$(OLD)" ] || [ -z "$(NEW)" ] || [ -z "$(OUT)" ]; then \
	  echo "mask-list: give OLD=, NEW= and OUT="; exit 1; \
	fi
	@mkdir -p $(dir $(OUT))
	$(call mask_list,$(OLD),$(NEW),$(OUT))

# The bad copy of the metal-only stage moves one spare by one site, so the list must fail and
# name base layers. The copy is made only when it is missing, because any layout with a moved
# cell serves and the stage takes minutes.
MASK_BAD_BASE ?= $(BUILD)/rmc_bank/final.gds
MASK_BAD_MOVE ?= $(BUILD)/metal/bad_move/final.gds
mask-list-bad: $(if $(wildcard $(MASK_BAD_MOVE)),,$(MASK_BAD_MOVE))
	@mkdir -p $(MASK_BUILD)
	@echo "case bad_move: expecting base layers among the differing layers"
	@$(call mask_list,$(MASK_BAD_BASE),$(MASK_BAD_MOVE),$(MASK_BUILD)/bad_move.txt) > $(MASK_BUILD)/bad_move.log 2>&1; \
	status=$$?; grep -E '^(base|metal and via) layers that differ|^gds_layers: (FAIL|PASS)' $(MASK_BUILD)/bad_move.log; \
	if [ $$status -ne 0 ] && grep -qE '^base layers that differ: .*\([0-9]+/[0-9]+\)' $(MASK_BUILD)/bad_move.log; then \
	  echo "case bad_move: failed as it should"; \
	else \
	  echo "case bad_move: NOT CAUGHT (exit $$status, no base layer listed)"; exit 1; \
	fi
