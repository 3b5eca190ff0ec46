# Karakol-RMC bank partition of the wide derivative W: implementation settings
include = ["signoff/rmc_bank_w.limits.toml", "signoff/rmc_bank_w.common.toml"]
design = "designs/rmc_bank.json"

[files]
synth = "build/rmc_bank_w/synth.v"
def = "build/rmc_bank_w/final.def"
gds = "build/rmc_bank_w/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
