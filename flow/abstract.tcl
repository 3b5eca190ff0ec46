# Abstract and timing view of a level

source $::env(FLOW_DIR)/common.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
file mkdir $folder

# Load one corner alone, since a session with several gives every view the
# slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::build/$stage.odb
set_wire_estimate

# take the extracted wires of a routed stage, else estimate them; behind
# the tree the port budgets count from the mean clock arrival
if {[file exists $::build/$stage.spef]} {
  read_spef $::build/$stage.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# Time from constraints without the driving cells, which the view would
# otherwise count into every arc.
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $folder/$::env(DESIGN_TOP)_$corner.lib
stage_log "wrote the $corner timing view of $stage"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_TOP).lef
  stage_log "wrote the abstract"
}
