# Sign-off and continuous integration

.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# hand-off views of both levels for chip integration
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: rmc_bank-abstract rmc_top-abstract
	@mkdir -p $(HANDOFF)
	@for level in rmc_bank rmc_top; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level.spef; \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(HANDOFF)/$$level.lef; \
	  for corner in SS TT FF; do cp $(BUILD)/$$level/abstract/$${level}_$$corner.lib $(HANDOFF)/; done; \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF)/; done; \
	done
	@echo "handoff: views of both levels in $(HANDOFF)"
	@ls $(HANDOFF)
