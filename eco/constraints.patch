Release 1.1: the ECO's constraints
Written by scripts/eco_patches.sh from an edited copy; make applies it with patch -p1.

--- a/constraints/rmc_top.func.sdc
+++ b/constraints/rmc_top.func.sdc
@@ -90,15 +90,12 @@
 
 # asynchronous resets
 # rst_n and reg_rst_n assert asynchronously and are released through two-stage synchronizers.
-# The raw pins also gate their own domain's ready and valid outputs combinationally. Each
-# pin's paths, into its synchronizer and out to the gated ports, are bounded to one period
-# of its own domain's clock without clock latency, and have no hold check. The pins get no
-# input delay, so the bound alone times them.
+# rst_n also gates the core ports' ready and valid outputs combinationally, and reg_rst_n the
+# AXI4-Lite ones. Each pin's paths, into its synchronizer and out to the gated ports, are
+# bounded to one period of its own domain's clock without clock latency, and have no hold
+# check. The pins get no input delay, so the bound alone times them.
 # rst_n: the core domain (clk), one period of 889 ps.
 set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
-# rst_n also holds the AXI4-Lite write readies low while the core is in reset; those two
-# outputs belong to the register domain and take its period, as reg_rst_n does.
-set_max_delay 1778 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {axi_awready axi_wready}]
 # reg_rst_n: the register domain (reg_clk), whose AXI4-Lite outputs carry an 890 ps budget
 # on a 1778 ps period; one period of 1778 ps.
 set_max_delay 1778 -ignore_clock_latency -from [get_ports reg_rst_n]
