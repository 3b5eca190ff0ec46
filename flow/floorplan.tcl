# Floorplan stage

source $::env(FLOW_DIR)/common.tcl

# read the netlist
read_libraries
read_verilog $::build/synth.v
link_design $::env(DESIGN_TOP)
set_wire_estimate
read_flow_constraints

# outline, macros and pins of the level
level_step floorplan

# cut rows around the macros and add well taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

check_macros
save_stage floorplan
