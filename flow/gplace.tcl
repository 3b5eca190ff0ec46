# Global placement stage

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage pdn
tool_step gplace

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set density $::env(PLACE_DENSITY)
level_step gplace

# place once to learn where the scan flops sit
global_placement -density $density
stage_log "first global placement done"

# put the spare groups and the level's fixed cells where the logic lies, before the chains
level_step spares
level_step revision

# Stitch the chains by location, in bands of ten rows, unless the level
# orders its chains itself.
if {[file exists $::level_scripts/scan_chains.tcl]} {
  level_step scan_chains
} else {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  stitch_scan_chains $::env(SCAN_INPUTS) $::env(SCAN_OUTPUTS) [expr {10 * $row_height}]
}

# place again with the chains and for timing
global_placement -density $density -timing_driven -incremental

# cover the registers that timing-driven placement moved away from the groups
cover_spare_gaps $::env(SPARE_COVER_UM)
release_spare_groups
estimate_parasitics -placement
report_stage_timing gplace

check_macros
save_stage gplace
