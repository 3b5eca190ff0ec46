# Registers behind a clock gate in shift

source [file join [file dirname [info script]] .. .. scripts untimed_endpoints.tcl]

set library $::env(ICG_SHIFT_LIB)
set scan_enable $::env(ICG_SHIFT_SCAN_EN)
set design $::env(ICG_SHIFT_TOP)
puts "icg_shift: $design on $library, scan_en at $scan_enable"

read_liberty $library
foreach cell_library $::env(ICG_SHIFT_CELL_LIBS) {
  read_liberty $cell_library
}
read_verilog [file join [file dirname [info script]] icg_shift.v]
link_design $design

# shift clock and ports
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 2500 -clock clk [get_ports {enable d[*]}]
set_output_delay 2500 -clock clk [get_ports {q[*]}]
set_case_analysis $scan_enable [get_ports scan_en]

# an asynchronous input, bounded without a hold check, which counts as timed
set_max_delay 800 -ignore_clock_latency -from [get_ports reset_pin]
set_false_path -hold -from [get_ports reset_pin]

# show the gate's arcs and what reaches the gated registers
report_edges -from [get_pins -hierarchical gate/CLK] -to [get_pins -hierarchical gate/GCLK]
report_checks -path_delay max -to [get_pins -hierarchical gated0/D] -format full_clock_expanded

# show the arcs that the revision tie switches off
report_disabled_edges

if {[catch {untimed_endpoints} result]} {
  puts "icg_shift: FAIL, $result"
  exit 1
}
lassign $result unconstrained untimed bounded count
puts "icg_shift: [llength $unconstrained] unconstrained endpoints ([join $unconstrained {, }]),\
  [llength $untimed] of $count endpoints without a setup or hold check ([join $untimed {, }]),\
  [llength $bounded] asynchronous inputs bounded for setup alone ([join $bounded {, }])"
if {[llength $unconstrained] > 0 || [llength $untimed] > 0} {
  puts "icg_shift: FAIL"
  exit 1
}
puts "icg_shift: PASS"
