# Final timing at one corner in the open timer

set corner $::env(FINAL_CORNER)
foreach lib $::env(FINAL_LIBS) {
  read_liberty $lib
}

# the database that the extraction read, with its names as the netlist gives them
read_db $::env(FINAL_ODB)

# read the parasitics with their own divider, which is not the slash where flat names hold one
set file [open $::env(FINAL_SPEF)]
while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $file
if {![info exists divider]} {
  error "no *DIVIDER in the head of $::env(FINAL_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(FINAL_SPEF)
sta::set_path_divider /

# the functional constraints with the tree built, one corner a session as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(FINAL_REPORT)
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set summary [open $::env(FINAL_SUMMARY) w]
puts $summary [format "%s %s %.1f" $corner $kind $worst]
close $summary
puts [format "final timing at %s: worst %s slack %.1f ps" $corner $kind $worst]
