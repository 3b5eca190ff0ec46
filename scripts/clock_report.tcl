# Clock insertion and skew of a finished level at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CLOCK_CORNER)

# load the corner alone, with the extracted wires
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CLOCK_LIBS) $::env(CLOCK_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::build/final.odb
read_spef $::build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# clock pins of the registers that a data port reaches in one step
set test_ports {scan_en test_mode rst_n reg_rst_n rst}
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] in $test_ports || [string match scan_in* [get_full_name $port]] ? [continue] : $port}}]
set data_outputs [lmap port [all_outputs] {
  expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_cells -of_objects $pin]
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend port_registers [get_cells -of_objects $pin]
  }
}

proc clock_pins {names} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

set groups [list "registers and macros" [all_registers -clock_pins]]
lappend groups "port registers" [clock_pins [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]]
foreach {name pattern} $::env(CLOCK_GROUPS) {
  lappend groups $name [get_pins -quiet $pattern]
}

# arrival of the rising edge at each pin of a group
set report [open $::build/reports/clock_tree.$corner.rpt w]
puts $report [format "%-24s %6s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps"]
foreach {name pins} $groups {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    close $report
    error "no clock arrival in group $name"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
close $report
stage_log "clock insertion at $corner in $::build/reports/clock_tree.$corner.rpt"
