# Detailed placement stage

source $::env(FLOW_DIR)/common.tcl
load_stage gplace
tool_step place
level_step place

# A level whose regions push spare groups out of them as they are legalized sets
# spare_cover_after_regions, and covers the registers again once the regions are gone.
if {[info exists ::spare_cover_after_regions] && $::spare_cover_after_regions} {
  source $::env(FLOW_DIR)/spares.tcl
  cover_spare_gaps $::env(SPARE_COVER_UM)
  release_spare_groups
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# buffer every port, then repair slew, capacitance and fanout, and legalize
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# repair setup on the legal places, where long wires show their true
# buffering, and legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# time the placed design in the flow's constraints
estimate_parasitics -placement
report_stage_timing place

check_macros
check_supplies
check_constrained
save_stage place
save_def place
write_verilog -remove_cells [list $::env(TAP_CELL)] $::build/place.v
