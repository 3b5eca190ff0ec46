# Karakol-RMC bank partition: implementation settings
include = ["signoff/rmc_bank.limits.toml", "signoff/rmc_bank.common.toml"]
design = "designs/rmc_bank.json"

[files]
synth = "build/rmc_bank/synth.v"
def = "build/rmc_bank/final.def"
gds = "build/rmc_bank/final.gds"

# The bank stands in the top's floorplan where the 2.1 bank stood, so its ports, pin shapes, pin
# order and outline stay those of 2.1, read from a view of the 2.1 bank's routed DEF. The two
# rsp_held pins that release 3.0.4 adds stand after the scan pins at the north end of the edge.
[frozen]
start = "signoff/rmc_bank-2.1.pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["rsp_held*"]
reason = "the top's floorplan and row taps are built around the 2.1 bank's pins and outline; rsp_held[1:0] is added after every 2.1 pin, which keeps its place"
