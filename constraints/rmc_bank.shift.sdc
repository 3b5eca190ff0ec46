# Bank partition, scan shift mode

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate of
# the cells that have a slow and a fast one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold the scan enable on, so that every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# port groups by interface
set lookup_in [get_ports {lkp_valid lkp_port lkp_page* lkp_tag* lkp_opcode*}]
set result_out [get_ports {res_valid res_port res_hit res_merge res_tag* res_opcode* res_entry*}]
set release_in [get_ports {rel_grant rel_grant_port}]
set release_out [get_ports {rel_valid rel_port rel_tag* rel_opcode* rel_entry* rel_pending*}]
set table_in [get_ports treq_grant]
set table_out [get_ports {treq_valid treq_page* treq_pending}]
set fill_in [get_ports {fill_valid fill_page* fill_entry*}]
set fill_out [get_ports {fill_done fill_drop}]
set update_in [get_ports {upd_valid upd_page* upd_entry*}]
set update_out [get_ports {upd_done upd_drop}]
set control_in [get_ports {rst way_mask* sweep_start rsp_held*}]
set status_out [get_ports {hold ready idle perr_valid perr_set* perr_way* evt_hit evt_miss evt_merge}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]

set inputs [list {*}$lookup_in {*}$release_in {*}$table_in {*}$fill_in {*}$update_in {*}$control_in {*}$scan_in]
set outputs [list {*}$result_out {*}$release_out {*}$table_out {*}$fill_out {*}$update_out {*}$status_out {*}$scan_out]

# spine-side drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [list [get_ports clk] {*}$inputs]
set_load 13 $outputs

# Give the top and the bank half of the shift period each, from the mean
# clock arrival at the bank's registers. Outputs hold 45 ps after that edge, as in
# functional mode.
set outside_late [port_clock clk max]
set outside_early [port_clock clk min]
set_input_delay {*}$outside_late -max 5000 $inputs
set_input_delay {*}$outside_early -min 0 $inputs
set_output_delay {*}$outside_late -max 5000 $outputs
set_output_delay {*}$outside_early -min -45 $outputs
