# Timing session of a hand-off SDC

source [file join [file dirname [info script]] untimed_endpoints.tcl]

set role $::env(HANDOFF_ROLE)
set prefix $::env(HANDOFF_PREFIX)

proc progress {text} {
  puts "handoff-sdc: $text"
  flush stdout
}

# read the views
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
progress "linked $::env(HANDOFF_TOP) with its parasitics"

# The source SDC sets its port budgets from the clock tree, which the
# sign-off procedures that it sources measure only once this flag is set.
if {$role eq "resolve"} {
  set ::clock_tree_built 1
}

# Read the SDC between two markers, so that its own warnings stand apart
# from those of the libraries.
progress "read_sdc begin"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  progress "read_sdc error: $message"
  exit 1
}
progress "read_sdc end"

if {$role eq "resolve"} {
  # time the routed clock tree, as sign-off does
  set_propagated_clock [all_clocks]

  # write the constraints back as the timer holds them
  write_sdc -compatible -digits 4 -no_timestamp $prefix.flat.sdc
  with_output_to_variable units {report_units}
  set file [open $prefix.units.txt w]
  puts $file $units
  close $file

  # record the clock arrival at every reference pin, early and late
  set file [open $prefix.flat.sdc]
  set text [read $file]
  close $file
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}
  set pairs {}
  foreach {match clock name} [regexp -all -inline -- $pattern $text] {
    dict set pairs "$clock $name" 1
  }
  set table [open $prefix.references.tsv w]
  foreach pair [dict keys $pairs] {
    lassign $pair clock name
    set pin [get_pins $name]
    with_output_to_variable arrivals [list report_arrival -digits 4 $pin]
    set found 0
    foreach line [split $arrivals "\n"] {
      if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        puts $table "$clock\t$name\t$early\t$late"
        set found 1
      }
    }
    if {!$found} {
      progress "no rising arrival of $clock at $name in: $arrivals"
      exit 1
    }
  }
  close $table
  progress "recorded [dict size $pairs] reference pins"
}

# record the clocks, the slack at every port and what is left unconstrained
set report [open $prefix.timing.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "clock\t$name\t[get_property $clock period]\t[get_property $clock is_propagated]"
}
foreach port [get_ports *] {
  puts $report "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  puts $report "worst\t$side\t[lindex $text end]"
  with_output_to_variable text [list report_tns -$side -digits 4]
  puts $report "tns\t$side\t[lindex $text end]"
}
with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay}
foreach line [split $text "\n"] {
  if {![string match "Warning:*" $line] && [string trim $line] ne ""} {
    puts $report "nodelay\t[string trim $line]"
  }
}
if {[catch {untimed_endpoints} result]} {
  progress "untimed endpoints: $result"
  exit 1
}
lassign $result unconstrained untimed bounded count
foreach {kind names} [list unconstrained $unconstrained untimed $untimed bounded $bounded] {
  foreach name $names {
    puts $report "$kind\t$name"
  }
}
puts $report "endpoints\t$count"
close $report
progress "[llength $unconstrained] unconstrained endpoints, [llength $untimed] of $count endpoints without a setup\
  or hold check, [llength $bounded] asynchronous inputs bounded for setup alone"
progress "wrote $prefix.timing.tsv"
