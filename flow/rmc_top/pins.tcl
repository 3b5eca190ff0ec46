# Top level pins

# Sourced by the floorplan after the outline and the banks, with its variables in DBU.
set edge_margin [dbu [dict get $floorplan edge_margin]]
set clock_gap [dbu [dict get $floorplan clock_gap]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set hub_end $bank_base

# port bits of a group, buses in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# nearest track of a layer, in DBU
proc on_track {layer value direction} {
  set layer [$::tech findLayer $layer]
  if {$direction eq "x"} {
    set pitch [$layer getPitchX]
    set offset [$layer getOffsetX]
  } else {
    set pitch [$layer getPitchY]
    set offset [$layer getOffsetY]
  }
  return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}

# place of a pin at a point along one edge, on a track of its layer, in um
proc edge_location {edge layer along} {
  switch $edge {
    bottom { return [list [um [on_track $layer $along x]] 0] }
    top { return [list [um [on_track $layer $along x]] [um $::die_height]] }
    left { return [list 0 [um [on_track $layer $along y]]] }
    right { return [list [um $::die_width] [um [on_track $layer $along y]]] }
  }
  error "pin edge $edge is not one of bottom, top, left, right"
}

# Spread a list of pins evenly over a stretch of one edge, each on a track of its layer.
proc spread_pins {names edge layer low high} {
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set minimum [expr {2 * [[$::tech findLayer $layer] getPitch]}]
  if {$step < $minimum} {
    error "[llength $names] pins don't fit between [um $low] and [um $high] um on $layer"
  }
  set index 0
  foreach name $names {
    set along [expr {round($low + ($index + 0.5) * $step)}]
    place_pin -pin_name $name -layer $layer -location [edge_location $edge $layer $along] -force_to_die_boundary
    incr index
  }
  stage_log "[llength $names] pins on the $edge edge from [um $low] to [um $high] um on $layer"
}

# clock pins
foreach {name edge layer place} [dict get $floorplan clock_pins] {
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [edge_location $edge $layer [expr $place]]
}

# pin groups in their order along each edge
foreach {patterns edge layer low high} [dict get $floorplan pin_groups] {
  spread_pins [port_names $patterns] $edge $layer [expr $low] [expr $high]
}

# refuse a port left out of the groups
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
