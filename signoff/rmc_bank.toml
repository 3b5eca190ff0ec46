# Karakol-RMC bank partition: implementation settings
include = ["signoff/rmc_bank.limits.toml", "signoff/rmc_bank.common.toml"]
design = "designs/rmc_bank.json"

[files]
synth = "build/rmc_bank/synth.v"
def = "build/rmc_bank/final.def"
gds = "build/rmc_bank/final.gds"
