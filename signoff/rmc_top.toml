# Karakol-RMC top level: implementation settings
include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.common.toml"]
design = "designs/rmc_top.json"

[vars]
bench = "."

[files]
synth = "build/rmc_top/synth.v"
def = "build/rmc_top/final.def"
gds = "build/rmc_top/final.gds"

[[macro]]
name = "rmc_bank"
lef = "build/rmc_bank/abstract/rmc_bank.lef"
gds = "build/rmc_bank/final.gds"
lib = { slow = "build/rmc_bank/abstract/rmc_bank_SS.lib", typical = "build/rmc_bank/abstract/rmc_bank_TT.lib", fast = "build/rmc_bank/abstract/rmc_bank_FF.lib" }

# Release 3.0 takes the place of release 2.2 in the chip's floorplan, so its ports, pin shapes,
# pin order and outline stay those of 2.2, read from a view of the 2.2 top's routed DEF.
[frozen]
start = "signoff/rmc_top-2.2.pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new base of release 2.2's function and fits the chip's floorplan in its place"
