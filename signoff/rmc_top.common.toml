# Karakol-RMC top level: settings of every layout of the top
patience = 4
related_clocks = [["clk", "reg_clk"]]

# release 2.0 periods, shorter than the specification's bars
[[goal]]
figure = "period_clk_ns"
max = 0.800

[[goal]]
figure = "period_reg_clk_ns"
max = 1.600

# release 3.0 power and area goals: 2.2's figure less 85% of the saving that the 2.2 power
# breakdown models for the banks' clock gates, the top's register clock gates and the padding
# buffers on the banks' pins
[[goal]]
figure = "power_mw"
max = 195.5

# Release 3.0's area goal of 5,050 um² plus 350 um² for the dispatch's entry budget of release
# 3.0.2, which adds 1,268 cells at synthesis (17,352 to 18,620) and 334 um² to the finished top
[[goal]]
figure = "cell_area_um2"
max = 5400.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/rmc_fault_pkg.sv", "tb/fakeram_256x64.sv"]

# Each port's first handshake after a reset pin rises, held to the edge that the interface
# gives at several phases of the rise; make edges-bad shows it fails on a synchronizer that
# releases one edge early or late. Each configuration names the tree that holds its benches.
[[extra_bench]]
top = "rmc_reset_edges_tb"
files = ["$bench/tests/reset_edges/rmc_reset_edges_tb.sv"]
plusargs = ["+test=core", "+test=reg"]

[[mode]]
name = "func"
sdc = ["constraints/rmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_top.shift.sdc"]

# ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = [
  "axi_bresp[0]", "axi_rresp", "rsp0_data[51]", "rsp0_data[52]", "rsp0_data[53]", "rsp0_data[54]",
  "rsp0_data[55]", "rsp0_data[56]", "rsp0_data[57]", "rsp0_data[58]", "rsp0_data[59]",
  "rsp0_data[60]", "rsp0_data[61]", "rsp0_data[62]", "rsp0_data[63]", "rsp1_data[51]",
  "rsp1_data[52]", "rsp1_data[53]", "rsp1_data[54]", "rsp1_data[55]", "rsp1_data[56]",
  "rsp1_data[57]", "rsp1_data[58]", "rsp1_data[59]", "rsp1_data[60]", "rsp1_data[61]",
  "rsp1_data[62]", "rsp1_data[63]", "tbl_req_addr[0]", "tbl_req_addr[1]", "tbl_req_addr[2]"
]
reason = "AXI4-Lite write responses are OKAY or SLVERR and read responses always OKAY, so BRESP bit 0 and RRESP are 0, answer bits 63:51 are reserved as 0, and table reads are 8-byte aligned"

[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "tbl_fill_data[60]",
  "tbl_fill_data[61]", "tbl_fill_data[62]", "tbl_fill_data[63]"
]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and fill bits 63:60 are reserved"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# supply bumps: VDD and VSS alternate on a 40 um pitch over the die, each feed point
# on the nearest M9 strap of its net, none over the retry buffer's notch
[power]
sources.VDD = [["M9", 29.200, 20.000], ["M9", 94.000, 20.000], ["M9", 50.800, 60.000], ["M9", 137.200, 60.000], ["M9", 29.200, 100.000], ["M9", 94.000, 100.000], ["M9", 180.400, 100.000], ["M9", 50.800, 140.000], ["M9", 137.200, 140.000], ["M9", 223.600, 140.000], ["M9", 29.200, 180.000], ["M9", 94.000, 180.000], ["M9", 180.400, 180.000], ["M9", 50.800, 220.000], ["M9", 137.200, 220.000], ["M9", 223.600, 220.000], ["M9", 29.200, 260.000], ["M9", 94.000, 260.000], ["M9", 180.400, 260.000], ["M9", 50.800, 300.000], ["M9", 137.200, 300.000], ["M9", 223.600, 300.000], ["M9", 29.200, 340.000], ["M9", 94.000, 340.000], ["M9", 180.400, 340.000], ["M9", 50.800, 380.000], ["M9", 137.200, 380.000], ["M9", 223.600, 380.000], ["M9", 29.200, 420.000], ["M9", 94.000, 420.000], ["M9", 180.400, 420.000], ["M9", 50.800, 460.000], ["M9", 137.200, 460.000], ["M9", 223.600, 460.000], ["M9", 29.200, 500.000], ["M9", 94.000, 500.000], ["M9", 180.400, 500.000]]
sources.VSS = [["M9", 69.800, 20.000], ["M9", 134.600, 20.000], ["M9", 26.600, 60.000], ["M9", 91.400, 60.000], ["M9", 69.800, 100.000], ["M9", 134.600, 100.000], ["M9", 221.000, 100.000], ["M9", 26.600, 140.000], ["M9", 91.400, 140.000], ["M9", 177.800, 140.000], ["M9", 69.800, 180.000], ["M9", 134.600, 180.000], ["M9", 221.000, 180.000], ["M9", 26.600, 220.000], ["M9", 91.400, 220.000], ["M9", 177.800, 220.000], ["M9", 69.800, 260.000], ["M9", 134.600, 260.000], ["M9", 221.000, 260.000], ["M9", 26.600, 300.000], ["M9", 91.400, 300.000], ["M9", 177.800, 300.000], ["M9", 69.800, 340.000], ["M9", 134.600, 340.000], ["M9", 221.000, 340.000], ["M9", 26.600, 380.000], ["M9", 91.400, 380.000], ["M9", 177.800, 380.000], ["M9", 69.800, 420.000], ["M9", 134.600, 420.000], ["M9", 221.000, 420.000], ["M9", 26.600, 460.000], ["M9", 91.400, 460.000], ["M9", 177.800, 460.000], ["M9", 69.800, 500.000], ["M9", 134.600, 500.000], ["M9", 221.000, 500.000]]
