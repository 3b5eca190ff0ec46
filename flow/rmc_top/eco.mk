# Functional ECO on the routed top
#
# The ECO changes a routed top (ECO_BASE) to match a change of its sources. ECO_PATCHES are
# patches (patch -p1) to rtl/ and constraints/; the ECO's sources are a copy of those with the
# patches applied, and the ECO's synthesis gives the netlist that the routed top is changed to
# match. ECO_POINTS names the registers and output ports whose fan-in cones the patch changes.
# Give all three on make's command line, for example
#   make rmc_top_eco-gds ECO_PATCHES=fix.patch ECO_POINTS="u_regs.slverr_q axi_bresp[1]"
# Release 1.1 was built this way on the routed 1.0 top (its commit holds the patches).

ECO_TREE := $(BUILD)/eco
ECO_PATCHES ?=
ECO_BASE ?= $(BUILD)/rmc_top/final.odb
ECO_AREAS := rtl constraints
ECO_FROZEN = $(shell find $(ECO_AREAS) -type f | sort)
ECO_BUILD := $(BUILD)/rmc_top_eco

# the ECO's sources, made again only when a patch or a frozen file changes in content
.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied
$(ECO_TREE)/tree.stamp: FORCE
	@$(STAMP) $@ "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_FROZEN)
$(ECO_TREE)/applied: $(ECO_TREE)/tree.stamp
	@test -n "$(ECO_PATCHES)" || { echo "ECO_PATCHES names no patch"; exit 1; }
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

# the ECO's points, whose fan-in cones are copied from the ECO's netlist into the routed top
ECO_POINTS ?=
ECO_LEFS := $(CELL_LEFS) $(rmc_top.MACRO_LEFS)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/synth.v $(FLOW_DIR)/eco_patch.py
	@test -n "$(ECO_POINTS)" || { echo "ECO_POINTS names no register or port to change"; exit 1; }
	@python3 $(FLOW_DIR)/eco_patch.py $< rmc_top $@ $(ECO_POINTS) -- $(ECO_LEFS)

# New gates are sized until their paths keep this setup slack in the flow's view, and the ECO's
# endpoints are padded to the flow's hold margin.
ECO_SETUP_TARGET ?= 45
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# the ECO on the routed top, with both corners loaded, as the finishing stage has them
rmc_top_eco.ENV = $(subst LEVEL=rmc_top ,LEVEL=rmc_top_eco ,$(subst LEVEL_BUILD=$(rmc_top.BUILD) ,LEVEL_BUILD=$(ECO_BUILD) ,$(subst \
  SDC_FUNC=$(rmc_top.SDC_FUNC) SDC_SHIFT=$(rmc_top.SDC_SHIFT),SDC_FUNC=$(rmc_top_eco.SDC_FUNC) SDC_SHIFT=$(rmc_top_eco.SDC_SHIFT),$(rmc_top.ENV))))
ECO_ENV = $(rmc_top_eco.ENV) $(CORNER_ENV) CLOCK_TREE_BUILT=1 FILL_CELLS='$(FILL_CELLS)' $(rmc_top.TREE_ENV) \
  ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER)

.PHONY: rmc_top_eco rmc_top_eco-finish
rmc_top_eco: rmc_top_eco-finish
rmc_top_eco-finish: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.stamp: $(ECO_BASE) $(ECO_BUILD)/eco_patch.tcl FORCE
	@$(STAMP) $@ "$(ECO_ENV)" $(ECO_BASE) $(ECO_BUILD)/eco_patch.tcl $(FLOW_DIR)/eco.tcl \
	  $(FLOW_COMMON) $(rmc_top_eco.SDC_FUNC) $(rmc_top.TREE_INPUTS)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@echo "[rmc_top_eco] eco"
	@set -o pipefail && cd $(ROOT) && env $(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/eco.log \
	  $(FLOW_DIR)/eco.tcl | $(PROGRESS)

# run a script of your own in the ECO's setting: make rmc_top_eco-run RUN=path/to/script.tcl
.PHONY: rmc_top_eco-run
rmc_top_eco-run:
	@cd $(ROOT) && env $(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/run.log $(RUN)

# GDS of the ECO's top
.PHONY: rmc_top_eco-gds
rmc_top_eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(FLOW_DIR)/gds_merge.py $(rmc_top.MACRO_GDS)
	@echo "[rmc_top_eco] GDS merge"
	@cd $(ROOT) && env $(rmc_top_eco.ENV) CELL_GDS='$(CELL_GDS)' MACRO_GDS='$(rmc_top.MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$(rmc_top.GDS_ALLOW_EMPTY)' MERGE_DEF=$(ECO_BUILD)/final.def MERGE_GDS=$@ \
	  $(KLAYOUT) -b -r $(FLOW_DIR)/gds_merge.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/logs/gds.log; exit 1)
	@tail -1 $(ECO_BUILD)/logs/gds.log

# abstract and timing views of the ECO's top, one session a corner, as for every level
.PHONY: rmc_top_eco-abstract
rmc_top_eco-abstract: $(foreach corner,SS TT FF,$(ECO_BUILD)/abstract/rmc_top_$(corner).lib)
$(ECO_BUILD)/abstract/views.sdc: $(rmc_top_eco.SDC_FUNC)
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $@
$(ECO_BUILD)/abstract/views.stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/abstract/views.sdc FORCE
	@$(STAMP) $@ "$(rmc_top_eco.ENV)" $< $(ECO_BUILD)/abstract/views.sdc $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl
$(ECO_BUILD)/abstract/rmc_top_%.lib: $(ECO_BUILD)/abstract/views.stamp
	@set -o pipefail && cd $(ROOT) && env $(rmc_top_eco.ENV) ABSTRACT_STAGE=final VIEW_CORNER=$* \
	  VIEW_FOLDER=$(ECO_BUILD)/abstract VIEW_LIBS='$(call corner_libs,$*)' VIEW_SDC=$(ECO_BUILD)/abstract/views.sdc \
	  $(PNR) -log $(ECO_BUILD)/logs/abstract.final.$*.log $(FLOW_DIR)/abstract.tcl | $(PROGRESS)

# floorplan, scan and specification targets of the ECO's top
.PHONY: rmc_top_eco-check-final
rmc_top_eco-check-final: $(ECO_BUILD)/final.odb
	@set -o pipefail && cd $(ROOT) && env $(rmc_top_eco.ENV) CHECK_STAGE=final CHECK_TARGETS=$(rmc_top.DIR)/targets.tcl \
	  $(PNR) -log $(ECO_BUILD)/logs/check_final.log scripts/check_floorplan.tcl \
	  | { grep -E '^(PASS|FAIL|  |check_floorplan)|ERROR|^Error' || true; }

# picture of the ECO's top
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb $(FLOW_DIR)/image.tcl
	@echo "[rmc_top_eco] picture of final"
	@cd $(ROOT) && env $(rmc_top_eco.ENV) IMAGE_DEF=$(ECO_BUILD)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit -threads $(THREADS) -log $(ECO_BUILD)/logs/image.final.log \
	  $(FLOW_DIR)/image.tcl > /dev/null
