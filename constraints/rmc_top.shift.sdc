# Karakol-RMC top, scan shift mode

# clocks
# The tester runs both clock ports at 10 ns in phase during shift.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]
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
# Shift holds scan_en at 1, which selects the scan input of every flop, and test_mode at 1,
# which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core-clock ports, scan chains 0 to 18
set core_inputs [get_ports {req0_valid req0_page* req0_tag* req0_opcode* req1_valid req1_page* req1_tag* req1_opcode* rsp0_ready rsp1_ready upd_valid upd_data* tbl_req_ready tbl_fill_valid tbl_fill_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data* rsp1_valid rsp1_data* upd_ready tbl_req_valid tbl_req_addr* tbl_fill_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_clock_late -max 2500 $core_inputs
set_input_delay {*}$core_clock_early -min 0 $core_inputs
set_output_delay {*}$core_clock_late -max 2500 $core_outputs
set_output_delay {*}$core_clock_early -min 0 $core_outputs

# register-clock ports, AXI4-Lite and scan chain 19
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready scan_in[19]}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* scan_out[19]}]
set_input_delay {*}$register_clock_late -max 2500 $register_inputs
set_input_delay {*}$register_clock_early -min 0 $register_inputs
set_output_delay {*}$register_clock_late -max 2500 $register_outputs
set_output_delay {*}$register_clock_early -min 0 $register_outputs

# resets
# With test_mode at 1 the synchronizers are bypassed and the tester drives rst_n and
# reg_rst_n straight to the registers, in step with its clock like any other input, so both
# are timed against their clocks with the shift budget.
set_input_delay {*}$core_clock_late -max 2500 [get_ports rst_n]
set_input_delay {*}$core_clock_early -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock_late -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_clock_early -min 0 [get_ports reg_rst_n]
