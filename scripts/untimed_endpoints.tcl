# Untimed endpoints

# whether every output of the pin's cell is held constant
proc constant_outputs {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
  if {$outputs eq ""} {
    return 0
  }
  foreach output $outputs {
    if {[sta::pin_sim_logic_value $output] ni {0 1}} {
      return 0
    }
  }
  return 1
}

# Arcs that a constant on another input of their cell switches off, such as the read path's
# gates beside the revision field's tie cells: {instance pin output} of each unconditional one.
proc constant_arcs {} {
  with_output_to_variable text {report_disabled_edges}
  set arcs {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) (\S+) (\S+) constant } $line -> instance from to]} {
      dict set arcs [list $instance $from $to] 1
    }
  }
  return $arcs
}

# whether a constant switches off every arc from an input to its cell's outputs
proc switched_off {pin arcs} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set instance [get_full_name [$pin instance]]
  set name [get_property $pin lib_pin_name]
  set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
  if {$outputs eq ""} {
    return 0
  }
  foreach output $outputs {
    if {![dict exists $arcs [list $instance $name [get_property $output lib_pin_name]]]} {
      return 0
    }
  }
  return 1
}

# whether the pin's worst setup path ends at a path delay bound
proc asynchronous_bound {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] != 1} {
    return 0
  }
  return [[lindex $ends 0] is_path_delay]
}

# Returns {unconstrained untimed bounded count}. The first list holds the endpoints that the
# timer reports as unconstrained, the second those without a setup or a hold check, and the
# third the asynchronous inputs, each bounded for setup by a path delay alone with its hold check
# removed, which the timer lists too but which are timed. The timer lists only endpoints that a
# timed path reaches, so a register whose own clock never rises is found only by the second
# list. That list passes over pins held constant, outputs that drive nothing, inputs of cells
# whose outputs are all held constant and inputs whose arcs a constant switches off, none of
# which carries a path. Raises an error on
# a report it cannot read.
proc untimed_endpoints {} {
  set listed {}
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  if {[llength $errors] > 1} {
    error "the unconstrained endpoints came in [llength $errors] lists"
  }
  foreach entry $errors {
    set listed [lrange $entry 1 end]
    if {![regexp {There (is|are) ([0-9]+) unconstrained endpoints?\.} [lindex $entry 0] -> verb count]
        || $count != [llength $listed]} {
      error "cannot read the count of unconstrained endpoints from: [lindex $entry 0]"
    }
  }

  set untimed {}
  set bounded {}
  set count 0
  set arcs [constant_arcs]
  foreach pin [sta::endpoints] {
    incr count
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $hold ne "INF"} {
      continue
    }
    if {[$pin is_driver] || [constant_outputs $pin] || [switched_off $pin $arcs]} {
      continue
    }
    if {$setup ne "INF" && [asynchronous_bound $pin]} {
      lappend bounded [get_full_name $pin]
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "the timer gave no endpoints"
  }
  set unconstrained {}
  foreach name $listed {
    if {$name ni $bounded} {
      lappend unconstrained $name
    }
  }
  return [list [lsort $unconstrained] [lsort $untimed] [lsort $bounded] $count]
}
