# Karakol-RMC bank partition of the wide derivative W: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power]
macro_mw.fakeram_256x64 = 3.0

# outline fixed at RTL freeze by 54% utilization and kept in W (103.572 x 105.3 um)
[[goal]]
figure = "die_area_um2"
min = 10906.0
max = 10906.3
