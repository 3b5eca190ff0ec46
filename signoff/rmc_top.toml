# Karakol-RMC top level: implementation settings
include = "signoff/rmc_top.limits.toml"
design = "designs/rmc_top.json"
patience = 4
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/rmc_top/synth.v"
def = "build/rmc_top/final.def"
gds = "build/rmc_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/rmc_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "rmc_bank"
lef = "build/rmc_bank/abstract/rmc_bank.lef"
gds = "build/rmc_bank/final.gds"
lib = { slow = "build/rmc_bank/abstract/rmc_bank_SS.lib", typical = "build/rmc_bank/abstract/rmc_bank_TT.lib", fast = "build/rmc_bank/abstract/rmc_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_top.shift.sdc"]

# reset pins enter through two-stage synchronizers; the raw pins also gate
# the ports' ready and valid outputs combinationally
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
