# Top spare groups

# Beside each row tap of the spine, by the hub's units, and at the update port's far end.
set classes {}
for {set row 0} {$row < 4} {incr row} {
  lappend classes "row tap $row" 2 [cells_matching "^u_row$row/"]
}
set along [expr {[dict get $floorplan spine_axis] eq "y" ? 1 : 0}]
set update_cells [cells_matching {^u_update_port/}]
set update_end [tcl::mathfunc::max {*}[lmap inst $update_cells {lindex [inst_center $inst] $along}]]
set depth [expr {round([dict get $floorplan update_end_depth] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set far_end [lmap inst $update_cells {
  expr {[lindex [inst_center $inst] $along] > $update_end - $depth ? $inst : ""}
}]
lappend classes \
  "ingress" 2 [cells_matching {^u_ingress[01]\.}] \
  "dispatch" 2 [cells_matching {^u_dispatch\.}] \
  "egress" 4 [cells_matching {^u_egress[01]\.}] \
  "register block" 3 [cells_matching {^u_regs\.}] \
  "table port" 3 [cells_matching {^u_table_port\.}] \
  "update port far end" 2 [lsearch -all -inline -not $far_end {}]

insert_spare_groups $classes $::env(SPARE_SHARE) $::env(SPARE_COVER_UM)
