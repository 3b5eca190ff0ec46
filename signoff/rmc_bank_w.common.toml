# Karakol-RMC bank partition of the wide derivative W: settings of every layout of the bank
patience = 3

# release 2.0 period, shorter than the specification's bar
[[goal]]
figure = "period_clk_ns"
max = 0.800

# Power may be at most 2% over release 3.0's bank (20.24 mW), below 3.0's goal of 22.3 mW. Cell
# area may grow 2% over the bank of release 3.0.3 (4,130.3 um2), above its goal of 4,141 um2: W's
# paths from the SRAM pins to the bank pins are longer and may need more repair buffers, and the
# customer bounds the bank's outline, which W keeps, not its cells.
[[goal]]
figure = "power_mw"
max = 20.65

[[goal]]
figure = "cell_area_um2"
max = 4213

[[macro]]
name = "fakeram_256x64"
model = ["tb/rmc_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rmc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_bank.shift.sdc"]

# Port budgets, as release 3.0's. Every bank pin is registered, and the row tap's register stands
# in the spine beside the bank. The update inputs come from the update port at the east end of the
# spine and the scan pins carry data in shift mode alone, so these take longer budgets. The table
# requests and the way mask cross the spine to and from the hub. Each pin matches one group. Every
# output changes no sooner than 45 ps after the bank's clock edge at its registers (its least
# clock-to-output at FF), and the top's return paths are timed with that figure.
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "treq_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_valid"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_page*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_entry*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_done"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_drop"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sweep_start"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_held*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "way_mask*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hold"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ready"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "idle"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "perr_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.045, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [-0.045, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the clock pin has a driver and no budget
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [-0.045, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
