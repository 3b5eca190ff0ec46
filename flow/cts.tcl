# Clock tree stage

source $::env(FLOW_DIR)/common.tcl
load_stage place
tool_step cts
level_step cts

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Price the clock wires as on M5, where the trunks go; the platform's
# figure is that of a thin layer, over twice as resistive.
set_wire_rc -clock -layer M5

# build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
set_propagated_clock [all_clocks]
stage_log "clock tree built"

# let the level balance its clocks against each other
level_step cts_balance

# Read the constraints again once the tree stands and its wires are
# estimated, so that the port budgets count from the registers' mean
# clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew > $::build/reports/cts.skew.rpt
report_stage_timing cts.before_repair

# repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts
check_supplies
save_stage cts
