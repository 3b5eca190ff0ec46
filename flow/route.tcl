# Routing stage

source $::env(FLOW_DIR)/common.tcl
load_stage cts placement
tool_step route
level_step route

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# route globally, leaving a quarter of each layer for the detailed router
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -congestion_report_file $::build/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing route.global
level_step route_global

# repair slew and capacitance on the global routes, which show the long wires that placement
# underestimated, with a margin for the detailed routes to come
repair_design -slew_margin 10 -cap_margin 10

# Repair on the global routes, then route the changes again. A level can keep a setup
# margin for the extraction to come, which hold repair then leaves too.
set margins {}
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set margins [list -setup_margin $::env(SETUP_MARGIN)]
}
repair_timing -setup {*}$margins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$margins
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route.repaired

# route in detail within the level's layers
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::build/reports/route.drc.rpt
stage_log "detailed routing done"

check_supplies
save_stage route
