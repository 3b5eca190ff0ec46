# Karakol-RMC bank partition: implementation settings
include = "signoff/rmc_bank.limits.toml"
design = "designs/rmc_bank.json"
patience = 3

# release 2.0 period, shorter than the specification's bar
[[goal]]
figure = "period_clk_ns"
max = 0.800

[files]
synth = "build/rmc_bank/synth.v"
def = "build/rmc_bank/final.def"
gds = "build/rmc_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/rmc_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rmc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_bank.shift.sdc"]

# port budgets: every bank pin is registered, and the row tap's
# register stands in the spine beside the bank
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
