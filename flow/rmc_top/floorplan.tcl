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

# Snap heights to rows and to the tracks of the bank's signal pin layers, so that pins of
# banks placed on that grid sit on the top's tracks, and widths to sites.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_pitches {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict set pin_pitches [$layer getName] [$layer getPitchY]
      }
    }
  }
}
set grid_y [least_multiple [list $row_height {*}[dict values $pin_pitches]]]
set grid_x [least_multiple [list $site_width [[$tech findLayer M3] getPitchX] [[$tech findLayer M5] getPitchX]]]
stage_log "bank pins on [dict keys $pin_pitches]; banks snap to [um $grid_y] um in y"

# outline from the banks, the spine and the hub
# The hub keeps the bottom 79 um. Bank rows stand one pitch apart, so the channels between
# them come out at 10 um or just under once the pitch is snapped to the grid.
set spine_width [dbu 36.0]
set hub_height [dbu 79.0]
set channel_max [dbu 10.0]
set bank_base [grid_up $hub_height $grid_y]
set row_pitch [grid_down [expr {$bank_height + $channel_max}] $grid_y]
set channel [expr {$row_pitch - $bank_height}]
if {$channel < 0} {
  error "bank rows would overlap: pitch [um $row_pitch] um under the bank height"
}
set die_width [grid_up [expr {2 * $bank_width + $spine_width}] $grid_x]
# The banks' obstructions reach a little past their outline, so the top row keeps one row of
# clearance under the north edge.
set die_height [grid_up [expr {$bank_base + 3 * $row_pitch + $bank_height + $row_height}] $row_height]
set spine_left $bank_width
set spine_right [expr {$die_width - $bank_width}]

# The lower-right corner, 40% of the width and 15% of the height, belongs to the link layer's
# retry buffer. It is cut out of the outline, rounded outward to sites and rows.
set notch_left [grid_down [expr {round(0.6 * $die_width)}] $site_width]
set notch_top [grid_up [expr {round(0.15 * $die_height)}] $row_height]
if {$notch_top > $bank_base} {
  error "the notch reaches [um $notch_top] um, above the first bank row at [um $bank_base] um"
}
if {$notch_left < $spine_right} {
  error "the notch starts at [um $notch_left] um, inside the spine"
}
set outline [list 0 0 [um $notch_left] 0 [um $notch_left] [um $notch_top] \
  [um $die_width] [um $notch_top] [um $die_width] [um $die_height] 0 [um $die_height]]
initialize_floorplan -site [$site getName] -die_area $outline -core_area $outline
make_platform_tracks
stage_log [format "die %.3f x %.3f um, notch %.3f x %.3f um, hub %.3f x %.3f um, channels %.3f um" \
  [um $die_width] [um $die_height] [um [expr {$die_width - $notch_left}]] [um $notch_top] \
  [um $notch_left] [um $bank_base] [um $channel]]

# The L-shaped outline gets no rows in the notch, a placement blockage and an obstruction on
# every layer over it, so no cell, pin or wire of the top can land there. Check that it did,
# and obstruct any routing layer that it left open.
set notch_box [list $notch_left 0 $die_width $notch_top]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_left && [$box yMin] <= 0 && [$box xMax] >= $die_width && [$box yMax] >= $notch_top} {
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
  if {[$box xMin] <= $notch_left && [$box yMin] <= 0 && [$box xMax] >= $die_width && [$box yMax] >= $notch_top} {
    incr blocked
  }
}
if {$blocked == 0} {
  odb::dbBlockage_create $block {*}$notch_box
  stage_log "notch blocked for placement"
}

# place the banks
# Bank b stands in row b/2. Even banks sit flush with the west edge in R0, odd banks flush
# with the east edge in MY, so the two banks of a row face each other across the spine.
dict for {index inst} $banks {
  set row [expr {$index / 2}]
  set y [expr {$bank_base + $row * $row_pitch}]
  if {$index % 2 == 0} {
    set x 0
    set orientation R0
  } else {
    set x $spine_right
    set orientation MY
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  stage_log "[$inst getName] at ([um $x], [um $y]) $orientation"
}

# Keep the channels between bank rows free of cells on both columns. Wires may cross them.
# Rows that run through a channel are cut back to the spine, so that no tap lands there.
set channels {}
for {set row 0} {$row < 3} {incr row} {
  set low [expr {$bank_base + $row * $row_pitch + $bank_height}]
  set high [expr {$low + $channel}]
  odb::dbBlockage_create $block 0 $low $spine_left $high
  odb::dbBlockage_create $block $spine_right $low $die_width $high
  lappend channels [list $low $high]
}
set spine_start [grid_up $spine_left $site_width]
set spine_sites [expr {([grid_down $spine_right $site_width] - $spine_start) / $site_width}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span $channels {
    lassign $span low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      set name [$row getName]
      set orientation [$row getOrient]
      set y [$box yMin]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $spine_start $y $orientation HORIZONTAL \
        $spine_sites $site_width
      incr cut
      break
    }
  }
}
stage_log "$cut rows cut back to the spine across the channels"

level_step pins
