# Karakol-RMC bank partition: implementation settings
include = ["signoff/rmc_bank.limits.toml", "signoff/rmc_bank.common.toml"]
design = "designs/rmc_bank.json"

[files]
synth = "build/rmc_bank/synth.v"
def = "build/rmc_bank/final.def"
gds = "build/rmc_bank/final.gds"

# The bank of release 3.0 stands in the top's floorplan where the 2.1 bank stood, so its ports,
# pin shapes, pin order and outline stay those of 2.1, read from a view of the 2.1 bank's routed DEF.
[frozen]
start = "signoff/rmc_bank-2.1.pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's floorplan and row taps are built around the 2.1 bank's pins and outline"
