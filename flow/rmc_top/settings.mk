# Top level settings

rmc_top.TOP := rmc_top
rmc_top.RTL := rtl/rmc_pkg.sv rtl/rmc_clock_gate.sv rtl/rmc_reset_sync.sv \
  rtl/rmc_service_queue.sv rtl/rmc_ingress.sv rtl/rmc_dispatch.sv rtl/rmc_spine_row.sv \
  rtl/rmc_egress.sv rtl/rmc_table_port.sv rtl/rmc_update_port.sv rtl/rmc_revision.sv rtl/rmc_regs.sv rtl/rmc_bank.sv \
  rtl/rmc_top.sv
rmc_top.CLOCKS := clk reg_clk
rmc_top.SDC_FUNC := constraints/rmc_top.func.sdc
rmc_top.SDC_SHIFT := constraints/rmc_top.shift.sdc

# The banks come in as hardened macros. Stages up to placement time the top with ideal clocks,
# so they read the placed bank's views, which have no clock insertion; the clock tree and the
# stages after it read the finished bank's views. Both have the same LEF.
rmc_top.MACRO_LEFS := $(BUILD)/rmc_bank/abstract/placed/rmc_bank.lef
rmc_top.MACRO_SLOW_LIBS := $(BUILD)/rmc_bank/abstract/placed/rmc_bank_SS.lib
rmc_top.MACRO_SLOW_LIBS_TREE := $(BUILD)/rmc_bank/abstract/rmc_bank_SS.lib
rmc_top.MACRO_FAST_LIBS_TREE := $(BUILD)/rmc_bank/abstract/rmc_bank_FF.lib
rmc_top.MACRO_GDS := $(BUILD)/rmc_bank/final.gds

# the banks' port budgets by pin group, from the bank's sign-off files
rmc_top.BANK_BUDGETS := signoff/rmc_bank.limits.toml signoff/rmc_bank.common.toml

# The kit's SRAM inside each bank has no layout of its own, as at the bank's level.
rmc_top.GDS_ALLOW_EMPTY := fakeram
rmc_top.BLACKBOXES := rmc_bank

# Row taps and the update port keep their own cells, so that the floorplan can place them by
# region, and the revision field keeps its ports for the layout's tie cells.
rmc_top.KEEP_MODULES := rmc_spine_row rmc_update_port rmc_revision

# scan chains 16 to 18 on clk and 19 on reg_clk; 0 to 15 run through the banks
rmc_top.SCAN_ENABLE := scan_en
rmc_top.SCAN_INPUTS := scan_in[16] scan_in[17] scan_in[18] scan_in[19]
rmc_top.SCAN_OUTPUTS := scan_out[16] scan_out[17] scan_out[18] scan_out[19]

# placement and routing
# Signals route up to M7, which also crosses the banks. M8 and M9 carry power only.
rmc_top.PLACE_DENSITY := 0.45
rmc_top.ROUTING_LAYERS := M2-M7
rmc_top.CLOCK_LAYERS := M4-M7
rmc_top.SUPPLY_PIN_LAYER := M9

# Repair on the global routes keeps 30 ps of setup in hand, and hold repair leaves it too:
# extraction read the port paths up to 18 ps slower than the global routes did, and sign-off
# another 6 ps, with 15 ps in hand tbl_fill_data[19] missed by 0.4 ps there.
rmc_top.SETUP_MARGIN := 30

# clock pins reported by group beside every register and the port registers
rmc_top.CLOCK_GROUPS := "row taps" u_row*/*/CLK "bank clock pins" u_bank*/clk "update port" u_update_port/*/CLK
