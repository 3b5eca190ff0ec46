# Karakol-RMC top level of the wide derivative W: implementation settings
include = ["signoff/rmc_top_w.limits.toml", "signoff/rmc_top_w.common.toml"]
design = "designs/rmc_top.json"

[vars]
bench = "."

[files]
synth = "build/rmc_top_w/synth.v"
def = "build/rmc_top_w/final.def"
gds = "build/rmc_top_w/final.gds"

# W's bank, signed off at its own level into build/signoff/rmc_bank_w
[[macro]]
name = "rmc_bank"
lef = "build/rmc_bank_w/abstract/rmc_bank.lef"
gds = "build/rmc_bank_w/final.gds"
lib = { slow = "build/rmc_bank_w/abstract/rmc_bank_SS.lib", typical = "build/rmc_bank_w/abstract/rmc_bank_TT.lib", fast = "build/rmc_bank_w/abstract/rmc_bank_FF.lib" }
report = "build/signoff/rmc_bank_w/report.json"
