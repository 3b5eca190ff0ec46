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

# Record the synthesized cells and the macros against the core, before
# scan, repair and the tree add to them; the outline was sized from these.
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $::env(TAP_CELL)} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
file mkdir $::build/reports
set report [open $::build/reports/floorplan.area.txt w]
puts $report [format "cells %.1f macros %.1f core %.1f" [expr {$cell_area / $units}] \
  [expr {$macro_area / $units}] [expr {double([$core dx]) * [$core dy] / $units}]]
close $report

check_macros
save_stage floorplan
