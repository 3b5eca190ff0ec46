# Finishing stage

source $::env(FLOW_DIR)/common.tcl
load_stage route extracted
tool_step finish

# fill the rows and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# time the routed layout on extracted wires
report_stage_timing final

save_stage final
save_def final
write_spef $::build/final.spef
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::build/final.v
