# Timing of a saved stage in one mode

source $::env(FLOW_DIR)/common.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)

read_libraries
read_db $::build/$stage.odb
set_wire_estimate
estimate_parasitics -placement
read_sdc $::env(TIMING_SDC)
check_constrained
report_stage_timing $stage.$mode
