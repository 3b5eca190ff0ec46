# Physical flow, generic rules for every level

FLOW_DIR := flow
VIEWER ?= openroad
OPEN_PNR ?= openroad -no_init -no_splash -exit -threads $(THREADS)

# Files that the constraints source. They count among every stage's inputs, since a stage whose
# constraints changed only there must run again: synthesis had once kept a netlist made while
# the sourced file failed, with no port budget, after the file was mended.
SDC_SOURCES := constraints/port_reference.tcl
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# cells of each threshold voltage, the first giving flops and clock buffers. Synthesis maps
# to RVT and LVT; SLVT is given to the place-and-route stages only, whose timing repair swaps
# cells on the critical paths to it, and check-die-vt holds its share under the cap.
VT_TAGS := R L SL
SYNTH_VT_TAGS := R L
vt_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
vt_name = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(call vt_lef,$(vt)))
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(call vt_name,$(vt)),SS))
TYPICAL_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(call vt_name,$(vt)),TT))
FAST_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(call vt_name,$(vt)),FF))
SYNTH_SLOW_LIBS := $(foreach vt,$(SYNTH_VT_TAGS),$(call vt_libs,$(call vt_name,$(vt)),SS))
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Bar the platform's weak cells, and every flop that the scan swap can't
# replace: DFFHQx4 (no scan twin), the falling-edge, set-reset and latch cells.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHLx* DLLx*
PNR_DONT_USE := $(SYNTH_DONT_USE) ICG*

# scan flops of the same drive for each plain flop
SCAN_TWINS := $(foreach vt,$(VT_TAGS),$(foreach drive,1 2 3,DFFHQNx$(drive)_ASAP7_75t_$(vt) SDFHx$(drive)_ASAP7_75t_$(vt)))

TAP_DISTANCE := 25

# Spare groups take this share of a level's cell area, and every register lies within the
# cover distance of one at global placement, which leaves 5 um of the 25 um rule to legalization.
SPARE_SHARE := 0.02
SPARE_COVER_UM := 20
MACRO_HALO_X := 2
MACRO_HALO_Y := 2

EQUIV_BUDGET ?= 600

# show a stage's own lines and its errors, the log keeps the rest
PROGRESS = { grep -E '^\[[a-z_]+\] |ERROR|^Error' || true; }
corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))
# stages from the clock tree on time hold at the fast corner too
HOLD_MARGIN ?= 15
# SLVT clock buffers: with RVT ones the top's tree reached 580 ps and clocked the port registers
# at up to 80 ps from the mean arrival that the port budgets count from
CTS_VT ?= SL
CORNER_ENV = FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=$(HOLD_MARGIN) \
  CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_$(CTS_VT) CTS_BUFFERS='BUFx4_ASAP7_75t_$(CTS_VT) BUFx8_ASAP7_75t_$(CTS_VT) BUFx12_ASAP7_75t_$(CTS_VT)'

FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

upper = $(if $(filter func,$(1)),FUNC,SHIFT)

FLOW_COMMON := $(FLOW_DIR)/common.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
STAMP := $(FLOW_DIR)/stamp.sh

.PHONY: FORCE synth place cts route gds ci-flow ci-equiv ci-floorplan check-targets check-die-vt check-clock-slew
FORCE:

# Rules of one level; a level sets LEVEL.TOP, .RTL, .SDC_FUNC, .SDC_SHIFT,
# .MACRO_LEFS, .MACRO_SLOW_LIBS and the rest in flow/LEVEL/settings.mk.
define level_rules
$(1).BUILD := $(BUILD)/$(1)
$(1).DIR := $(FLOW_DIR)/$(1)
$(1).SCRIPT_DIR := $$(or $$($(1).SCRIPTS),$$($(1).DIR))

$(1).ENV = LEVEL=$(1) LEVEL_BUILD=$$($(1).BUILD) LEVEL_DIR=$$($(1).DIR) LEVEL_SCRIPTS=$$($(1).SCRIPT_DIR) FLOW_DIR=$(FLOW_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=$(TOOL_HOOKS) THREADS=$(THREADS) \
  DESIGN_TOP=$$($(1).TOP) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$$($(1).MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' MACRO_SLOW_LIBS='$$($(1).MACRO_SLOW_LIBS)' \
  SDC_FUNC=$$($(1).SDC_FUNC) SDC_SHIFT=$$($(1).SDC_SHIFT) PNR_DONT_USE='$(PNR_DONT_USE)' \
  TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=$(TAP_DISTANCE) \
  MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) \
  SCAN_ENABLE=$$($(1).SCAN_ENABLE) SCAN_INPUTS='$$($(1).SCAN_INPUTS)' SCAN_OUTPUTS='$$($(1).SCAN_OUTPUTS)' \
  SCAN_TWINS='$(SCAN_TWINS)' SCAN_OUTPUT_GATE=AND2x2_ASAP7_75t_R PLACE_DENSITY=$$($(1).PLACE_DENSITY) \
  ROUTING_LAYERS=$$($(1).ROUTING_LAYERS) CLOCK_LAYERS=$$($(1).CLOCK_LAYERS) \
  SUPPLY_PIN_LAYER=$$($(1).SUPPLY_PIN_LAYER) SPARE_SHARE=$(SPARE_SHARE) SPARE_COVER_UM=$(SPARE_COVER_UM)$$(if $$($(1).BANK_BUDGETS), \
  BANK_BUDGETS='$$($(1).BANK_BUDGETS)')

# a stage's inputs besides the previous database: the level's own scripts
# and settings, its constraints and its macro views
$(1).INPUTS = $$(filter-out %/targets.tcl,$$(sort $$(wildcard $$($(1).DIR)/*.tcl $$($(1).SCRIPT_DIR)/*.tcl))) $$($(1).DIR)/settings.mk $$($(1).SDC_FUNC) $$($(1).SDC_SHIFT) \
  $(SDC_SOURCES) $$($(1).MACRO_LEFS) $$($(1).MACRO_SLOW_LIBS) $$($(1).BANK_BUDGETS)

# Macro views from the clock tree on: a level whose macros carry their own
# clock trees times its ideal-clock stages with views that have none, and
# the tree and later stages with the finished ones, at both corners.
$(1).TREE_SLOW_LIBS = $$(or $$($(1).MACRO_SLOW_LIBS_TREE),$$($(1).MACRO_SLOW_LIBS))
$(1).TREE_FAST_LIBS = $$(or $$($(1).MACRO_FAST_LIBS_TREE),$$($(1).TREE_SLOW_LIBS))
$(1).TREE_ENV = MACRO_SLOW_LIBS='$$($(1).TREE_SLOW_LIBS)' MACRO_FAST_LIBS='$$($(1).TREE_FAST_LIBS)'$$(if $$($(1).HOLD_MARGIN), HOLD_MARGIN=$$($(1).HOLD_MARGIN))
$(1).TREE_INPUTS = $$($(1).INPUTS) $$($(1).TREE_SLOW_LIBS) $$($(1).TREE_FAST_LIBS)

$(1).SYNTH_ENV = THREADS=$(THREADS) SYNTH_TOP=$$($(1).TOP) SYNTH_OUT=$$($(1).BUILD) \
  SYNTH_LIBS='$(SYNTH_SLOW_LIBS)' SYNTH_MACRO_LIBS='$$($(1).MACRO_SLOW_LIBS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_RTL='$$($(1).RTL)' SYNTH_SDC=$$($(1).SDC_FUNC) \
  SYNTH_BLACKBOXES='$$($(1).BLACKBOXES)' SYNTH_KEEP_MODULES='$$($(1).KEEP_MODULES)' \
  SYNTH_PARAMETERS='$$($(1).PARAMETERS)'

# run one place-and-route stage: script, log
$(1).pnr = @echo "[$(1)] $$(2)" && set -o pipefail && cd $(ROOT) && env $$($(1).ENV) $$(3) $(PNR) \
  -log $$($(1).BUILD)/logs/$$(2).log $(FLOW_DIR)/$$(1).tcl | $(PROGRESS)

# write the views of one stage and corner into a folder
$(1).views = @set -o pipefail && cd $(ROOT) && env $$($(1).ENV) ABSTRACT_STAGE=$$(1) VIEW_CORNER=$$(2) \
  VIEW_FOLDER=$$(3) VIEW_LIBS='$$(call corner_libs,$$(2))' VIEW_SDC=$$($(1).BUILD)/abstract/views.sdc \
  $(PNR) -log $$($(1).BUILD)/logs/abstract.$$(1).$$(2).log $(FLOW_DIR)/abstract.tcl | $(PROGRESS)

.PHONY: $(1)-final-timing $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-gplace $(1)-place $(1)-image $(1)-timing $(1)-equiv $(1)-check-floorplan $(1)-check-final $(1)-ci $(1)-abstract $(1)-abstract-placed $(1)-cts $(1)-route $(1)-finish $(1)-gds $(1)-image-final
synth: $(1)-synth
place: $(1)-place
cts: $(1)-cts
route: $(1)-route
gds: $(1)-gds

# synthesis
$(1)-synth: $$($(1).BUILD)/synth.v
$$($(1).BUILD)/synth.stamp: FORCE
	@$(STAMP) $$@ "$$($(1).SYNTH_ENV)" $$($(1).RTL) $$($(1).SDC_FUNC) $(SDC_SOURCES) $$($(1).MACRO_SLOW_LIBS) $(SYNTH_SCRIPT) tools/tools.mk
$$($(1).BUILD)/synth.v: $$($(1).BUILD)/synth.stamp
	@mkdir -p $$($(1).BUILD)/logs
	@echo "[$(1)] synthesis"
	@cd $(ROOT) && env $$($(1).SYNTH_ENV) $(SYNTH) > $$($(1).BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $$($(1).BUILD)/logs/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $$($(1).BUILD)/logs/synth.log || true

# floorplan: outline, macros, pins, taps
$(1)-floorplan: $$($(1).BUILD)/floorplan.odb
$$($(1).BUILD)/floorplan.stamp: $$($(1).BUILD)/synth.v FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $$($(1).INPUTS)
$$($(1).BUILD)/floorplan.odb: $$($(1).BUILD)/floorplan.stamp
	@mkdir -p $$($(1).BUILD)/logs
	$$(call $(1).pnr,floorplan,floorplan)

# scan swap
$(1)-scan: $$($(1).BUILD)/scan.odb
$$($(1).BUILD)/scan.stamp: $$($(1).BUILD)/floorplan.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl $$($(1).INPUTS)
$$($(1).BUILD)/scan.odb: $$($(1).BUILD)/scan.stamp
	$$(call $(1).pnr,scan_swap,scan)

# power grid
$(1)-pdn: $$($(1).BUILD)/pdn.odb
$$($(1).BUILD)/pdn.stamp: $$($(1).BUILD)/scan.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl $$($(1).INPUTS)
$$($(1).BUILD)/pdn.odb: $$($(1).BUILD)/pdn.stamp
	$$(call $(1).pnr,pdn,pdn)

# global placement with scan stitching
$(1)-gplace: $$($(1).BUILD)/gplace.odb
$$($(1).BUILD)/gplace.stamp: $$($(1).BUILD)/pdn.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $$($(1).INPUTS)
$$($(1).BUILD)/gplace.odb: $$($(1).BUILD)/gplace.stamp
	$$(call $(1).pnr,gplace,gplace)

# repair and detailed placement
$(1)-place: $$($(1).BUILD)/place.odb
$$($(1).BUILD)/place.stamp: $$($(1).BUILD)/gplace.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $$($(1).INPUTS)
$$($(1).BUILD)/place.odb: $$($(1).BUILD)/place.stamp
	$$(call $(1).pnr,place,place)

# clock tree, with both corners loaded
$(1)-cts: $$($(1).BUILD)/cts.odb
$$($(1).BUILD)/cts.stamp: $$($(1).BUILD)/place.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV) $(CORNER_ENV) $$($(1).TREE_ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl $$($(1).TREE_INPUTS)
$$($(1).BUILD)/cts.odb: $$($(1).BUILD)/cts.stamp
	$$(call $(1).pnr,cts,cts,$(CORNER_ENV) $$($(1).TREE_ENV))

# routing, with the level's setup margin where it sets one
$(1)-route: $$($(1).BUILD)/route.odb
$(1).ROUTE_ENV = $$(if $$($(1).SETUP_MARGIN),SETUP_MARGIN=$$($(1).SETUP_MARGIN))
$$($(1).BUILD)/route.stamp: $$($(1).BUILD)/cts.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV) $(CORNER_ENV) $$($(1).TREE_ENV) $$($(1).ROUTE_ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/route.tcl $$($(1).TREE_INPUTS)
$$($(1).BUILD)/route.odb: $$($(1).BUILD)/route.stamp
	$$(call $(1).pnr,route,route,$(CORNER_ENV) CLOCK_TREE_BUILT=1 $$($(1).TREE_ENV) $$($(1).ROUTE_ENV))

# fill, extraction and the final database
$(1)-finish: $$($(1).BUILD)/final.odb
$$($(1).BUILD)/final.stamp: $$($(1).BUILD)/route.odb FORCE
	@$(STAMP) $$@ "$$($(1).ENV) $(CORNER_ENV) $(FILL_CELLS) $$($(1).TREE_ENV)" $$< $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl $$($(1).TREE_INPUTS)
$$($(1).BUILD)/final.odb: $$($(1).BUILD)/final.stamp
	$$(call $(1).pnr,finish,finish,$(CORNER_ENV) CLOCK_TREE_BUILT=1 FILL_CELLS='$(FILL_CELLS)' $$($(1).TREE_ENV))

# Extraction and worst slack of the finished level in OpenROAD's own extraction and timer, which
# the sign-off uses too; one session a corner.
$(1)-final-timing: $$($(1).BUILD)/reports/final.sta.txt
$$($(1).BUILD)/final.rcx.spef: $$($(1).BUILD)/final.odb $(FLOW_DIR)/final_extract.tcl
	@echo "[$(1)] final extraction"
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) FINAL_DEF=$$($(1).BUILD)/final.def FINAL_ODB=$$($(1).BUILD)/final.open.odb FINAL_SPEF=$$@.next \
	  $(OPEN_PNR) $(FLOW_DIR)/final_extract.tcl > $$($(1).BUILD)/logs/final_extract.log 2>&1 \
	  || { tail -5 $$($(1).BUILD)/logs/final_extract.log; exit 1; }
	@mv $$@.next $$@
$$($(1).BUILD)/reports/final.sta.%.txt: $$($(1).BUILD)/final.rcx.spef $(FLOW_DIR)/final_timing.tcl $$($(1).SDC_FUNC)
	@mkdir -p $$(@D)
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) FINAL_CORNER=$$* FINAL_ODB=$$($(1).BUILD)/final.open.odb \
	  FINAL_SPEF=$$< FINAL_SDC=$$($(1).SDC_FUNC) FINAL_REPORT=$$($(1).BUILD)/reports/final.sta.$$*.rpt FINAL_SUMMARY=$$@.next \
	  FINAL_LIBS='$$(call corner_libs,$$*) $$(if $$(filter SS,$$*),$$($(1).TREE_SLOW_LIBS),$$($(1).TREE_FAST_LIBS))' \
	  $(OPEN_PNR) $(FLOW_DIR)/final_timing.tcl > $$($(1).BUILD)/logs/final_timing.$$*.log 2>&1 \
	  || { tail -5 $$($(1).BUILD)/logs/final_timing.$$*.log; exit 1; }
	@mv $$@.next $$@
$$($(1).BUILD)/reports/final.sta.txt: $$($(1).BUILD)/reports/final.sta.SS.txt $$($(1).BUILD)/reports/final.sta.FF.txt
	@cat $$^ > $$@
	@echo "[$(1)] final timing in the open timer: $$$$(tr '\n' ' ' < $$@)ps"

# slack of the paths that the plan names, on the placed or the finished level:
# make LEVEL-named-paths NAMED_STAGE=place|cts|final
NAMED_STAGE ?= final
$(1)-named-paths: $$($(1).BUILD)/$$(NAMED_STAGE).odb
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) NAMED_STAGE=$$(NAMED_STAGE) \
	  $$(if $$(filter place,$$(NAMED_STAGE)),,$(CORNER_ENV) CLOCK_TREE_BUILT=1 $$($(1).TREE_ENV)) \
	  $(PNR) -log $$($(1).BUILD)/logs/named_paths.$$(NAMED_STAGE).log scripts/named_paths.tcl | $(PROGRESS)
	@cat $$($(1).BUILD)/reports/named_paths.$$(NAMED_STAGE).rpt

# clock insertion and skew of the finished level at each corner, by group of clock pins
$(1)-clock-report: $$($(1).BUILD)/final.odb
	@set -o pipefail && for corner in SS FF; do \
	  if [ $$$$corner = SS ]; then libs='$(SLOW_LIBS)'; macros='$$($(1).TREE_SLOW_LIBS)'; \
	  else libs='$(FAST_LIBS)'; macros='$$($(1).TREE_FAST_LIBS)'; fi; \
	  cd $(ROOT) && env $$($(1).ENV) CLOCK_CORNER=$$$$corner CLOCK_LIBS="$$$$libs" CLOCK_MACRO_LIBS="$$$$macros" \
	    CLOCK_GROUPS='$$($(1).CLOCK_GROUPS)' \
	    $(PNR) -log $$($(1).BUILD)/logs/clock_report.$$$$corner.log scripts/clock_report.tcl | $(PROGRESS) || exit 1; \
	  echo "$$$$corner:"; cat $$($(1).BUILD)/reports/clock_tree.$$$$corner.rpt; \
	done

# run a script of your own on a level's stages, with both corners and the finished macros'
# views: make LEVEL-run RUN=path/to/script.tcl
$(1)-run:
	@cd $(ROOT) && env $$($(1).ENV) $(CORNER_ENV) CLOCK_TREE_BUILT=1 $$($(1).TREE_ENV) \
	  $(PNR) -log $$($(1).BUILD)/logs/run.log $$(RUN)

# GDS of the finished level
$(1)-gds: $$($(1).BUILD)/final.gds
$$($(1).BUILD)/final.gds: $$($(1).BUILD)/final.odb $(FLOW_DIR)/gds_merge.py
	@echo "[$(1)] GDS merge"
	@cd $(ROOT) && env $$($(1).ENV) CELL_GDS='$(CELL_GDS)' MACRO_GDS='$$($(1).MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$$($(1).GDS_ALLOW_EMPTY)' MERGE_DEF=$$($(1).BUILD)/final.def MERGE_GDS=$$@ \
	  $(KLAYOUT) -b -r $(FLOW_DIR)/gds_merge.py > $$($(1).BUILD)/logs/gds.log 2>&1 \
	  || (tail -5 $$($(1).BUILD)/logs/gds.log; exit 1)
	@tail -1 $$($(1).BUILD)/logs/gds.log

# timing of the placed level in each mode
$(1)-timing: $$($(1).BUILD)/reports/place.func.tns.rpt $$($(1).BUILD)/reports/place.shift.tns.rpt
$$($(1).BUILD)/reports/place.%.tns.rpt: $$($(1).BUILD)/place.odb $(FLOW_DIR)/timing.tcl $$($(1).SDC_FUNC) $$($(1).SDC_SHIFT)
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) TIMING_STAGE=place TIMING_MODE=$$* TIMING_SDC=$$($(1).SDC_$$(call upper,$$*)) \
	  $(PNR) -log $$($(1).BUILD)/logs/timing.$$*.log $(FLOW_DIR)/timing.tcl | $(PROGRESS)
	@$(FLOW_DIR)/check_log.sh $$($(1).BUILD)/logs/timing.$$*.log

# equivalence of the placed netlist with the RTL, scan held off, with every threshold voltage
# that the layout's repair may use
$(1)-equiv: $$($(1).BUILD)/equiv/in/place.v
	@env $$($(1).SYNTH_ENV) SYNTH_LIBS='$(SLOW_LIBS)' SCAN_ENABLE=$$($(1).SCAN_ENABLE) SCAN_OUTPUTS='$$($(1).SCAN_OUTPUTS)' \
	  EQUIV_CLOCKS='$$($(1).CLOCKS)' EQUIV_RESET=$$($(1).RESET) EQUIV_RESET_CYCLES=$$($(1).RESET_CYCLES) \
	  EQUIV_HINTS=$$($(1).BUILD)/stages EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV) $$($(1).BUILD)/equiv $$<
$$($(1).BUILD)/equiv/in/place.v: $$($(1).BUILD)/place.odb $(FLOW_DIR)/equiv_netlist.tcl
	@mkdir -p $$(@D)
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) EQUIV_STAGE=place EQUIV_NETLIST=$$@ \
	  $(PNR) -log $$($(1).BUILD)/logs/equiv_netlist.log $(FLOW_DIR)/equiv_netlist.tcl | $(PROGRESS)

# floorplan and scan targets of the placed level
$(1)-check-floorplan: $$($(1).BUILD)/place.odb
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) CHECK_STAGE=place CHECK_TARGETS=$$($(1).DIR)/targets.tcl \
	  $(PNR) -log $$($(1).BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  | { grep -E '^(PASS|FAIL|  |check_floorplan)|ERROR|^Error' || true; }

# floorplan, scan and specification targets of the finished level
$(1)-check-final: $$($(1).BUILD)/final.odb
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) CHECK_STAGE=final CHECK_TARGETS=$$($(1).DIR)/targets.tcl \
	  $(PNR) -log $$($(1).BUILD)/logs/check_final.log scripts/check_floorplan.tcl \
	  | { grep -E '^(PASS|FAIL|  |check_floorplan)|ERROR|^Error' || true; }

# the flow through placement as CI runs it: constraints that match
# nothing fail here, the stages fail on open endpoints, macros and supplies
$(1)-ci: $(1)-place $(1)-timing
	@$(FLOW_DIR)/check_log.sh $$(addprefix $$($(1).BUILD)/logs/,floorplan.log scan.log pdn.log gplace.log \
	  place.log timing.func.log timing.shift.log)

# Abstract and timing views, one session a corner, from the functional
# constraints without their driving cells and without the scan_en case, so
# that the views keep the arcs to scan_out that the parent's chain registers
# need: from the finished
# level in abstract/, for the parent's clock tree and sign-off, and from
# the placed level with ideal clocks in abstract/placed/, for the
# parent's placement.
$(1)-abstract: $$(foreach corner,SS TT FF,$$($(1).BUILD)/abstract/$$($(1).TOP)_$$(corner).lib)
$(1)-abstract-placed: $$(foreach corner,SS TT FF,$$($(1).BUILD)/abstract/placed/$$($(1).TOP)_$$(corner).lib)
$$($(1).BUILD)/abstract/views.sdc: $$($(1).SDC_FUNC)
	@mkdir -p $$(@D)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $$< > $$@
$$($(1).BUILD)/abstract/views.stamp: $$($(1).BUILD)/final.odb $$($(1).BUILD)/abstract/views.sdc FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $$($(1).BUILD)/abstract/views.sdc $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl
$$($(1).BUILD)/abstract/placed/views.stamp: $$($(1).BUILD)/place.odb $$($(1).BUILD)/abstract/views.sdc FORCE
	@$(STAMP) $$@ "$$($(1).ENV)" $$< $$($(1).BUILD)/abstract/views.sdc $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl
$$($(1).BUILD)/abstract/$$($(1).TOP)_%.lib: $$($(1).BUILD)/abstract/views.stamp
	$$(call $(1).views,final,$$*,$$($(1).BUILD)/abstract)
$$($(1).BUILD)/abstract/placed/$$($(1).TOP)_%.lib: $$($(1).BUILD)/abstract/placed/views.stamp
	$$(call $(1).views,place,$$*,$$($(1).BUILD)/abstract/placed)

# pictures of the placed and the finished level
$(1)-image: $$($(1).BUILD)/place.png
$(1)-image-final: $$($(1).BUILD)/final.png
$$($(1).BUILD)/%.png: $$($(1).BUILD)/%.odb $(FLOW_DIR)/image.tcl
	@echo "[$(1)] picture of $$*"
	@cd $(ROOT) && env $$($(1).ENV) IMAGE_DEF=$$($(1).BUILD)/$$*.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit -threads $(THREADS) -log $$($(1).BUILD)/logs/image.$$*.log \
	  $(FLOW_DIR)/image.tcl > /dev/null
endef

include $(FLOW_DIR)/rmc_bank/settings.mk
$(eval $(call level_rules,rmc_bank))

# the wide derivative's bank, from the bank's scripts and settings of its own
include $(FLOW_DIR)/rmc_bank_w/settings.mk
$(eval $(call level_rules,rmc_bank_w))

# the wide derivative's top, which reads the 3.0 top's settings as well
include $(FLOW_DIR)/rmc_top_w/settings.mk
$(eval $(call level_rules,rmc_top_w))

# CI: the bank through placement, its equivalence, and the floorplan
# targets of every level that has them
ci-flow: rmc_bank-ci
ci-equiv: rmc_bank-equiv
ci-floorplan: rmc_bank-check-floorplan

# The project's own checks of the specification's targets on the finished
# levels: floorplan and scan targets, utilization, SLVT share of each level
# and of the whole die, and the clock-path slew limit where an SDC sets one.
SLVT_LIMIT := 0.35
check-targets: check-die-vt check-clock-slew check-reset-bounds

# Release 2.0 reset pin bounds: one period of each pin's own clock at the release's periods, so
# that the interface's edge counts after a fall hold. The bad case bounds reg_rst_n to 1,778 ps,
# the 1.125 GHz period, and must fail.
RESET_BOUND_TARGETS := --target rst_n=clk:800 --target reg_rst_n=reg_clk:1600
.PHONY: check-reset-bounds check-reset-bounds-bad
check-reset-bounds:
	@python3 scripts/check_reset_bounds.py constraints/rmc_top.func.sdc $(RESET_BOUND_TARGETS)
check-reset-bounds-bad:
	@mkdir -p $(BUILD)/cases
	@sed 's/^set_max_delay 1600 /set_max_delay 1778 /' constraints/rmc_top.func.sdc > $(BUILD)/cases/reg_rst_n_1778.sdc
	@if python3 scripts/check_reset_bounds.py $(BUILD)/cases/reg_rst_n_1778.sdc $(RESET_BOUND_TARGETS); then \
	  echo "case reg_rst_n_1778: NOT CAUGHT"; exit 1; \
	else \
	  echo "case reg_rst_n_1778: failed as it should"; \
	fi
check-die-vt: rmc_bank-check-final rmc_top-check-final
	@scripts/check_die_vt.sh $(SLVT_LIMIT) $(BUILD)/rmc_top/reports/vt.final.txt rmc_bank

# No slew measurement of the clock tree is written yet, so a limit on it
# in any constraint file fails here rather than pass unmeasured.
check-clock-slew:
	@if grep -l -E 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "FAIL clock-path slew: a constraint file sets a limit that no check measures"; exit 1; \
	else \
	  echo "PASS clock-path slew: no constraint file sets set_max_transition -clock_path, so none is measured"; \
	fi

# The layouts stay byte for byte those of the current release. CI builds the bank through
# placement and compares its placed DEF; make signoff compares the final DEFs of each outline's
# levels. The bad case changes one character of a copy of the placed DEF and must fail.
DIGESTS := runs/release-3.0.4.digests
.PHONY: check-digests-placed check-digests check-digests-w check-digests-bad write-digests
check-digests-placed: rmc_bank-place
	@scripts/check_digests.sh $(DIGESTS) $(BUILD) rmc_bank/place.def
check-digests: rmc_bank-finish rmc_top-finish
	@scripts/check_digests.sh $(DIGESTS) $(BUILD) rmc_bank/final.def rmc_top/final.def
check-digests-w: rmc_bank_w-finish rmc_top_w-finish
	@scripts/check_digests.sh $(DIGESTS) $(BUILD) rmc_bank_w/final.def rmc_top_w/final.def

# The digest file of a release, from a clean build of its sources:
# make write-digests DIGESTS_OUT=runs/release-NAME.digests
DIGEST_FILES := rmc_bank/place.def rmc_bank/final.def rmc_top/final.def rmc_bank_w/final.def rmc_top_w/final.def
write-digests:
	@test -n "$(DIGESTS_OUT)" || { echo "write-digests: name the file with DIGESTS_OUT"; exit 1; }
	@{ echo "# MD5 digests of the release's layouts, written by make write-digests from a clean build of its sources"; \
	  (cd $(BUILD) && md5sum $(DIGEST_FILES)); } > $(DIGESTS_OUT).new && mv $(DIGESTS_OUT).new $(DIGESTS_OUT)
check-digests-bad: rmc_bank-place
	@mkdir -p $(BUILD)/cases/digests/rmc_bank
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/rmc_bank/place.def > $(BUILD)/cases/digests/rmc_bank/place.def
	@if cmp -s $(BUILD)/rmc_bank/place.def $(BUILD)/cases/digests/rmc_bank/place.def; then \
	  echo "case changed_def: the copy was not changed"; exit 1; fi
	@if scripts/check_digests.sh $(DIGESTS) $(BUILD)/cases/digests rmc_bank/place.def; then \
	  echo "case changed_def: NOT CAUGHT"; exit 1; \
	else \
	  echo "case changed_def: failed as it should"; \
	fi

# A bad copy of a placed level must fail the floorplan check on the named items, each with a
# FAIL line: the edits of tests/cases/floorplan_bad.tcl in LEVEL.FLOORPLAN_CASE, and the names
# of the items in LEVEL.FLOORPLAN_FAILS, separated by |.
FLOORPLAN_CASES := $(BUILD)/cases/floorplan
define floorplan_case
.PHONY: $(1)-check-floorplan-bad
$(1)-check-floorplan-bad: $$($(1).BUILD)/place.odb
	@rm -rf $(FLOORPLAN_CASES)/$(1) && mkdir -p $(FLOORPLAN_CASES)/$(1)/reports
	@if [ -f $$($(1).BUILD)/reports/floorplan.area.txt ]; then \
	  cp $$($(1).BUILD)/reports/floorplan.area.txt $(FLOORPLAN_CASES)/$(1)/reports/; fi
	@set -o pipefail && cd $(ROOT) && env $$($(1).ENV) CASE_SOURCE=$$< CASE_ODB=$(FLOORPLAN_CASES)/$(1)/place.odb \
	  CASE_EDITS='$$($(1).FLOORPLAN_CASE)' $(PNR) -log $(FLOORPLAN_CASES)/$(1)/edit.log tests/cases/floorplan_bad.tcl \
	  | { grep -E '^floorplan_bad|ERROR|^Error' || true; }
	@IFS='|' read -r -a items <<< '$$($(1).FLOORPLAN_FAILS)'; \
	echo "case $(1): expecting a failure on $$$${#items[@]} items"; \
	cd $(ROOT) && env $$($(1).ENV) LEVEL_BUILD=$(FLOORPLAN_CASES)/$(1) CHECK_STAGE=place CHECK_TARGETS=$$($(1).DIR)/targets.tcl \
	  $(PNR) -log $(FLOORPLAN_CASES)/$(1)/check.log scripts/check_floorplan.tcl > $(FLOORPLAN_CASES)/$(1)/check.txt 2>&1; \
	status=$$$$?; grep -E '^FAIL|^check_floorplan' $(FLOORPLAN_CASES)/$(1)/check.txt; missed=0; \
	for item in "$$$${items[@]}"; do \
	  grep -qF "FAIL $$$$item:" $(FLOORPLAN_CASES)/$(1)/check.txt || { echo "case $(1): no FAIL line for $$$$item"; missed=1; }; \
	done; \
	if [ $$$$status -ne 0 ] && [ $$$${#items[@]} -gt 0 ] && [ $$$$missed -eq 0 ]; then \
	  echo "case $(1): failed as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (exit $$$$status)"; exit 1; \
	fi
endef

# The 3.0 bank with one SRAM a track off the west edge, which has no tolerance there.
rmc_bank.FLOORPLAN_CASE := {macro g_way?0?.u_sram.u_ram 0.048 0}
rmc_bank.FLOORPLAN_FAILS := macro edge fakeram_256x64
$(eval $(call floorplan_case,rmc_bank))

# W's bank with its first update pin moved to the east end of the south edge, past the other
# groups, and its west SRAM pair's channel widened by 1 um.
rmc_bank_w.FLOORPLAN_CASE := {pin upd_valid M5 101.0 0} {macro g_way?1?.u_sram.u_ram 1.0 0}
rmc_bank_w.FLOORPLAN_FAILS := pin order south|gap x g_way?0?.u_sram.u_ram to g_way?1?.u_sram.u_ram
$(eval $(call floorplan_case,rmc_bank_w))

# W's top with a request pin on the notch's west edge, the second pair's upper bank 2 um east,
# a cell in the channel between the third and the last pair, and the last lower bank a row up.
rmc_top_w.FLOORPLAN_CASE := {pin req0_valid M4 0 200.0} {macro u_bank2 2.0 0} {cell 412.0 200.0} {macro u_bank7 0 0.27}
rmc_top_w.FLOORPLAN_FAILS := pin spans|pin order west|gap x u_bank0 to u_bank2|gap x u_bank4 to u_bank6|gap y u_bank7 to u_bank6|macro edge u_bank[1357]
$(eval $(call floorplan_case,rmc_top_w))

# The wide derivative in CI: its bank through placement, and the floorplan targets of its levels
.PHONY: ci-flow-w ci-floorplan-w check-targets-w check-die-vt-w check-die-vt-bad
ci-flow-w: rmc_bank_w-ci
ci-floorplan-w: rmc_bank_w-check-floorplan rmc_top_w-check-floorplan

# W's own checks of the specification's targets on its finished levels, as check-targets does
# for 3.0's; the constraints are 3.0's, so their reset bounds and clock-path slew are not checked
# again.
check-targets-w: check-die-vt-w
check-die-vt-w: rmc_bank_w-check-final rmc_top_w-check-final
	@scripts/check_die_vt.sh $(SLVT_LIMIT) $(BUILD)/rmc_top_w/reports/vt.final.txt rmc_bank=rmc_bank_w

# Hold buffers on the banks' pins of a finished top: the padding rule's at most 340, a tenth of
# release 2.2's, with the top's own hold repair on those pins counted and reported beside them.
PADDING_LIMIT := 340
padding_check = python3 scripts/check_padding.py $(1) $(foreach lef,$(CELL_LEFS) $(2),--lef $(lef)) --limit $(PADDING_LIMIT)
.PHONY: check-padding check-padding-w check-padding-bad
check-padding: rmc_top-finish rmc_bank-abstract
	@$(call padding_check,$(BUILD)/rmc_top/final.def,$(BUILD)/rmc_bank/abstract/rmc_bank.lef)
check-targets-w: check-padding-w
check-padding-w: rmc_top_w-finish rmc_bank_w-abstract
	@$(call padding_check,$(BUILD)/rmc_top_w/final.def,$(BUILD)/rmc_bank_w/abstract/rmc_bank.lef)

# A copy of the top's DEF with every buffer of its own hold repair named as a padding buffer must
# fail on the count: make check-padding-bad PADDING_TOP=rmc_top_w PADDING_BANK=rmc_bank_w for W's.
PADDING_TOP ?= rmc_top
PADDING_BANK ?= rmc_bank
PADDING_CASE = $(BUILD)/cases/padding_$(PADDING_TOP)
check-padding-bad:
	@rm -rf $(PADDING_CASE) && mkdir -p $(PADDING_CASE)
	@sed -E 's/^(\s*-\s+)hold([0-9]+) /\1bank_input_hold00\2 /; s/\( hold([0-9]+) /( bank_input_hold00\1 /g' \
	  $(BUILD)/$(PADDING_TOP)/final.def > $(PADDING_CASE)/final.def
	@echo "case repair named as padding: expecting a failure on the count"
	@$(call padding_check,$(PADDING_CASE)/final.def,$(BUILD)/$(PADDING_BANK)/abstract/rmc_bank.lef) \
	  > $(PADDING_CASE)/check.log 2>&1; status=$$?; tail -n 2 $(PADDING_CASE)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^check_padding: FAIL padding buffers on the banks' pins" $(PADDING_CASE)/check.log; then \
	  echo "case repair named as padding: failed as it should"; \
	else \
	  echo "case repair named as padding: NOT CAUGHT (exit $$status)"; exit 1; \
	fi

# the bad inputs of W's target checks, each of which must fail
.PHONY: check-targets-w-bad
check-targets-w-bad: rmc_bank_w-check-floorplan-bad rmc_top_w-check-floorplan-bad check-budgets-w-bad check-spares-w-bad
	@$(MAKE) --no-print-directory check-die-vt-bad DIE_VT_TOP=rmc_top_w DIE_VT_BANK=rmc_bank_w
	@$(MAKE) --no-print-directory check-padding-bad PADDING_TOP=rmc_top_w PADDING_BANK=rmc_bank_w

# A copy of a top's counts and its bank's with every cell SLVT must fail: make check-die-vt-bad
# DIE_VT_TOP=rmc_top_w DIE_VT_BANK=rmc_bank_w for W's.
DIE_VT_TOP ?= rmc_top
DIE_VT_BANK ?= rmc_bank
DIE_VT_CASE = $(BUILD)/cases/die_vt_$(DIE_VT_TOP)
check-die-vt-bad:
	@rm -rf $(DIE_VT_CASE) && mkdir -p $(DIE_VT_CASE)/$(DIE_VT_TOP)/reports $(DIE_VT_CASE)/$(DIE_VT_BANK)/reports
	@for level in $(DIE_VT_TOP) $(DIE_VT_BANK); do \
	  awk '$$1 == "level" { $$6 = $$4 } { print }' $(BUILD)/$$level/reports/vt.final.txt > $(DIE_VT_CASE)/$$level/reports/vt.final.txt; \
	done
	@if scripts/check_die_vt.sh $(SLVT_LIMIT) $(DIE_VT_CASE)/$(DIE_VT_TOP)/reports/vt.final.txt \
	    rmc_bank=$(DIE_VT_BANK) > $(DIE_VT_CASE)/check.log 2>&1; then \
	  tail -n 1 $(DIE_VT_CASE)/check.log; echo "case every cell SLVT: NOT CAUGHT"; exit 1; \
	elif grep -q '^FAIL SLVT share of the die' $(DIE_VT_CASE)/check.log; then \
	  tail -n 1 $(DIE_VT_CASE)/check.log; echo "case every cell SLVT: failed as it should"; \
	else \
	  tail -n 3 $(DIE_VT_CASE)/check.log; echo "case every cell SLVT: failed for another reason"; exit 1; \
	fi
