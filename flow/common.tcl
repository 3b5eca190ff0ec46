# Libraries, design loading and checks shared by the stages

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set level_dir $::env(LEVEL_DIR)
set level_scripts $::env(LEVEL_SCRIPTS)
set platform $::env(PLATFORM_DIR)

proc stage_log {text} {
  puts "\[$::level\] $text"
}

# read the level's floorplan settings, which the shared scripts of its kind take
if {[file exists $level_dir/settings.tcl]} {
  source $level_dir/settings.tcl
}

# read the technology, the cells and the macros
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {![info exists ::env(FAST_LIBS)] || $::env(FAST_LIBS) eq ""} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
      read_liberty $lib
    }
    return
  }

  # Time setup at the slow corner and hold at both. The SRAMs have only
  # a typical view, which stands in at both corners; a hardened block
  # brings its fast view where the level names one.
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  set macro_fast $::env(MACRO_SLOW_LIBS)
  if {[info exists ::env(MACRO_FAST_LIBS)] && $::env(MACRO_FAST_LIBS) ne ""} {
    set macro_fast $::env(MACRO_FAST_LIBS)
  }
  foreach lib [concat $::env(FAST_LIBS) $macro_fast] {
    read_liberty -corner fast $lib
  }
}

# read the functional constraints as the flow times them
proc read_flow_constraints {} {
  # Behind the clock tree the port budgets count from the registers' mean
  # clock arrival, which the constraints read from this flag.
  if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Free the scan enable that the functional mode holds at 0, so that
  # the shift paths through the scan inputs are timed and repaired too.
  # Its own paths get no setup check at the functional period, since the
  # enable only changes in shift mode, whose period is 10 ns.
  set enable [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis $enable
  set_false_path -setup -from $enable
  set_dont_use $::env(PNR_DONT_USE)
}

# wire values of the platform, then the level's own estimate where it has one
proc set_wire_estimate {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  level_step rc
}

# routing tracks of the platform, once the outline is set
proc make_platform_tracks {} {
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# extract the routed wires and time with them
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

# Open the database of an earlier stage. Behind the clock tree the wires
# are estimated or extracted ahead of the constraints, since the port
# budgets take their reference register from the timing at that moment.
proc load_stage {name {wires none}} {
  read_libraries
  read_db $::build/$name.odb
  set_wire_estimate
  switch $wires {
    placement { estimate_parasitics -placement }
    extracted { extract_wires $name }
  }
  read_flow_constraints
}

# source the level's own part of a stage where it has one
proc level_step {name} {
  set script $::level_scripts/$name.tcl
  if {[file exists $script]} {
    stage_log "running $script"
    uplevel #0 [list source $script]
  }
}

# source the tool's own settings of a stage where there are any
proc tool_step {name} {
  set script $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  stage_log "wrote $::build/$name.odb"
}

proc save_def {name} {
  write_def $::build/$name.def
  stage_log "wrote $::build/$name.def"
}

# fail on a supply pin that no net reaches
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  stage_log "every supply pin is connected"
}

# fail on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ax0 ay0 ax1 ay1
      if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  stage_log "[llength $boxes] macros inside the core, on the grid, apart"
}

# Fail on an endpoint that no constraint reaches and on a port without a
# delay, but for those that a set_max_delay alone bounds, as the
# constraints do for asynchronous inputs.
proc bounded_by_max_delay {name direction} {
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] == 0} {
    return 0
  }
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $object -path_delay max]
  } else {
    set paths [find_timing_paths -to $object -path_delay max]
  }
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    if {[$path path_group] ne "path delay"} {
      return 0
    }
  }
  return 1
}

proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
  set open {}
  set bounded 0
  set direction to
  foreach line [split $text "\n"] {
    if {[string match "Warning:*" $line]} {
      set direction [expr {[string match "*missing set_input_delay*" $line] ? "from" : "to"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[bounded_by_max_delay $name $direction]} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    puts $text
    error "[llength $open] unconstrained endpoints or ports without a delay: [join [lrange $open 0 9] {, }]"
  }
  stage_log "every endpoint is constrained ($bounded bounded by a maximum delay alone)"
}

# report setup and hold of the loaded design, in ns
proc report_stage_timing {name} {
  set report $::build/reports/$name
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report.hold.rpt
  report_tns -digits 1 > $report.tns.rpt
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set text [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $name $setup $hold]
  file delete $report.corners.rpt
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    if {$corner_name eq "default"} {
      continue
    }
    report_checks -path_delay max -corner $corner_name -group_path_count 1 -format end -digits 1 >> $report.corners.rpt
    report_checks -path_delay min -corner $corner_name -group_path_count 1 -format end -digits 1 >> $report.corners.rpt
  }
  stage_log $text
}
