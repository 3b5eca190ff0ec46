# Bank partition settings

rmc_bank.TOP := rmc_bank
rmc_bank.RTL := rtl/rmc_pkg.sv rtl/rmc_clock_gate.sv rtl/rmc_sram_256x64.sv \
  rtl/rmc_service_queue.sv rtl/rmc_lookup.sv rtl/rmc_miss_buffer.sv rtl/rmc_bank.sv
rmc_bank.SDC_FUNC := constraints/rmc_bank.func.sdc
rmc_bank.SDC_SHIFT := constraints/rmc_bank.shift.sdc

# SRAMs, one per way
rmc_bank.MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
rmc_bank.MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram_256x64.lib
rmc_bank.MACRO_GDS :=

# scan
rmc_bank.SCAN_ENABLE := scan_en
rmc_bank.SCAN_INPUTS := scan_in[0] scan_in[1]
rmc_bank.SCAN_OUTPUTS := scan_out[0] scan_out[1]

# placement and routing
rmc_bank.PLACE_DENSITY := 0.62

# Hold repair keeps 12 ps in hand at the fast corner, where the top keeps 15: at 15 ps the bank's
# cell area came to 3,856.4 um2, over its goal of 3,841.5 um2 (2.2's), and at 12 ps to 3,831.3.
rmc_bank.HOLD_MARGIN := 12
rmc_bank.ROUTING_LAYERS := M2-M6
rmc_bank.CLOCK_LAYERS := M4-M6
rmc_bank.SUPPLY_PIN_LAYER := M6

# clocks for the equivalence check
rmc_bank.CLOCKS := clk
rmc_bank.GDS_ALLOW_EMPTY := fakeram_256x64
rmc_bank.RESET := rst
rmc_bank.RESET_CYCLES := 3
