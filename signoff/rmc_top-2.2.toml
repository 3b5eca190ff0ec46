# Karakol-RMC top level of release 2.2, a metal-only change of the 2.1 top
include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.common.toml"]
name = "rmc_top-2.2"
design = "build/r22/design.json"

# the copy of the frozen sources and benches with the 2.2 patches applied
[vars]
bench = "build/r22/src"

# the stage's synthesis of the 2.2 sources, and the changed layout
[files]
synth = "build/metal/r22/synth/synth.v"
def = "build/metal/r22/final.def"
gds = "build/metal/r22/final.gds"

# The change leaves the bank as released in 2.1: its views, and the report of its own sign-off.
[[macro]]
name = "rmc_bank"
lef = "build/rmc_bank/abstract/rmc_bank.lef"
gds = "build/rmc_bank/final.gds"
lib = { slow = "build/rmc_bank/abstract/rmc_bank_SS.lib", typical = "build/rmc_bank/abstract/rmc_bank_TT.lib", fast = "build/rmc_bank/abstract/rmc_bank_FF.lib" }
report = "build/signoff/rmc_bank/report.json"

# Release 2.2 reuses the front-end masks of the 2.1 top and its place in the chip's floorplan.
[frozen]
start = "build/rmc_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only release reuses the 2.1 top's front-end masks and fits the chip's floorplan in its place"
