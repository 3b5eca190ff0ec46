# Karakol-RMC bank partition after a metal-only change: the stage's views of one folder
include = ["signoff/rmc_bank.limits.toml", "signoff/rmc_bank.common.toml"]
name = "rmc_bank-metal"
design = "$folder/design.json"

# The qualification change is the default, and make metal-bad-move points the frozen check at
# its copy.
[vars]
folder = "build/metal/rmc_bank"
base = "build/rmc_bank"

# the stage's synthesis of the patched sources, and the changed layout
[files]
synth = "$folder/synth/synth.v"
def = "$folder/final.def"
gds = "$folder/final.gds"

# A metal-only change keeps every cell of the base where it was, fill and spares included, and
# the partition's pins and outline, so that only metal and via masks are made again.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only release reuses the base's front-end masks; the bank's pins and outline stay those that the top and its budgets were built on"
