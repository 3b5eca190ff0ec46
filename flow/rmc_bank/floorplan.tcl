# Bank partition floorplan

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $bank_width $bank_height] -core_area [list 0 0 $bank_width $bank_height]
make_platform_tracks

# Find the four SRAMs by their master, one per way, in way order.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}

# place each way's SRAM
foreach name $srams place $sram_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Put every port on the pin edge, grouped by interface in order along it, with the clock at the
# middle of the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc on_track {along} {
  set track [expr {round(($along - $::pin_track_offset) / $::pin_track_pitch)}]
  return [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
}

proc pin_location {along} {
  switch $::pin_edge {
    east { return [list $::bank_width $along] }
    west { return [list 0 $along] }
    north { return [list $along $::bank_height] }
    south { return [list $along 0] }
    default { error "unknown pin edge $::pin_edge" }
  }
}

# Find the stretches of the edge under the supply straps of the pin layer, widened by the layer's
# spacing and half a pin's width, or by the level's own clearance from a strap's edge to a pin's
# centre where that is wider. A strap's offset gives its centre.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set clearance [expr {double([$layer getSpacing]) / $dbu + double([$layer getWidth]) / $dbu / 2}]
if {[info exists pin_strap_clearance]} {
  set clearance [expr {max($clearance, $pin_strap_clearance)}]
}
set edge_length [expr {$pin_edge in {east west} ? $bank_height : $bank_width}]
set strap_stretches {}
foreach strap $supply_straps {
  lassign $strap strap_layer strap_width strap_spacing strap_pitch strap_offset
  if {$strap_layer ne $pin_layer || $pin_edge in {east west}} {
    continue
  }
  for {set start $strap_offset} {$start < $edge_length} {set start [expr {$start + $strap_pitch}]} {
    lappend strap_stretches [expr {$start - $strap_width / 2 - $clearance}] \
      [expr {$start + 1.5 * $strap_width + $strap_spacing + $clearance}]
  }
}

# the first track at or after a place that no strap covers
proc clear_track {along} {
  set position [on_track $along]
  foreach {low high} $::strap_stretches {
    if {$position > $low && $position < $high} {
      set position [on_track $high]
      if {$position < $high} {
        set position [expr {$position + $::pin_track_pitch}]
      }
    }
  }
  return $position
}

proc place_group {patterns along} {
  foreach name [port_names $patterns] {
    set position [clear_track $along]
    if {$position != [on_track $along]} {
      set along [expr {$along + $position - [on_track $along]}]
    }
    place_pin -pin_name $name -layer $::pin_layer -location [pin_location $position] \
      -force_to_die_boundary
    set along [expr {$along + $::pin_pitch}]
  }
  return [expr {$along + $::pin_group_gap}]
}

# groups before the clock
set along $pin_start
foreach group $pin_groups_before_clock {
  set along [place_group $group $along]
}

# clock at the middle of the edge
set middle [expr {$edge_length / 2}]
if {$along > $middle} {
  error "pin groups before the clock reach [format %.2f $along] um, past the clock"
}
place_pin -pin_name clk -layer $pin_layer -location [pin_location [clear_track $middle]] \
  -force_to_die_boundary

# groups after the clock
set along [expr {$middle + $pin_group_gap + $pin_pitch}]
foreach group $pin_groups_after_clock {
  set along [place_group $group $along]
}
if {$along > $edge_length - 1.0} {
  error "pin groups after the clock reach [format %.2f $along] um, past the end of the edge"
}

# refuse a port left out of the groups
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
