# Karakol-RMC top level of the wide derivative W: settings of every layout of W's top
patience = 4
related_clocks = [["clk", "reg_clk"]]

# release 2.0 periods, shorter than the specification's bars
[[goal]]
figure = "period_clk_ns"
max = 0.800

[[goal]]
figure = "period_reg_clk_ns"
max = 1.600

# W's power stays within 2% of release 3.0's figure (178.05 mW, release run of e6997fc), below
# 3.0's goal, and the top's cells keep 3.0's goal
[[goal]]
figure = "power_mw"
max = 181.6

# Release 3.0's area goal of 5,050 um² plus 350 um² for the dispatch's entry budget of release
# 3.0.2, as for the L outline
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

# Supply bumps: VDD and VSS alternate on a 40 um grid from (20, 20) um over W's die, VDD where
# the column and row indices add up to an even number, none over the retry buffer's notch. Each
# feed point is on the M9 strap of its net nearest to its bump.
[power]
sources.VDD = [["M9", 18.400, 20.000], ["M9", 99.400, 20.000], ["M9", 180.400, 20.000], ["M9", 261.400, 20.000], ["M9", 342.400, 20.000], ["M9", 418.000, 20.000], ["M9", 499.000, 20.000], ["M9", 61.600, 60.000], ["M9", 142.600, 60.000], ["M9", 218.200, 60.000], ["M9", 299.200, 60.000], ["M9", 380.200, 60.000], ["M9", 461.200, 60.000], ["M9", 18.400, 100.000], ["M9", 99.400, 100.000], ["M9", 180.400, 100.000], ["M9", 261.400, 100.000], ["M9", 342.400, 100.000], ["M9", 418.000, 100.000], ["M9", 499.000, 100.000], ["M9", 61.600, 140.000], ["M9", 142.600, 140.000], ["M9", 218.200, 140.000], ["M9", 299.200, 140.000], ["M9", 380.200, 140.000], ["M9", 461.200, 140.000], ["M9", 99.400, 180.000], ["M9", 180.400, 180.000], ["M9", 261.400, 180.000], ["M9", 342.400, 180.000], ["M9", 418.000, 180.000], ["M9", 499.000, 180.000], ["M9", 142.600, 220.000], ["M9", 218.200, 220.000], ["M9", 299.200, 220.000], ["M9", 380.200, 220.000], ["M9", 461.200, 220.000]]
sources.VSS = [["M9", 59.000, 20.000], ["M9", 140.000, 20.000], ["M9", 221.000, 20.000], ["M9", 302.000, 20.000], ["M9", 377.600, 20.000], ["M9", 458.600, 20.000], ["M9", 21.200, 60.000], ["M9", 102.200, 60.000], ["M9", 177.800, 60.000], ["M9", 258.800, 60.000], ["M9", 339.800, 60.000], ["M9", 420.800, 60.000], ["M9", 501.800, 60.000], ["M9", 59.000, 100.000], ["M9", 140.000, 100.000], ["M9", 221.000, 100.000], ["M9", 302.000, 100.000], ["M9", 377.600, 100.000], ["M9", 458.600, 100.000], ["M9", 21.200, 140.000], ["M9", 102.200, 140.000], ["M9", 177.800, 140.000], ["M9", 258.800, 140.000], ["M9", 339.800, 140.000], ["M9", 420.800, 140.000], ["M9", 501.800, 140.000], ["M9", 140.000, 180.000], ["M9", 221.000, 180.000], ["M9", 302.000, 180.000], ["M9", 377.600, 180.000], ["M9", 458.600, 180.000], ["M9", 102.200, 220.000], ["M9", 177.800, 220.000], ["M9", 258.800, 220.000], ["M9", 339.800, 220.000], ["M9", 420.800, 220.000], ["M9", 501.800, 220.000]]
