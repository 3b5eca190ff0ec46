# Metal-only change stage on the routed base of each level

# The base is the routed layout of each level (METAL_BASE_ROOT/rmc_bank and rmc_top) with the
# sign-off reports of its bank (METAL_BASE_SIGNOFF). The stage patches a copy of the rtl/ in
# METAL_SOURCE, which must hold the sources that the base was built from, or the sign-off's
# equivalence check compares the layout with other logic.
METAL_BUILD ?= $(BUILD)/metal
METAL_BASE_ROOT ?= $(BUILD)
METAL_BASE_SIGNOFF ?= $(METAL_BASE_ROOT)/signoff
METAL_SOURCE ?= .
METAL_SIGNOFF := $(METAL_BUILD)/signoff
METAL_SCRIPT := $(FLOW_DIR)/metal/metal.tcl

# A new cell takes a spare within this Manhattan distance (um) of the centre of the pins it
# joins. Every register lies within 25 um of a spare group's centre, so a point has a group or
# two within reach and mostly a few more. A wire of 30 um (about 5 fF) slows a x1 spare by some
# 35 ps at SS, which the timing after the reroute must show that the paths can afford.
METAL_RADIUS ?= 30

# a hold buffer goes only where the endpoint keeps this much setup slack (ps)
METAL_SETUP_KEEP ?= 40
METAL_HOLD_ROUNDS ?= 2

# Setup and slew repair of the change's own nets with spare buffers, for at most this many
# rounds: a pin of a changed net above this slew (ps) gets a buffer on that net, and an endpoint
# of the change below this setup slack (ps) one on the changed net of its path whose farthest
# load lies farthest from its driver, beyond this span (um). The slew target stays well under
# the kit's limit, since a spare x1 cell at the end of a long wire slows the next stage too.
METAL_REPAIR_ROUNDS ?= 4
METAL_MAX_SLEW ?= 120
METAL_SETUP_MARGIN ?= 20
METAL_BUFFER_SPAN ?= 30

# A repaired net gets a buffer beside its driver and one every this many um towards its
# farthest load. On the release top a spare BUFx4 stage took some 80 ps at SS over 50 um of
# wire, 100 to 120 ps over 100 um and 100 to 155 ps over 190 um, so its own delay of about
# 60 ps outweighs the wire that a shorter segment saves. Over 376 um, two segments left the
# path 135 ps faster than four.
METAL_REPEATER_UM ?= 200

# Synthesis of a change may use the spare set alone: the gates of a spare group, and the flop
# that the scan swap turns into the group's SDFHx1. Its tie cells give constants, which the
# stage takes from a group's tie net or a free inverter.
SPARE_SET := NAND2x1 NOR2x1 INVx1 INVx3 BUFx2 BUFx4 AO21x1 OA21x2 XOR2x2
METAL_SYNTH_CELLS := $(foreach cell,$(SPARE_SET) DFFHQNx1 TIELOx1 TIEHIx1,$(cell)_ASAP7_75t_R)

# the points of a patch, from its line "Points:", and its splices, from "Splices:"
patch_points = $(shell sed -n 's/^Points: //p' $(1))
patch_splices = $(shell sed -n 's/^Splices: //p' $(1))

# Rules of one change: level, folder under METAL_BUILD, patches carried from the other level,
# the change's own patches (patch -p1, all applied in order to a copy of rtl/), and the stage
# script. The points and splices are those of the change's own patches. A change may set
# metal.NAME.BASE_ROOT (the folder that holds the routed base of each level) and, at the top,
# metal.NAME.BANK_DIR (the bank whose views it is timed and merged with) before its rules.
define metal_stage
metal.$(2).LEVEL := $(1)
metal.$(2).DIR := $(METAL_BUILD)/$(2)
metal.$(2).BASE := $(or $(metal.$(2).BASE_ROOT),$(METAL_BASE_ROOT))/$(1)
metal.$(2).BANK := $(or $(metal.$(2).BANK_DIR),$(METAL_BANK_DIR))
metal.$(2).PATCHES := $(3) $(4)
metal.$(2).POINTS = $$(or $$(METAL_POINTS),$$(foreach patch,$(4),$$(call patch_points,$$(patch))))
metal.$(2).SPLICES = $$(foreach patch,$(4),$$(call patch_splices,$$(patch)))
metal.$(2).SCRIPT := $(5)
metal.$(2).RTL := $$(addprefix $$(metal.$(2).DIR)/src/,$$($(1).RTL))

# the patched sources
$$(metal.$(2).DIR)/src.stamp: FORCE
	@$(STAMP) $$@ "$$(metal.$(2).PATCHES)" $$(metal.$(2).PATCHES) $$(sort $$(wildcard $(METAL_SOURCE)/rtl/*))
$$(metal.$(2).DIR)/src/applied: $$(metal.$(2).DIR)/src.stamp
	@rm -rf $$(metal.$(2).DIR)/src && mkdir -p $$(metal.$(2).DIR)/src && cp -r $(METAL_SOURCE)/rtl $$(metal.$(2).DIR)/src/
	@for patch in $$(metal.$(2).PATCHES); do \
	  patch -p1 -s -d $$(metal.$(2).DIR)/src < $$$$patch || exit 1; \
	  echo "[$(2)] applied $$$$patch"; \
	done
	@touch $$@
$$(metal.$(2).RTL): $$(metal.$(2).DIR)/src/applied

# synthesis of the patched level from the spare set
metal.$(2).SYNTH_ENV = $$($(1).SYNTH_ENV) SYNTH_OUT=$$(metal.$(2).DIR)/synth SYNTH_RTL='$$(metal.$(2).RTL)' \
  SYNTH_ONLY_CELLS='$(METAL_SYNTH_CELLS)' $$(call $(1).METAL_SYNTH_ENV,$$(metal.$(2).BANK))
$$(metal.$(2).DIR)/synth.stamp: $$(metal.$(2).DIR)/src/applied $$(call $(1).METAL_INPUTS,$$(metal.$(2).BANK)) FORCE
	@$(STAMP) $$@ "$$(metal.$(2).SYNTH_ENV)" $$(metal.$(2).RTL) $$($(1).SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
$$(metal.$(2).DIR)/synth/synth.v: $$(metal.$(2).DIR)/synth.stamp
	@mkdir -p $$(metal.$(2).DIR)/logs
	@echo "[$(2)] synthesis from the spare set"
	@cd $(ROOT) && env $$(metal.$(2).SYNTH_ENV) $(SYNTH) > $$(metal.$(2).DIR)/logs/synth.log 2>&1 \
	  || (tail -20 $$(metal.$(2).DIR)/logs/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $$(metal.$(2).DIR)/logs/synth.log || true

# the cones of the points
$$(metal.$(2).DIR)/cone.stamp: $$(metal.$(2).DIR)/synth/synth.v FORCE
	@$(STAMP) $$@ "$$(metal.$(2).POINTS) $$(metal.$(2).SPLICES)" $$< $$(metal.$(2).BASE)/final.v $(FLOW_DIR)/metal/cone.py
$$(metal.$(2).DIR)/cone.tcl: $$(metal.$(2).DIR)/cone.stamp
	@python3 $(FLOW_DIR)/metal/cone.py $$(metal.$(2).DIR)/synth/synth.v $$($(1).TOP) $$@ --base $$(metal.$(2).BASE)/final.v \
	  --points "$$(metal.$(2).POINTS)" --splices "$$(metal.$(2).SPLICES)" \
	  $$(foreach lef,$(CELL_LEFS) $$(call $(1).METAL_MACRO_LEFS,$$(metal.$(2).BANK)),--lef $$(lef)) \
	  $$($(1).METAL_CONE_ARGS)

# the change on the routed base
metal.$(2).ENV = $$($(1).ENV) $(CORNER_ENV) $$($(1).TREE_ENV) $$(call $(1).METAL_ENV,$$(metal.$(2).BANK)) CLOCK_TREE_BUILT=1 \
  FILL_CELLS='$(FILL_CELLS)' LEVEL_BUILD=$$(metal.$(2).DIR) METAL_BASE_ODB=$$(metal.$(2).BASE)/final.odb \
  METAL_CONE=$$(metal.$(2).DIR)/cone.tcl METAL_RADIUS=$(METAL_RADIUS) METAL_SETUP_KEEP=$(METAL_SETUP_KEEP) \
  METAL_HOLD_ROUNDS=$(METAL_HOLD_ROUNDS) METAL_REPAIR_ROUNDS=$(METAL_REPAIR_ROUNDS) METAL_SETUP_MARGIN=$(METAL_SETUP_MARGIN) \
  METAL_MAX_SLEW=$$(or $$(metal.$(2).MAX_SLEW),$(METAL_MAX_SLEW)) METAL_BUFFER_SPAN=$(METAL_BUFFER_SPAN) \
  METAL_REPEATER_UM=$(METAL_REPEATER_UM)
metal.$(2).stage = set -o pipefail && cd $(ROOT) && env $$(metal.$(2).ENV) $(PNR) -log $$(metal.$(2).DIR)/logs/stage.log \
  $$(metal.$(2).SCRIPT) | $(PROGRESS)
$$(metal.$(2).DIR)/final.stamp: $$(metal.$(2).DIR)/cone.tcl $$(metal.$(2).SCRIPT) $$(call $(1).METAL_INPUTS,$$(metal.$(2).BANK)) FORCE
	@$(STAMP) $$@ "$$(metal.$(2).ENV)" $$< $$(metal.$(2).BASE)/final.odb $$(metal.$(2).SCRIPT) $(FLOW_COMMON) $$($(1).SDC_FUNC) \
	  $$(call $(1).METAL_INPUTS,$$(metal.$(2).BANK))
$$(metal.$(2).DIR)/final.odb: $$(metal.$(2).DIR)/final.stamp
	@mkdir -p $$(metal.$(2).DIR)/logs
	@echo "[$(2)] metal-only change on $$(metal.$(2).BASE)"
	@$$(metal.$(2).stage)

# cells against the base: none added, removed, resized or moved
metal-$(2)-cells: $$(metal.$(2).DIR)/final.odb
	@python3 $(FLOW_DIR)/metal/compare_cells.py $$(metal.$(2).BASE)/final.def $$(metal.$(2).DIR)/final.def \
	  --report $$(metal.$(2).DIR)/reports/cells.rpt

# GDS, as the level's own rule merges it
$$(metal.$(2).DIR)/final.gds: $$(metal.$(2).DIR)/final.odb $(FLOW_DIR)/gds_merge.py $$(call $(1).METAL_MACRO_GDS,$$(metal.$(2).BANK))
	@echo "[$(2)] GDS merge"
	@cd $(ROOT) && env $$(metal.$(2).ENV) CELL_GDS='$(CELL_GDS)' MACRO_GDS='$$(or $$(call $(1).METAL_MACRO_GDS,$$(metal.$(2).BANK)),$$($(1).MACRO_GDS))' \
	  GDS_ALLOW_EMPTY='$$($(1).GDS_ALLOW_EMPTY)' MERGE_DEF=$$(metal.$(2).DIR)/final.def MERGE_GDS=$$@ \
	  $(KLAYOUT) -b -r $(FLOW_DIR)/gds_merge.py > $$(metal.$(2).DIR)/logs/gds.log 2>&1 \
	  || (tail -5 $$(metal.$(2).DIR)/logs/gds.log; exit 1)
	@tail -1 $$(metal.$(2).DIR)/logs/gds.log

# OpenROAD's extraction of the changed layout, which flat timing reads as for the level's own
$$(metal.$(2).DIR)/final.rcx.spef: $$(metal.$(2).DIR)/final.odb $(FLOW_DIR)/final_extract.tcl
	@echo "[$(2)] final extraction"
	@cd $(ROOT) && env $$(metal.$(2).ENV) FINAL_DEF=$$(metal.$(2).DIR)/final.def FINAL_ODB=$$(metal.$(2).DIR)/final.open.odb \
	  FINAL_SPEF=$$@.next $(OPEN_PNR) $(FLOW_DIR)/final_extract.tcl > $$(metal.$(2).DIR)/logs/final_extract.log 2>&1 \
	  || { tail -5 $$(metal.$(2).DIR)/logs/final_extract.log; exit 1; }
	@mv $$@.next $$@
	@tail -1 $$(metal.$(2).DIR)/logs/final_extract.log

# abstract and timing views, one session a corner, as the level's own rule writes them
$$(metal.$(2).DIR)/abstract/views.sdc: $$($(1).SDC_FUNC)
	@mkdir -p $$(@D)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $$< > $$@
$$(metal.$(2).DIR)/abstract/views.stamp: $$(metal.$(2).DIR)/final.odb $$(metal.$(2).DIR)/abstract/views.sdc FORCE
	@$(STAMP) $$@ "$$(metal.$(2).ENV)" $$< $$(metal.$(2).DIR)/abstract/views.sdc $(FLOW_DIR)/abstract.tcl $(FLOW_COMMON)
$$(metal.$(2).DIR)/abstract/$$($(1).TOP)_%.lib: $$(metal.$(2).DIR)/abstract/views.stamp
	@set -o pipefail && cd $(ROOT) && env $$(metal.$(2).ENV) ABSTRACT_STAGE=final VIEW_CORNER=$$* \
	  VIEW_FOLDER=$$(metal.$(2).DIR)/abstract VIEW_LIBS='$$(call corner_libs,$$*)' VIEW_SDC=$$(metal.$(2).DIR)/abstract/views.sdc \
	  $(PNR) -log $$(metal.$(2).DIR)/logs/abstract.$$*.log $(FLOW_DIR)/abstract.tcl | $(PROGRESS)
$$(metal.$(2).DIR)/abstract/$$($(1).TOP).lef: $$(metal.$(2).DIR)/abstract/$$($(1).TOP)_SS.lib

# the design description that sign-off reads
$$(metal.$(2).DIR)/design.json: designs/$(1).json $$(metal.$(2).DIR)/src/applied $(FLOW_DIR)/metal/design.py $$(call $(1).METAL_BLOCK_TREE,$$(metal.$(2).BANK))
	@python3 $(FLOW_DIR)/metal/design.py $$< $$(metal.$(2).DIR)/src $$@ \
	  $$(if $$(call $(1).METAL_BLOCK_TREE,$$(metal.$(2).BANK)),--block $$(call $(1).METAL_BLOCK_ROOT,$$(metal.$(2).BANK)) --block-files $$(rmc_bank.RTL))

.PHONY: metal-$(2) metal-$(2)-cells metal-$(2)-abstract
metal-$(2)-abstract: $$(foreach corner,SS TT FF,$$(metal.$(2).DIR)/abstract/$$($(1).TOP)_$$(corner).lib)
metal-$(2): $$(metal.$(2).DIR)/final.gds $$(metal.$(2).DIR)/design.json $$(if $$(filter rmc_bank,$(1)),$$(foreach corner,SS TT FF,$$(metal.$(2).DIR)/abstract/rmc_bank_$$(corner).lib))
endef

# The bank's change writes every view of the bank. The top's change then times and merges the
# top with those views, and its sources carry the bank's patches too. Each of these takes the
# bank's folder, that of the bank's change unless the top's change names another.
METAL_BANK_DIR := $(METAL_BUILD)/rmc_bank
rmc_bank.METAL_MACRO_LEFS = $(rmc_bank.MACRO_LEFS)
rmc_top.METAL_MACRO_LEFS = $(1)/abstract/rmc_bank.lef
rmc_top.METAL_SYNTH_ENV = SYNTH_MACRO_LIBS=$(1)/abstract/rmc_bank_SS.lib
rmc_top.METAL_ENV = MACRO_LEFS=$(1)/abstract/rmc_bank.lef \
  MACRO_SLOW_LIBS=$(1)/abstract/rmc_bank_SS.lib MACRO_FAST_LIBS=$(1)/abstract/rmc_bank_FF.lib
rmc_top.METAL_INPUTS = $(1)/abstract/rmc_bank.lef $(1)/abstract/rmc_bank_SS.lib $(1)/abstract/rmc_bank_FF.lib
rmc_top.METAL_MACRO_GDS = $(1)/final.gds

# The top's revision bits, which a change moves between the tie cells of each pair
rmc_top.METAL_CONE_ARGS := --revision rmc_revision

# The top's sign-off reads the bank's sources where the bank's own run read them: the copy of
# the bank's change, or the base's sources for the base bank.
rmc_top.METAL_BLOCK_TREE = $(if $(filter $(METAL_BANK_DIR),$(1)),$(1)/src/applied,$(METAL_SOURCE)/rtl/rmc_bank.sv)
rmc_top.METAL_BLOCK_ROOT = $(if $(filter $(METAL_BANK_DIR),$(1)),$(1)/src,$(METAL_SOURCE))

METAL_BANK_PATCHES := tests/cases/metal_bank.patch
METAL_TOP_PATCHES := tests/cases/metal_top.patch
$(eval $(call metal_stage,rmc_bank,rmc_bank,,$(METAL_BANK_PATCHES),$(METAL_SCRIPT)))
$(eval $(call metal_stage,rmc_top,rmc_top,$(METAL_BANK_PATCHES),$(METAL_TOP_PATCHES),$(METAL_SCRIPT)))

# Qualification: the change and its own cell check, then the sign-off command on the level's
# metal configuration, whose settings must be the level's own, into a folder of its own. The
# run records its figures in runs/signoff.csv under the configuration's name, unless
# METAL_RECORD is set empty for a trial on another base. Only SIGNOFF PASS passes.
SIGNOFF_JOBS ?= 4
METAL_RECORD ?= --record
metal_signoff_vars.rmc_bank =
metal_signoff_vars.rmc_top = -D bank=$(METAL_BANK_DIR) -D bank_report=$(METAL_SIGNOFF)/rmc_bank/report.json
metal_signoff = python3 $(FLOW_DIR)/metal/same_settings.py signoff/$(1).toml signoff/$(1).metal.toml && \
  mkdir -p $(METAL_SIGNOFF) && signoff run signoff/$(1).metal.toml -j $(SIGNOFF_JOBS) $(METAL_RECORD) \
  -D folder=$(METAL_BUILD)/$(1) -D base=$(METAL_BASE_ROOT)/$(1) $(metal_signoff_vars.$(1)) \
  --out $(METAL_SIGNOFF)/$(1) 2>&1 | tee $(METAL_SIGNOFF)/$(1).log; \
  grep -q '^SIGNOFF PASS' $(METAL_SIGNOFF)/$(1).log

.PHONY: metal-qualify-bank metal-qualify-top metal-timing metal-bad-master metal-bad-move
metal-qualify-bank: metal-rmc_bank metal-rmc_bank-cells
	@$(call metal_signoff,rmc_bank)

# The top's run follows the bank's: it reads the bank's changed views and the report of the
# bank's sign-off run. The bank budgets in all eight places and flat timing across both
# changed levels come after it, since the router moves wires beside the banks' pins too.
metal-qualify-top: metal-rmc_top metal-rmc_top-cells
	@$(call metal_signoff,rmc_top)
	@$(MAKE) --no-print-directory metal-timing

# The budget check reads the bank's LEF from the top's macro list, which names the level's own
# build, so it is pointed at the changed bank's LEF, since a clean checkout has no bank build of
# its own. That setting also enters the settings stamp of the top's change, so the check is told
# to take the change's database as it stands, or it would run the stage again.
metal-timing: $(METAL_BUILD)/rmc_top/final.rcx.spef $(METAL_BANK_DIR)/final.rcx.spef $(METAL_BANK_DIR)/abstract/rmc_bank_SS.lib
	@$(MAKE) --no-print-directory check-budgets BUDGET_TOP_BUILD=$(METAL_BUILD)/rmc_top \
	  BUDGET_BANK_VIEWS=$(METAL_BANK_DIR)/abstract rmc_top.MACRO_LEFS=$(METAL_BANK_DIR)/abstract/rmc_bank.lef \
	  -o $(METAL_BUILD)/rmc_top/final.odb
	@$(MAKE) --no-print-directory rmc_top-flat-timing FLAT_TOP_BUILD=$(METAL_BUILD)/rmc_top \
	  FLAT_BANK_BUILD=$(METAL_BANK_DIR) FLAT_OUT=$(METAL_BUILD)/rmc_top/reports

# The splice, the pipeline along the spine and the repair, qualified on a change of the top over
# the base bank whose new term is never 1, so that the benches and the bank's sign-off stand as
# they are. The same term spliced in front of a register of the fourth row tap, about 400 um up
# the spine in one cycle and with the slew target lifted, must miss setup after the first route
# and meet it after the setup repair alone.
metal.route.BANK_DIR := $(METAL_BASE_ROOT)/rmc_bank
$(eval $(call metal_stage,rmc_top,route,,tests/cases/metal_route.patch,$(METAL_SCRIPT)))
metal.route_setup.BANK_DIR := $(METAL_BASE_ROOT)/rmc_bank
metal.route_setup.MAX_SLEW := 100000
$(eval $(call metal_stage,rmc_top,route_setup,,tests/cases/metal_route_direct.patch,$(METAL_SCRIPT)))

# the sign-off command on a change of the top over the base bank, into a folder of its own
metal_top_signoff = mkdir -p $(METAL_SIGNOFF) && \
  python3 $(FLOW_DIR)/metal/same_settings.py signoff/rmc_top.toml signoff/rmc_top.metal.toml && \
  signoff run signoff/rmc_top.metal.toml -j $(SIGNOFF_JOBS) -D folder=$(METAL_BUILD)/$(1) -D base=$(METAL_BASE_ROOT)/rmc_top \
  -D bank=$(METAL_BASE_ROOT)/rmc_bank -D bank_report=$(METAL_BASE_SIGNOFF)/rmc_bank/report.json \
  --out $(METAL_SIGNOFF)/$(1) 2>&1 | tee $(METAL_SIGNOFF)/$(1).log; \
  grep -q '^SIGNOFF PASS' $(METAL_SIGNOFF)/$(1).log

.PHONY: metal-qualify-route metal-qualify-route-setup metal-route-setup-case
metal-qualify-route: metal-route metal-route-cells
	@$(call metal_top_signoff,route)

metal-route-setup-case: metal-route_setup metal-route_setup-cells
	@grep -E '^spare.* setup -?[0-9.]+ ps at ' $(METAL_BUILD)/route_setup/reports/metal.changes.rpt \
	  || { echo "case route_setup: setup repair placed no buffer"; exit 1; }
	@if grep -qE '^spare.* slew [0-9.]+ ps' $(METAL_BUILD)/route_setup/reports/metal.changes.rpt; then \
	  echo "case route_setup: a slew buffer was placed with the slew target lifted"; exit 1; fi
	@grep -E '^round [0-9]+: ' $(METAL_BUILD)/route_setup/reports/metal.changes.rpt \
	  || { echo "case route_setup: the stage reports no repair round"; exit 1; }
	@rounds=$$(grep -E '^round [0-9]+: worst setup slack of the change -?[0-9.]+ ps, -?[0-9.]+ ps before$$' \
	  $(METAL_BUILD)/route_setup/reports/metal.changes.rpt); \
	routed=$$(echo "$$rounds" | head -n 1 | sed -E 's/.*, (-?[0-9.]+) ps before$$/\1/'); \
	repaired=$$(echo "$$rounds" | tail -n 1 | sed -E 's/.* change (-?[0-9.]+) ps,.*/\1/'); \
	echo "case route_setup: setup slack of the change $$routed ps after the first route, $$repaired ps after the repair"; \
	if ! awk -v value="$$routed" 'BEGIN { exit !(value ~ /^-?[0-9.]+$$/ && value < 0) }'; then \
	  echo "case route_setup: the first route did not miss setup, so the case qualifies nothing"; exit 1; fi; \
	if ! awk -v value="$$repaired" 'BEGIN { exit !(value ~ /^-?[0-9.]+$$/ && value >= 0) }'; then \
	  echo "case route_setup: the repair did not meet setup"; exit 1; fi
	@cat $(METAL_BUILD)/route_setup/reports/metal.timing.rpt
	@echo "case route_setup: the first route missed setup and the setup repair alone met it"

metal-qualify-route-setup: metal-route-setup-case
	@$(call metal_top_signoff,route_setup)

# A patch that needs a cell that no spare group nearby holds must stop the stage with its reason,
# before anything is changed and before a database is written: a cell that the sources
# instantiate, and more XOR gates than the groups around the point hold.
$(eval $(call metal_stage,rmc_bank,bad_cell,,tests/cases/metal_bad_cell.patch,$(METAL_SCRIPT)))
$(eval $(call metal_stage,rmc_bank,bad_xor,,tests/cases/metal_bad_xor.patch,$(METAL_SCRIPT)))

define metal_stop_case
	@echo "case $(1): expecting the stage to stop"
	@rm -f $(METAL_BUILD)/$(1)/final.odb $(METAL_BUILD)/$(1)/reports/metal.stop.rpt
	@if $(MAKE) --no-print-directory $(METAL_BUILD)/$(1)/final.odb > $(METAL_BUILD)/$(1).log 2>&1; then \
	  echo "case $(1): NOT CAUGHT, the stage ran to its end"; exit 1; \
	fi
	@grep -h 'STOP' $(METAL_BUILD)/$(1).log | cut -c1-200 | head -n 3
	@if grep -q '$(2)' $(METAL_BUILD)/$(1)/reports/metal.stop.rpt 2>/dev/null && [ ! -e $(METAL_BUILD)/$(1)/final.odb ]; then \
	  echo "case $(1): stopped as it should"; \
	else \
	  echo "case $(1): NOT CAUGHT (no line '$(2)' in its stop report, or a database was written)"; exit 1; \
	fi
endef

metal-bad-master:
	$(call metal_stop_case,bad_cell,needs AND3x1_ASAP7_75t_R and no spare group has a free one)
	$(call metal_stop_case,bad_xor,needs XOR2x2_ASAP7_75t_R; the nearest free one)

# A new register inside a kept unit must stop the stage at its cones, before anything is changed.
metal.bad_kept.BANK_DIR := $(METAL_BASE_ROOT)/rmc_bank
$(eval $(call metal_stage,rmc_top,bad_kept,,tests/cases/metal_bad_kept.patch,$(METAL_SCRIPT)))

.PHONY: metal-bad-kept
metal-bad-kept:
	@echo "case bad_kept: expecting the stage to stop at its cones"
	@rm -f $(METAL_BUILD)/bad_kept/cone.tcl $(METAL_BUILD)/bad_kept/final.odb
	@if $(MAKE) --no-print-directory $(METAL_BUILD)/bad_kept/final.odb > $(METAL_BUILD)/bad_kept.log 2>&1; then \
	  echo "case bad_kept: NOT CAUGHT, the stage ran to its end"; exit 1; \
	fi
	@if grep 'cone: new registers inside kept modules' $(METAL_BUILD)/bad_kept.log && [ ! -e $(METAL_BUILD)/bad_kept/final.odb ]; then \
	  echo "case bad_kept: stopped as it should"; \
	else \
	  echo "case bad_kept: NOT CAUGHT (no line on the new register, or a database was written)"; exit 1; \
	fi

# A copy of the stage that moves one cell must fail the sign-off command's frozen check, and
# the stage's own cell check too.
METAL_MOVE_SCRIPT := $(METAL_BUILD)/bad_move/metal_move.tcl
$(eval $(call metal_stage,rmc_bank,bad_move,,$(METAL_BANK_PATCHES),$(METAL_MOVE_SCRIPT)))
$(METAL_MOVE_SCRIPT): $(METAL_SCRIPT) tests/cases/metal_bad_move.tcl
	@mkdir -p $(@D)
	@sed '/dead gates tied"$$/r tests/cases/metal_bad_move.tcl' $< > $@
	@grep -q 'metal-bad-move: moved one cell' $@ || { echo "case bad_move: the copy of the stage moves nothing"; exit 1; }

metal-bad-move: $(METAL_BUILD)/bad_move/final.gds $(METAL_BUILD)/bad_move/design.json
	@echo "case bad_move: expecting the cell check and the frozen check to fail"
	@if python3 $(FLOW_DIR)/metal/compare_cells.py $(METAL_BASE_ROOT)/rmc_bank/final.def $(METAL_BUILD)/bad_move/final.def; then \
	  echo "case bad_move: NOT CAUGHT by the cell check"; exit 1; \
	fi
	@mkdir -p $(METAL_SIGNOFF)
	@signoff run signoff/rmc_bank.metal.toml -D folder=$(METAL_BUILD)/bad_move -D base=$(METAL_BASE_ROOT)/rmc_bank \
	  --only frozen --out $(METAL_SIGNOFF)/bad_move > $(METAL_SIGNOFF)/bad_move.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|base_layers|^SIGNOFF' $(METAL_SIGNOFF)/bad_move.log; \
	if [ $$status -ne 0 ] && grep -q '^SIGNOFF FAIL' $(METAL_SIGNOFF)/bad_move.log; then \
	  echo "case bad_move: failed as it should"; \
	else \
	  echo "case bad_move: NOT CAUGHT by the frozen check (exit $$status)"; exit 1; \
	fi

# The top over a change of the bank alone: the top's base, timed and merged with the bank's
# changed views. Its sign-off is that of signoff/rmc_top.metal.toml with -D folder set to
# METAL_BUILD/rmc_top_over_bank and the base, bank and bank report of metal-qualify-top.
$(eval $(call metal_stage,rmc_top,rmc_top_over_bank,$(METAL_BANK_PATCHES),,$(METAL_SCRIPT)))

# A change of the revision alone (0x03 to 0x04) must move bits 0, 1 and 2 each to the other tie
# of its pair and change nothing else. The joined ties of the base must read 0x03 and those of
# the change 0x04. It changes what ID reads, so it is not signed off here.
METAL_REVISION_BASE := 0x03
METAL_REVISION_NEW := 0x04
$(eval $(call metal_stage,rmc_top,revision,$(METAL_BANK_PATCHES),tests/cases/metal_revision.patch,$(METAL_SCRIPT)))

# the revision ties that a value joins, and those that a DEF joins, sorted on one line
revision_ties = for bit in 0 1 2 3 4 5 6 7; do \
  if [ $$(( ($(1) >> bit) & 1 )) = 1 ]; then echo "u_regs.u_revision/tie_hi_$$bit H"; \
  else echo "u_regs.u_revision/tie_lo_$$bit L"; fi; done | sort | tr '\n' ' '
joined_ties = grep -o -E 'u_regs.u_revision/tie_(hi|lo)_[0-7] [HL]' $(1) | sort | tr '\n' ' '

.PHONY: metal-revision-case
metal-revision-case: $(METAL_BUILD)/revision/final.odb
	@echo "case revision: expecting the bits of $(METAL_REVISION_BASE) xor $(METAL_REVISION_NEW) to move and nothing else"
	@grep '^revision bit' $(METAL_BUILD)/revision/reports/metal.changes.rpt || true
	@python3 $(FLOW_DIR)/metal/compare_cells.py $(METAL_BASE_ROOT)/rmc_top/final.def $(METAL_BUILD)/revision/final.def
	@base=$$($(call joined_ties,$(METAL_BASE_ROOT)/rmc_top/final.def)); \
	joined=$$($(call joined_ties,$(METAL_BUILD)/revision/final.def)); \
	base_expected=$$($(call revision_ties,$(METAL_REVISION_BASE))); \
	expected=$$($(call revision_ties,$(METAL_REVISION_NEW))); \
	moves=$$(grep -c '^revision bit' $(METAL_BUILD)/revision/reports/metal.changes.rpt); \
	flips=0; for bit in 0 1 2 3 4 5 6 7; do flips=$$(( flips + ((($(METAL_REVISION_BASE) ^ $(METAL_REVISION_NEW)) >> bit) & 1) )); done; \
	echo "base ties: $$base"; \
	echo "joined ties: $$joined"; \
	echo "revision bits moved: $$moves, expected $$flips"; \
	if [ "$$base" != "$$base_expected" ]; then \
	  echo "case revision: WRONG base (expected $$base_expected)"; exit 1; \
	elif [ "$$joined" = "$$expected" ] && [ "$$moves" = "$$flips" ]; then \
	  echo "case revision: $(METAL_REVISION_NEW) joined as it should"; \
	else \
	  echo "case revision: WRONG (expected $$expected)"; exit 1; \
	fi
