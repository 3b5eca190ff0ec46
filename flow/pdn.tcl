# Power grid stage

source $::env(FLOW_DIR)/common.tcl
load_stage scan

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grids of the level
level_step pdn
pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
