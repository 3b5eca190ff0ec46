# Bank partition of the wide derivative

# the bank's sources, constraints and views, laid out by the bank's scripts with settings of its own
rmc_bank_w.TOP := rmc_bank
rmc_bank_w.SCRIPTS := flow/rmc_bank
rmc_bank_w.RTL := $(rmc_bank.RTL)
rmc_bank_w.SDC_FUNC := $(rmc_bank.SDC_FUNC)
rmc_bank_w.SDC_SHIFT := $(rmc_bank.SDC_SHIFT)

# SRAMs, one per way
rmc_bank_w.MACRO_LEFS := $(rmc_bank.MACRO_LEFS)
rmc_bank_w.MACRO_SLOW_LIBS := $(rmc_bank.MACRO_SLOW_LIBS)
rmc_bank_w.MACRO_GDS := $(rmc_bank.MACRO_GDS)

# scan
rmc_bank_w.SCAN_ENABLE := $(rmc_bank.SCAN_ENABLE)
rmc_bank_w.SCAN_INPUTS := $(rmc_bank.SCAN_INPUTS)
rmc_bank_w.SCAN_OUTPUTS := $(rmc_bank.SCAN_OUTPUTS)

# placement and routing
rmc_bank_w.PLACE_DENSITY := $(rmc_bank.PLACE_DENSITY)
rmc_bank_w.HOLD_MARGIN := $(rmc_bank.HOLD_MARGIN)
rmc_bank_w.ROUTING_LAYERS := $(rmc_bank.ROUTING_LAYERS)
rmc_bank_w.CLOCK_LAYERS := $(rmc_bank.CLOCK_LAYERS)
rmc_bank_w.SUPPLY_PIN_LAYER := $(rmc_bank.SUPPLY_PIN_LAYER)

# equivalence check and GDS
rmc_bank_w.CLOCKS := $(rmc_bank.CLOCKS)
rmc_bank_w.GDS_ALLOW_EMPTY := $(rmc_bank.GDS_ALLOW_EMPTY)
rmc_bank_w.RESET := $(rmc_bank.RESET)
rmc_bank_w.RESET_CYCLES := $(rmc_bank.RESET_CYCLES)
