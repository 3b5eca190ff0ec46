# Release 1.1 ECO on the routed top
#
# The frozen top (build/rmc_top) is rebuilt from the release 1.0 sources as they stand in rtl/,
# tb/, model/ and constraints/. The ECO's sources are a copy of those with the patches in eco/
# applied; the ECO's synthesis gives the netlist that the routed top is changed to match.

ECO_TREE := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/constraints.patch
ECO_AREAS := rtl tb model constraints
ECO_FROZEN = $(shell find $(ECO_AREAS) -type f | sort)
ECO_BUILD := $(BUILD)/rmc_top_eco

# the ECO's sources, made again only when a patch or a frozen file changes in content
.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied
$(ECO_TREE)/tree.stamp: FORCE
	@$(STAMP) $@ "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_FROZEN)
$(ECO_TREE)/applied: $(ECO_TREE)/tree.stamp
	@rm -rf $(ECO_TREE)/next && mkdir -p $(ECO_TREE)/next
	@cp -r $(ECO_AREAS) $(ECO_TREE)/next/
	@for patch in $(ECO_PATCHES); do \
	  if grep -q '^+++ ' $$patch; then \
	    patch -p1 -s -d $(ECO_TREE)/next < $$patch || exit 1; \
	    echo "[eco] applied $$patch"; \
	  fi; \
	done
	@rm -rf $(addprefix $(ECO_TREE)/,$(ECO_AREAS))
	@mv $(addprefix $(ECO_TREE)/next/,$(ECO_AREAS)) $(ECO_TREE)/ && rmdir $(ECO_TREE)/next
	@touch $@

# the ECO's RTL and constraints
rmc_top_eco.TOP := rmc_top
rmc_top_eco.RTL := $(addprefix $(ECO_TREE)/,$(rmc_top.RTL))
rmc_top_eco.SDC_FUNC := $(ECO_TREE)/$(rmc_top.SDC_FUNC)
rmc_top_eco.SDC_SHIFT := $(ECO_TREE)/$(rmc_top.SDC_SHIFT)
$(rmc_top_eco.RTL) $(rmc_top_eco.SDC_FUNC) $(rmc_top_eco.SDC_SHIFT): $(ECO_TREE)/applied

# resynthesis of the patched RTL, with the top's settings
rmc_top_eco.SYNTH_ENV = $(subst SYNTH_OUT=$(rmc_top.BUILD) ,SYNTH_OUT=$(ECO_BUILD) ,$(subst \
  SYNTH_SDC=$(rmc_top.SDC_FUNC) ,SYNTH_SDC=$(rmc_top_eco.SDC_FUNC) ,$(subst \
  SYNTH_RTL='$(rmc_top.RTL)',SYNTH_RTL='$(rmc_top_eco.RTL)',$(rmc_top.SYNTH_ENV))))

.PHONY: rmc_top_eco-synth
rmc_top_eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.stamp: $(ECO_TREE)/applied FORCE
	@$(STAMP) $@ "$(rmc_top_eco.SYNTH_ENV)" $(rmc_top_eco.RTL) $(rmc_top_eco.SDC_FUNC) \
	  $(rmc_top.MACRO_SLOW_LIBS) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@echo "[rmc_top_eco] synthesis"
	@cd $(ROOT) && env $(rmc_top_eco.SYNTH_ENV) $(SYNTH) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $(ECO_BUILD)/logs/synth.log || true

# The bank and the frozen top, rebuilt from the 1.0 sources, must equal the release 1.0 build
# byte for byte: the bank's netlists, layout and views, and the top's database that the ECO
# starts from.
RELEASE_SUMS := eco/release-1.0.sha256
.PHONY: check-release-base
check-release-base: rmc_bank-gds rmc_bank-abstract rmc_top-gds
	@grep -v '^#' $(RELEASE_SUMS) > $(BUILD)/release-1.0.sha256
	@set -o pipefail; cd $(BUILD) && if sha256sum -c release-1.0.sha256 | sed 's/^/check-release-base: /'; then \
	  echo "PASS check-release-base: $$(grep -c . release-1.0.sha256) files equal the release 1.0 build"; \
	else \
	  echo "FAIL check-release-base: the build differs from release 1.0"; exit 1; \
	fi
