# Top level global placement settings

# place the row taps and the update port by region
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die_height [[$block getDieArea] yMax]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
set spine_left [[dict get $banks 0] xMax]
set spine_right [[dict get $banks 1] xMin]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc grid_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Each row tap holds the E2 and E7 registers of its two banks, so it is fenced into the middle
# of the spine beside them. Strips of 8 um on either side stay open for the repeaters of the
# buses that run up the spine, because a region admits no other cell. The update port takes
# the north end of the spine, under its pins, with a height from its cell area at the
# placement density.
set repeater_strip [expr {round(8.0 * $dbu)}]

proc unit_cells {pattern} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no cells match $pattern"
  }
  return $cells
}

proc cell_area {cells} {
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc place_by_region {name cells left low right high} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  stage_log "$name: [llength $cells] cells in ([um $left], [um $low]) to ([um $right], [um $high])"
}

set update_cells [unit_cells {^u_update_port[./]}]
set update_height [grid_up [expr {round([cell_area $update_cells] / $::env(PLACE_DENSITY) \
  / ($spine_right - $spine_left))}] $row_height]
set update_low [expr {$die_height - $update_height}]
place_by_region update_port $update_cells $spine_left $update_low $spine_right $die_height

# The head and tail registers of a bank chain split its way from the scan pins in the hub to
# the bank's pins: the bank takes its inputs 400 ps after the edge and the ports 355 ps, too
# little for one leg from the hub to the upper rows. Each bank's pair stands in the spine's
# strip on its own side, three fifths of the way from the hub to the middle of its row, which
# leaves the bank's leg the shorter budget.
set hub_top [[dict get $banks 0] yMin]
set scan_ends {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_(head|tail)_q\\?\[([0-9]+)\\?\]} [$inst getName] -> end chain]} {
    dict lappend scan_ends [expr {$chain / 2}] $inst
  }
}
dict for {index cells} $scan_ends {
  set bank [dict get $banks $index]
  set middle [expr {round($hub_top + 0.6 * (([$bank yMin] + [$bank yMax]) / 2 - $hub_top))}]
  set half [expr {round(4.0 * $dbu)}]
  if {$index % 2 == 0} {
    set left $spine_left
  } else {
    set left [expr {$spine_right - $repeater_strip}]
  }
  place_by_region scan_ends$index $cells $left [expr {$middle - $half}] \
    [expr {$left + $repeater_strip}] [expr {$middle + $half}]
}

for {set row 0} {$row < 4} {incr row} {
  set low [[dict get $banks [expr {2 * $row}]] yMin]
  set high [expr {min([[dict get $banks [expr {2 * $row}]] yMax], $update_low)}]
  place_by_region row_tap$row [unit_cells "^u_row$row\[./\]"] \
    [expr {$spine_left + $repeater_strip}] $low [expr {$spine_right - $repeater_strip}] $high
}

