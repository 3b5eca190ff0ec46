# Karakol-RMC top, functional mode

# clocks
# reg_clk is clk divided by two outside the block, so each reg_clk edge coincides with a clk
# edge. Both are defined on their ports and timed as related clocks, with no group between them.
create_clock -name clk -period 800 -waveform {0 400} [get_ports clk]
create_clock -name reg_clk -period 1600 -waveform {0 800} [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% either way. It sits inside the bank
# partition and is seen only where the partition is timed flat.
if {[llength [get_lib_cells -quiet */fakeram_256x64]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# test controls
# Functional operation holds scan_en and test_mode at 0, which also keeps the reset
# synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core_clock_late [port_clock clk max]
set core_clock_early [port_clock clk min]
set register_clock_late [port_clock reg_clk max]
set register_clock_early [port_clock reg_clk min]

# request ports
set request_inputs [get_ports {req0_valid req0_page* req0_tag* req0_opcode* req1_valid req1_page* req1_tag* req1_opcode*}]
set request_outputs [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core_clock_late -max 355 $request_inputs
set_input_delay {*}$core_clock_early -min 0 $request_inputs
set_output_delay {*}$core_clock_late -max 355 $request_outputs
set_output_delay {*}$core_clock_early -min 0 $request_outputs

# response ports
set response_inputs [get_ports {rsp0_ready rsp1_ready}]
set response_outputs [get_ports {rsp0_valid rsp0_data* rsp1_valid rsp1_data*}]
set_input_delay {*}$core_clock_late -max 355 $response_inputs
set_input_delay {*}$core_clock_early -min 0 $response_inputs
set_output_delay {*}$core_clock_late -max 355 $response_outputs
set_output_delay {*}$core_clock_early -min 0 $response_outputs

# update port
set update_inputs [get_ports {upd_valid upd_data*}]
set update_outputs [get_ports upd_ready]
set_input_delay {*}$core_clock_late -max 400 $update_inputs
set_input_delay {*}$core_clock_early -min 0 $update_inputs
set_output_delay {*}$core_clock_late -max 400 $update_outputs
set_output_delay {*}$core_clock_early -min 0 $update_outputs

# table port
set table_inputs [get_ports {tbl_req_ready tbl_fill_valid tbl_fill_data*}]
set table_outputs [get_ports {tbl_req_valid tbl_req_addr* tbl_fill_ready}]
set_input_delay {*}$core_clock_late -max 445 $table_inputs
set_input_delay {*}$core_clock_early -min 0 $table_inputs
set_output_delay {*}$core_clock_late -max 445 $table_outputs
set_output_delay {*}$core_clock_early -min 0 $table_outputs

# AXI4-Lite on reg_clk
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$register_clock_late -max 890 $register_inputs
set_input_delay {*}$register_clock_early -min 0 $register_inputs
set_output_delay {*}$register_clock_late -max 890 $register_outputs
set_output_delay {*}$register_clock_early -min 0 $register_outputs

# scan and test pins, chain 19 in the register domain
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_clock_late -max 355 $core_test_inputs
set_input_delay {*}$core_clock_early -min 0 $core_test_inputs
set_output_delay {*}$core_clock_late -max 355 $core_test_outputs
set_output_delay {*}$core_clock_early -min 0 $core_test_outputs
set_input_delay {*}$register_clock_late -max 355 [get_ports {scan_in[19]}]
set_input_delay {*}$register_clock_early -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_clock_late -max 355 [get_ports {scan_out[19]}]
set_output_delay {*}$register_clock_early -min 0 [get_ports {scan_out[19]}]

# asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through two-stage synchronizers.
# rst_n also gates the core ports' ready and valid outputs combinationally, and reg_rst_n the
# AXI4-Lite ones. Each pin's paths, into its synchronizer and out to the gated ports, are
# bounded to one period of its own domain's clock without clock latency, and have no hold
# check. The pins get no input delay, so the bound alone times them.
# rst_n: the core domain (clk), one period of 800 ps.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n: the register domain (reg_clk), whose AXI4-Lite outputs carry an 890 ps budget
# on a 1600 ps period; one period of 1600 ps.
set_max_delay 1600 -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on either reset pin: each asserts asynchronously
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
