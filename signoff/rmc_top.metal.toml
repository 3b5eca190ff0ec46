# Karakol-RMC top level after a metal-only change, over the bank's changed views
include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.common.toml"]
name = "rmc_top-metal"
design = "$folder/design.json"

# The qualification change is the default, and make metal-bad-move points the frozen check at
# its copy.
[vars]
folder = "build/metal/rmc_top"
base = "build/rmc_top"
bank = "build/metal/rmc_bank"
bank_report = "build/metal/signoff/rmc_bank/report.json"
bench = "."

# the stage's synthesis of the patched sources, and the changed layout
[files]
synth = "$folder/synth/synth.v"
def = "$folder/final.def"
gds = "$folder/final.gds"

# the bank's views after its own metal-only change, and the report of its sign-off run
[[macro]]
name = "rmc_bank"
lef = "$bank/abstract/rmc_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/abstract/rmc_bank_SS.lib", typical = "$bank/abstract/rmc_bank_TT.lib", fast = "$bank/abstract/rmc_bank_FF.lib" }
report = "$bank_report"

# A metal-only change keeps every cell of the base where it was, fill and spares included, and
# the top's ports, pins and outline, which the base holds equal to release 1.1.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only release reuses the base's front-end masks and fits the chip's floorplan in the base's place"
