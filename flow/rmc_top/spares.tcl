# Top spare groups

# Beside each row tap of the spine, by the hub's units, and at the update port's north end.
set classes {}
for {set row 0} {$row < 4} {incr row} {
  lappend classes "row tap $row" 2 [cells_matching "^u_row$row/"]
}
set update_cells [cells_matching {^u_update_port/}]
set update_top [tcl::mathfunc::max {*}[lmap inst $update_cells {lindex [inst_center $inst] 1}]]
set north_end [lmap inst $update_cells {
  expr {[lindex [inst_center $inst] 1] > $update_top - round(8 * [[ord::get_db_tech] getDbUnitsPerMicron]) ? $inst : ""}
}]
lappend classes \
  "ingress" 2 [cells_matching {^u_ingress[01]\.}] \
  "dispatch" 2 [cells_matching {^u_dispatch\.}] \
  "egress" 4 [cells_matching {^u_egress[01]\.}] \
  "register block" 3 [cells_matching {^u_regs\.}] \
  "table port" 3 [cells_matching {^u_table_port\.}] \
  "update port north end" 2 [lsearch -all -inline -not $north_end {}]

insert_spare_groups $classes $::env(SPARE_SHARE) $::env(SPARE_COVER_UM)
