# Hold and read-path repair trials on a routed stage of release 3.0

source $::env(FLOW_DIR)/common.tcl

proc fail {text} {
  puts "causes: FAIL, $text"
  exit 1
}

if {![info exists ::env(CAUSES_CASE)] || $::env(CAUSES_CASE) ni {outputs enables reads all}} {
  fail "CAUSES_CASE must be outputs, enables, reads or all"
}
set case $::env(CAUSES_CASE)
set options {}
if {[info exists ::env(CAUSES_REPAIR_OPTIONS)]} {
  set options $::env(CAUSES_REPAIR_OPTIONS)
}
puts "causes: $case, repair options {$options}"

# open the stage as its repair left it: the routed one on global routes, the clock tree on placement
set stage route
if {[info exists ::env(CAUSES_STAGE)] && $::env(CAUSES_STAGE) ne ""} {
  set stage $::env(CAUSES_STAGE)
}
set wires [dict get {route global_routing cts placement} $stage]
load_stage $stage placement
tool_step $stage
set block [ord::get_db_block]
estimate_parasitics -$wires

# Walk from a driven net through buffers alone, as a list of buffer names.
proc buffers_after {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# the pins of the case, as {pin net}: bank outputs at the top, SRAM enables in the bank, or the
# output of every repair hold buffer's driver
proc case_pins {} {
  set pins {}
  if {$::case eq "all"} {
    set seen {}
    foreach inst [$::block getInsts] {
      if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm A] getNet]
      while 1 {
        set driver {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq "" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$driver ne "" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        lappend pins [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $net]
      }
    }
  } elseif {$::case eq "outputs"} {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
        }
      }
    }
  } else {
    foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
      set iterm [$::block findITerm "[get_full_name $sram]/ce_in"]
      if {$iterm eq "NULL"} {
        fail "no pin [get_full_name $sram]/ce_in in the layout"
      }
      set net [$iterm getNet]
      while 1 {
        set driver {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      lappend pins [list "[get_full_name $sram]/ce_in" $net]
    }
  }
  if {[llength $pins] == 0} {
    fail "no pins for $::case"
  }
  return $pins
}

# hold buffers of the repair on the case's nets, by pin
proc repair_buffers {} {
  set found {}
  foreach pair [case_pins] {
    lassign $pair pin net
    dict set found $pin [lsearch -all -inline -regexp [buffers_after $net] {^hold[0-9]+$}]
  }
  return $found
}

proc least_hold {pin} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.1f [get_property $path slack]]
}

# read paths: worst setup of each SRAM to its E5 registers
proc read_slacks {} {
  set slacks {}
  foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
    set path [lindex [find_timing_paths -from $sram -path_delay max -corner slow] 0]
    lappend slacks [format %.1f [get_property $path slack]]
  }
  return $slacks
}

# cell area and SLVT cells, fill, decap and taps aside
proc cell_area {} {
  set dbu [$::block getDbUnitsPerMicron]
  set area 0.0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|TAPCELL|FILLER)} $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return "[format %.1f $area] um2 with $slvt SLVT cells"
}

if {$case eq "reads"} {
  # Tighten the SRAM reads to the E5 registers for the repair alone, then time them as signed off.
  set before [read_slacks]
  set area [cell_area]
  if {![info exists ::env(CAUSES_READ_DELAY)]} {
    fail "CAUSES_READ_DELAY is not set"
  }
  set srams [get_cells -filter "ref_name == fakeram_256x64" *]
  set_max_delay $::env(CAUSES_READ_DELAY) -from $srams -to [get_cells u_lookup.e5_*]
  report_checks -from $srams -path_delay max -corner slow -format full_clock_expanded
  repair_timing -setup {*}$options
  unset_path_exceptions -from $srams -to [get_cells u_lookup.e5_*]
  puts "causes: E4-E5 setup at the slow corner [join $before /] ps before, [join [read_slacks] /] ps after, cell area $area to [cell_area], worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps and hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  exit 0
}

# Take the repair's hold buffers off the case's pins, time them, and repair hold as the route stage did.
set placed [repair_buffers]
set taken {}
dict for {pin buffers} $placed {
  lappend taken {*}$buffers
}
puts "causes: [llength $taken] repair hold buffers on [dict size [dict filter $placed script {pin buffers} {expr {[llength $buffers] > 0}}]] pins"
if {[llength $taken] > 0} {
  remove_buffers [get_cells $taken]
}

# give each SRAM enable's driver the named drive strength, for the trial of a weaker driver
if {$case eq "enables" && [info exists ::env(CAUSES_DRIVER_DRIVE)] && $::env(CAUSES_DRIVER_DRIVE) ne ""} {
  foreach pair [case_pins] {
    lassign $pair pin net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set weaker [regsub {x[0-9]+(_ASAP7)} $master "$::env(CAUSES_DRIVER_DRIVE)\\1"]
      if {$weaker ne $master} {
        replace_cell [get_cells [$inst getName]] $weaker
        puts "causes: [$inst getName] $master to $weaker"
      }
    }
  }
}
estimate_parasitics -$wires
set margin $::env(HOLD_MARGIN)
set least 1e9
set report {}
dict for {pin buffers} $placed {
  if {[llength $buffers] > 0} {
    set slack [least_hold $pin]
    lappend report "$pin $slack"
    if {$slack ne "none"} {
      set least [expr {min($least, $slack)}]
    }
  }
}
if {[llength $report] > 0} {
  puts "causes: without them the least hold at the fast corner on those pins is $least ps, against a margin of $margin ps"
}
foreach line [lrange [lsort -real -index 1 [lsearch -all -inline -not $report "* none"]] 0 9] {
  puts "causes: before repair $line"
}

set margins [list -hold_margin $margin]
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  lappend margins -setup_margin $::env(SETUP_MARGIN)
}
set instances [llength [$block getInsts]]
repair_timing -hold {*}$margins {*}$options
set added [expr {[llength [$block getInsts]] - $instances}]
set again 0
dict for {pin buffers} [repair_buffers] {
  incr again [llength $buffers]
}
puts "causes: the repair added $added hold buffers, $again of them on the case's pins"
