# Sign-off and continuous integration

.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels for chip integration. The views of the default build are
# brought up to date first, with the routed databases taken as they are, so that no stage runs
# again here. A build elsewhere (HANDOFF_BUILD) is only checked and collected.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF ?= $(HANDOFF_BUILD)/handoff

# The top's abstract gives the L by its obstructions, which leave the notch free. It has no
# OVERLAP, since the kit's technology LEF declares no such layer, so that check stays open.
HANDOFF_OPEN ?= lef-overlap

.PHONY: handoff
handoff:
ifeq ($(HANDOFF_BUILD),$(BUILD))
	@$(MAKE) --no-print-directory -o $(BUILD)/rmc_bank/final.odb -o $(BUILD)/rmc_top/final.odb \
	  rmc_bank-abstract rmc_top-abstract
endif
	@python3 scripts/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF) --open '$(HANDOFF_OPEN)' \
	  --port-libs '$(SLOW_LIBS) $(LIB_DIR)/fakeram_256x64.lib' \
	  --corner-libs 'SS=$(word 1,$(SLOW_LIBS)) TT=$(word 1,$(TYPICAL_LIBS)) FF=$(word 1,$(FAST_LIBS))'

# picture of the assembled top for the README: cell rows and SRAMs of every bank, from the merged GDS
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: layout-picture
layout-picture: $(BUILD)/rmc_top_eco/final.gds scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(BUILD)/rmc_top_eco/final.gds $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  doc/images/rmc_top.png 360
