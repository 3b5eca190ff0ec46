# Top level settings of derivative W

# W's top is the 3.0 top laid out again in the wide outline, from the same sources, constraints
# and scripts, with its own floorplan settings and W's bank views. The 3.0 top's settings are
# read here first, since the Makefile reads them only after this level's rules.
ifndef rmc_top.TOP
include $(FLOW_DIR)/rmc_top/settings.mk
endif
rmc_top_w.TOP := $(rmc_top.TOP)
rmc_top_w.SCRIPTS := flow/rmc_top
rmc_top_w.RTL := $(rmc_top.RTL)
rmc_top_w.CLOCKS := $(rmc_top.CLOCKS)
rmc_top_w.SDC_FUNC := $(rmc_top.SDC_FUNC)
rmc_top_w.SDC_SHIFT := $(rmc_top.SDC_SHIFT)

# W's banks, placed and finished, as for the 3.0 top
W_BANK_BUILD ?= $(BUILD)/rmc_bank_w
rmc_top_w.MACRO_LEFS := $(W_BANK_BUILD)/abstract/placed/rmc_bank.lef
rmc_top_w.MACRO_SLOW_LIBS := $(W_BANK_BUILD)/abstract/placed/rmc_bank_SS.lib
rmc_top_w.MACRO_SLOW_LIBS_TREE := $(W_BANK_BUILD)/abstract/rmc_bank_SS.lib
rmc_top_w.MACRO_FAST_LIBS_TREE := $(W_BANK_BUILD)/abstract/rmc_bank_FF.lib
rmc_top_w.MACRO_GDS := $(W_BANK_BUILD)/final.gds
rmc_top_w.BANK_BUDGETS := signoff/rmc_bank_w.limits.toml signoff/rmc_bank_w.common.toml

rmc_top_w.GDS_ALLOW_EMPTY := $(rmc_top.GDS_ALLOW_EMPTY)
rmc_top_w.BLACKBOXES := $(rmc_top.BLACKBOXES)
rmc_top_w.KEEP_MODULES := $(rmc_top.KEEP_MODULES)
rmc_top_w.SCAN_ENABLE := $(rmc_top.SCAN_ENABLE)
rmc_top_w.SCAN_INPUTS := $(rmc_top.SCAN_INPUTS)
rmc_top_w.SCAN_OUTPUTS := $(rmc_top.SCAN_OUTPUTS)

# placement and routing
rmc_top_w.PLACE_DENSITY := $(rmc_top.PLACE_DENSITY)
rmc_top_w.ROUTING_LAYERS := $(rmc_top.ROUTING_LAYERS)
rmc_top_w.CLOCK_LAYERS := $(rmc_top.CLOCK_LAYERS)
rmc_top_w.SUPPLY_PIN_LAYER := $(rmc_top.SUPPLY_PIN_LAYER)
rmc_top_w.SETUP_MARGIN := $(rmc_top.SETUP_MARGIN)
rmc_top_w.CLOCK_GROUPS := $(rmc_top.CLOCK_GROUPS)

# resynthesize when the bank's timing view changes, time the tree with the finished bank's views,
# and merge the bank's layout into the GDS, as for the 3.0 top
$(BUILD)/rmc_top_w/synth.stamp: $(rmc_top_w.MACRO_SLOW_LIBS)
$(BUILD)/rmc_top_w/cts.stamp: $(rmc_top_w.MACRO_SLOW_LIBS_TREE) $(rmc_top_w.MACRO_FAST_LIBS_TREE)
$(BUILD)/rmc_top_w/final.gds: $(rmc_top_w.MACRO_GDS)
