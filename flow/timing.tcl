# Timing of a saved stage in one mode

source $::env(FLOW_DIR)/common.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)

read_libraries
read_db $::build/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(TIMING_SDC)
check_constrained
report_stage_timing $stage.$mode
