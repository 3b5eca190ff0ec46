# Flat timing of the top and its banks

source [file join [file dirname [info script]] untimed_endpoints.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL, $path is missing"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
file mkdir [file dirname $report]
puts "flat_timing: $mode mode at $corner"

# read the cells and the SRAM, never the bank's own timing view
foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib]
}

# link the top over the banks' netlist
read_verilog [need_file [setting FLAT_BANK_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design rmc_top
set banks [get_cells -filter "ref_name == rmc_bank" *]
if {[llength $banks] != 8} {
  puts "flat_timing: FAIL, [llength $banks] banks linked, expected 8"
  exit 1
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# A flat level whose names hold a slash (u_row1/tap_rel_pending[3]) writes its parasitics under
# another divider. The netlist gives those names as escaped identifiers, which the timer keeps
# with the slash escaped, so escape it in the names of a copy and read that under the slash.
proc spef_divider {path} {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $file
      return $divider
    }
  }
  close $file
  puts "flat_timing: FAIL, no *DIVIDER in the head of $path"
  exit 1
}

proc flat_spef {path copy} {
  set divider [spef_divider $path]
  if {$divider eq "/"} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  set split [string first "\n*D_NET" $text]
  set head [string range $text 0 $split]
  set escaped 0
  set lines {}
  foreach line [split $head "\n"] {
    if {[regexp {^(\*[0-9]+ )(.*)$} $line -> index name]} {
      incr escaped [regsub -all {([^\\])/} $name {\1\\/} name]
      set line $index$name
    } elseif {[regexp {^\*DIVIDER} $line]} {
      set line "*DIVIDER /"
    }
    lappend lines $line
  }
  set file [open $copy w]
  puts -nonewline $file [join $lines "\n"]
  puts -nonewline $file [string range $text [expr {$split + 1}] end]
  close $file
  puts "flat_timing: $escaped slashes in the names of $path escaped in $copy"
  return $copy
}

# Annotate the top's wires, then each bank copy with the bank's own extraction.
set top_spef [flat_spef [need_file [setting FLAT_TOP_SPEF]] $report.spef]
read_spef $top_spef
if {$top_spef eq "$report.spef"} {
  file delete $top_spef
}
set bank_spef [need_file [setting FLAT_BANK_SPEF]]
if {[spef_divider $bank_spef] ne "/"} {
  puts "flat_timing: FAIL, $bank_spef has another divider than /, which read_spef -path cannot take"
  exit 1
}
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_spef
}
puts "flat_timing: wires of the top and of 8 banks read"

# Every net that a driver shares with a load, an input pin or an output port, must carry its
# extracted wires. The timer lists as unannotated also the outputs that drive nothing, such as an
# adder's unused carry: those on a net without a load, and those with no net at all, which are
# counted apart. An input pin with no net, or a name or net that can't be looked up, fails.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded {}
set unconnected {}
set floating {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[catch {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set direction [get_property $pin direction]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set direction port
    } else {
      set net ""
      set direction unknown
    }
    if {$direction eq "unknown"} {
      set kind missing
    } elseif {$net eq "" || $net eq "NULL"} {
      set kind [expr {$direction eq "output" ? "unconnected" : "floating"}]
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
              [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      set kind missing
    } else {
      set kind unloaded
    }
  } error]} {
    puts "flat_timing: FAIL, the lookup of $name failed: $error"
    exit 1
  }
  lappend $kind $name
}
set unannotated [regsub {\.rpt(\.next)?$} $report ""].unannotated.txt
set file [open $unannotated w]
foreach {title names} [list "driven nets without parasitics" $missing "pins without a net, not outputs" $floating \
    "outputs without a net" $unconnected "nets without a load" $unloaded] {
  puts $file "[llength $names] $title"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "flat_timing: unannotated: [llength $unconnected] outputs without a net, [llength $unloaded] nets without a load,\
  [llength $floating] other pins without a net, [llength $missing] driven nets ($unannotated)"
if {[llength $floating] > 0} {
  puts "flat_timing: FAIL, [llength $floating] pins without a net that are not outputs, such as [lrange $floating 0 2]"
  exit 1
}
if {[llength $missing] > 0} {
  puts "flat_timing: FAIL, [llength $missing] driven nets without parasitics, such as [lrange $missing 0 2]"
  exit 1
}
puts "flat_timing: every driven net with a load carries parasitics"

# Read the constraints as sign-off does behind the tree, so that port budgets count from the
# registers' mean clock arrival. The integration notes publish that arrival over the top's own
# registers with the banks aside, as the top's sign-off reads it. Here the banks' registers are
# flat and clocked up to 40 ps later, which would move the reference off the published edge,
# so leave them out of it.
set ::clock_tree_built 1
set ::port_reference_skip u_bank*
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# judge the slacks
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [format "flat_timing: worst setup %.1f ps, worst hold %.1f ps (%s)" $setup $hold $report]

# count the endpoints that no check reaches
if {[catch {untimed_endpoints} result]} {
  puts "flat_timing: FAIL, $result"
  exit 1
}
lassign $result unconstrained untimed bounded endpoints
set file [open $report a]
foreach {title names} [list "unconstrained endpoints" $unconstrained \
    "of $endpoints endpoints without a setup or hold check" $untimed \
    "asynchronous inputs bounded for setup, without a hold check" $bounded] {
  puts $file "\n[llength $names] $title"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "flat_timing: [llength $unconstrained] unconstrained endpoints, [llength $untimed] of $endpoints endpoints\
  without a setup or hold check, [llength $bounded] asynchronous inputs bounded for setup alone"
foreach name [lrange [concat $unconstrained $untimed] 0 4] {
  puts "flat_timing:   $name"
}

if {$setup < 0 || $hold < 0 || [llength $unconstrained] > 0 || [llength $untimed] > 0} {
  puts "flat_timing: FAIL, $mode at $corner"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
