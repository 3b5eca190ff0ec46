# Top level floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc greatest_divisor {a b} {
  while {$b != 0} {
    set next [expr {$a % $b}]
    set a $b
    set b $next
  }
  return $a
}

proc least_multiple {values} {
  set result 1
  foreach value $values {
    set result [expr {$result / [greatest_divisor $result $value] * $value}]
  }
  return $result
}

# round up or down to a grid in DBU
proc grid_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc grid_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# find the banks and their index b from u_bank<b>
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  error "expected 8 banks u_bank0 to u_bank7, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
stage_log "bank [$bank_master getName] is [um $bank_width] x [um $bank_height] um"

# Snap to rows and sites, and to the tracks of the bank's signal pin layers in the direction in
# which its pins are spread, so that pins of banks placed on that grid sit on the top's tracks.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_pitches {x {} y {}}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict set pin_pitches y [$layer getName] [$layer getPitchY]
      } else {
        dict set pin_pitches x [$layer getName] [$layer getPitchX]
      }
    }
  }
}
set grid_y [least_multiple [list $row_height {*}[dict values [dict get $pin_pitches y]]]]
set grid_x [least_multiple [list $site_width [[$tech findLayer M3] getPitchX] [[$tech findLayer M5] getPitchX] \
  {*}[dict values [dict get $pin_pitches x]]]]
stage_log "bank pins on [lsort -unique [concat [dict keys [dict get $pin_pitches x]] [dict keys [dict get $pin_pitches y]]]]; banks snap to [um $grid_x] um in x and [um $grid_y] um in y"

# Work along the spine and across it. A box or a place given as {along across} turns into x
# and y by the spine's axis.
set spine_axis [dict get $floorplan spine_axis]
if {$spine_axis eq "y"} {
  set grid_along $grid_y
  set grid_across $grid_x
  set unit_along $row_height
  set bank_along $bank_height
  set bank_across $bank_width
} elseif {$spine_axis eq "x"} {
  set grid_along $grid_x
  set grid_across $grid_y
  set unit_along $site_width
  set bank_along $bank_width
  set bank_across $bank_height
} else {
  error "spine axis $spine_axis is neither x nor y"
}

proc to_xy {along across} {
  if {$::spine_axis eq "y"} {
    return [list $across $along]
  }
  return [list $along $across]
}

proc frame_box {along0 across0 along1 across1} {
  return [concat [to_xy $along0 $across0] [to_xy $along1 $across1]]
}

# outline from the banks, the spine and the hub
# Pairs of banks stand one pitch apart, so the channels between them come out at the
# greatest width that the grid allows within the settings' bound.
set pairs [expr {[dict size $banks] / 2}]
set spine_width [dbu [dict get $floorplan spine_width]]
set hub_depth [dbu [dict get $floorplan hub_depth]]
set channel_max [dbu [dict get $floorplan channel_max]]
set bank_base [grid_up $hub_depth $grid_along]
set pair_pitch [grid_down [expr {$bank_along + $channel_max}] $grid_along]
set channel [expr {$pair_pitch - $bank_along}]
if {$channel < 0} {
  error "bank pairs would overlap: pitch [um $pair_pitch] um under the bank's [um $bank_along] um"
}
set die_across [grid_up [expr {2 * $bank_across + $spine_width}] $grid_across]
set die_along [grid_up [expr {$bank_base + ($pairs - 1) * $pair_pitch + $bank_along \
  + [dbu [dict get $floorplan head_clearance]]}] $unit_along]
set spine_low $bank_across
set spine_high [expr {$die_across - $bank_across}]
lassign [to_xy $die_along $die_across] die_width die_height

# The notch is cut out of the outline, rounded outward to sites and rows.
set hub_end $bank_base
lassign [dict get $floorplan notch] x0 y0 x1 y1
set notch_x0 [grid_down [expr {round([expr $x0])}] $site_width]
set notch_y0 [grid_down [expr {round([expr $y0])}] $row_height]
set notch_x1 [grid_up [expr {round([expr $x1])}] $site_width]
set notch_y1 [grid_up [expr {round([expr $y1])}] $row_height]
set notch_box [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]
if {$spine_axis eq "y"} {
  lassign [list $notch_y0 $notch_y1 $notch_x0 $notch_x1] notch_along0 notch_along1 notch_across0 notch_across1
} else {
  lassign [list $notch_x0 $notch_x1 $notch_y0 $notch_y1] notch_along0 notch_along1 notch_across0 notch_across1
}
if {$notch_along0 != 0 || $notch_along1 > $bank_base} {
  error "the notch spans [um $notch_along0] to [um $notch_along1] um along the spine, beyond the hub's [um $bank_base] um"
}
if {$notch_across0 < $spine_high && $notch_across1 > $spine_low} {
  error "the notch spans [um $notch_across0] to [um $notch_across1] um across, into the spine"
}

# Outline corners counterclockwise from the lower left, with the notch's corner replaced by
# the three corners around the notch.
set corner [list [expr {$notch_x0 == 0 ? "left" : "right"}] [expr {$notch_y0 == 0 ? "bottom" : "top"}]]
switch $corner {
  {right bottom} {
    set points [list 0 0 $notch_x0 0 $notch_x0 $notch_y1 $die_width $notch_y1 $die_width $die_height 0 $die_height]
  }
  {right top} {
    set points [list 0 0 $die_width 0 $die_width $notch_y0 $notch_x0 $notch_y0 $notch_x0 $die_height 0 $die_height]
  }
  {left top} {
    set points [list 0 0 $die_width 0 $die_width $die_height $notch_x1 $die_height $notch_x1 $notch_y0 0 $notch_y0]
  }
  {left bottom} {
    set points [list 0 $notch_y1 $notch_x1 $notch_y1 $notch_x1 0 $die_width 0 $die_width $die_height 0 $die_height]
  }
}
set outline [lmap value $points {um $value}]
initialize_floorplan -site [$site getName] -die_area $outline -core_area $outline
make_platform_tracks
stage_log [format "die %.3f x %.3f um, notch %.3f x %.3f um at the %s %s corner, hub %.3f um deep, channels %.3f um" \
  [um $die_width] [um $die_height] [um [expr {$notch_x1 - $notch_x0}]] [um [expr {$notch_y1 - $notch_y0}]] \
  {*}$corner [um $bank_base] [um $channel]]

# The L-shaped outline gets no rows in the notch, a placement blockage and an obstruction on
# every layer over it, so no cell, pin or wire of the top can land there. Check that it did,
# and obstruct any routing layer that it left open.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    odb::dbObstruction_create $block $layer {*}$notch_box
    stage_log "notch obstructed on [$layer getName]"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
    incr blocked
  }
}
if {$blocked == 0} {
  odb::dbBlockage_create $block {*}$notch_box
  stage_log "notch blocked for placement"
}

# place the banks
# Bank b stands in pair b/2, on its parity's side of the spine, flush with the die's edge.
dict for {index inst} $banks {
  set pair [expr {$index / 2}]
  set along [expr {$bank_base + $pair * $pair_pitch}]
  lassign [dict get $floorplan bank_sides [expr {$index % 2 ? "odd" : "even"}]] side orientation
  switch $side {
    west - south { set across 0 }
    east - north { set across $spine_high }
    default { error "bank side $side is not an edge" }
  }
  if {($side in {west east}) != ($spine_axis eq "y")} {
    error "banks can't stand on the $side side of a spine along $spine_axis"
  }
  lassign [to_xy $along $across] x y

  # A bank that starts on an odd row would meet the top's rails with its bottom rail of the
  # other net.
  if {($y / $row_height) % 2} {
    error "[$inst getName] would start on row [expr {$y / $row_height}], an odd row"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  stage_log "[$inst getName] at ([um $x], [um $y]) $orientation"
}

# Keep the channels between bank pairs free of cells on both sides of the spine. Wires may
# cross them. Rows that run through a channel are cut back to their stretches outside the
# channels, so that no tap lands there.
set channels {}
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
  set low [expr {$bank_base + $pair * $pair_pitch + $bank_along}]
  set high [expr {$low + $channel}]
  set sides [list [frame_box $low 0 $high $spine_low] [frame_box $low $spine_high $high $die_across]]
  foreach box $sides {
    odb::dbBlockage_create $block {*}$box
  }
  lappend channels {*}$sides
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach channel_box $channels {
    lassign $channel_box x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$left < $x0} {
        lappend kept [list $left [expr {min($right, $x0)}]]
      }
      if {$right > $x1} {
        lappend kept [list [expr {max($left, $x1)}] $right]
      }
    }
    set spans $kept
  }
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span left right
    set start [grid_up $left $site_width]
    set sites [expr {([grid_down $right $site_width] - $start) / $site_width}]
    if {$sites <= 0} {
      continue
    }
    set part_name [expr {[llength $spans] == 1 ? $name : "${name}_$part"}]
    odb::dbRow_create $block $part_name $site $start $y $orientation HORIZONTAL $sites $site_width
    incr part
  }
  incr cut
}
stage_log "$cut rows cut back out of the channels"

# The notch's obstructions stop the straps at its edge, so a row along that edge whose every
# stretch beside the notch lies within a bank's halo keeps its rail there off every strap.
# Such a row is removed.
set halo_x [dbu $::env(MACRO_HALO_X)]
set halo_y [dbu $::env(MACRO_HALO_Y)]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {!(([$box yMax] == $notch_y0 && $notch_y0 > 0) || ([$box yMin] == $notch_y1 && $notch_y1 < $die_height))} {
    continue
  }
  set spans [list [list [$box xMin] [$box xMax]]]
  set keep_outs [list [list $notch_x0 $notch_x1]]
  dict for {index inst} $banks {
    set bank_box [$inst getBBox]
    if {[$bank_box yMin] - $halo_y < [$box yMax] && [$bank_box yMax] + $halo_y > [$box yMin]} {
      lappend keep_outs [list [expr {[$bank_box xMin] - $halo_x}] [expr {[$bank_box xMax] + $halo_x}]]
    }
  }
  foreach keep_out $keep_outs {
    lassign $keep_out x0 x1
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$left < $x0} {
        lappend kept [list $left [expr {min($right, $x0)}]]
      }
      if {$right > $x1} {
        lappend kept [list [expr {max($left, $x1)}] $right]
      }
    }
    set spans $kept
  }
  if {[llength $spans] == 0} {
    odb::dbRow_destroy $row
    incr removed
  }
}
stage_log "$removed rows along the notch's edge removed"

level_step pins
