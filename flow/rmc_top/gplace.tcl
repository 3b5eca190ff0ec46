# Top level global placement settings

# place the row taps and the update port by region
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc grid_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Work along the spine and across it, as the floorplan does.
set spine_axis [dict get $floorplan spine_axis]
proc along {box} {
  if {$::spine_axis eq "y"} {
    return [list [$box yMin] [$box yMax]]
  }
  return [list [$box xMin] [$box xMax]]
}

proc across {box} {
  if {$::spine_axis eq "y"} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

proc frame_box {along0 across0 along1 across1} {
  if {$::spine_axis eq "y"} {
    return [list $across0 $along0 $across1 $along1]
  }
  return [list $along0 $across0 $along1 $across1]
}

set die [$block getDieArea]
set die_along [lindex [along $die] 1]
set unit_along [expr {$spine_axis eq "y" ? $row_height : [$site getWidth]}]
set spine_low [expr {min([lindex [across [dict get $banks 0]] 1], [lindex [across [dict get $banks 1]] 1])}]
set spine_high [expr {max([lindex [across [dict get $banks 0]] 0], [lindex [across [dict get $banks 1]] 0])}]

# Each row tap holds the E2 and E7 registers of its two banks, so it is fenced into the middle
# of the spine beside them. Strips on either side stay open for the repeaters of the buses that
# run along the spine, because a region admits no other cell. The update port takes the far end
# of the spine, under its pins, with a depth from its cell area at the placement density.
set repeater_strip [expr {round([dict get $floorplan repeater_strip] * $dbu)}]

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

proc place_by_region {name cells box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box left low right high
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  stage_log "$name: [llength $cells] cells in ([um $left], [um $low]) to ([um $right], [um $high])"
}

set update_cells [unit_cells {^u_update_port[./]}]
set update_depth [grid_up [expr {round([cell_area $update_cells] / $::env(PLACE_DENSITY) \
  / ($spine_high - $spine_low))}] $unit_along]
set update_low [expr {$die_along - $update_depth}]
place_by_region update_port $update_cells [frame_box $update_low $spine_low $die_along $spine_high]

# The head and tail registers of a bank chain split its way from the scan pins in the hub to
# the bank's pins: the bank takes its inputs 400 ps after the edge and the ports 355 ps, too
# little for one leg from the hub to the far pairs. Each bank's pair of registers stands in the
# spine's strip on its own side, part of the way from the hub to the middle of its bank, which
# leaves the bank's leg the shorter budget.
set hub_end [lindex [along [dict get $banks 0]] 0]
set scan_end_fraction [dict get $floorplan scan_end_fraction]
set half [expr {round([dict get $floorplan scan_end_length] / 2 * $dbu)}]
set scan_ends {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_(head|tail)_q\\?\[([0-9]+)\\?\]} [$inst getName] -> end chain]} {
    dict lappend scan_ends [expr {$chain / 2}] $inst
  }
}
dict for {index cells} $scan_ends {
  set bank [dict get $banks $index]
  lassign [along $bank] bank_start bank_end
  set middle [expr {round($hub_end + $scan_end_fraction * (($bank_start + $bank_end) / 2 - $hub_end))}]
  lassign [across $bank] bank_low bank_high
  if {$bank_high <= $spine_low} {
    set low $spine_low
  } else {
    set low [expr {$spine_high - $repeater_strip}]
  }
  place_by_region scan_ends$index $cells \
    [frame_box [expr {$middle - $half}] $low [expr {$middle + $half}] [expr {$low + $repeater_strip}]]
}

for {set row 0} {$row < [dict size $banks] / 2} {incr row} {
  lassign [along [dict get $banks [expr {2 * $row}]]] low high
  place_by_region row_tap$row [unit_cells "^u_row$row\[./\]"] \
    [frame_box $low [expr {$spine_low + $repeater_strip}] [expr {min($high, $update_low)}] [expr {$spine_high - $repeater_strip}]]
}

# tbl_req_ready arrives 445 ps into the cycle and decides the table port's pop, whose register
# then only counts the freed queue slot in the turn reservation, a whole cycle away. Left free,
# the placer puts that register beside the reservation, up to 400 um from the pin, which the
# port's 355 ps cannot cross. It stands in a small box inside the die from the pin instead.
proc pin_box {name depth_from depth_to half_width} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set near [expr {round($depth_from * $::dbu)}]
  set far [expr {round($depth_to * $::dbu)}]
  set half [expr {round($half_width * $::dbu)}]
  if {[$pin yMin] == [$die yMin]} {
    set box [list [expr {$x - $half}] [expr {[$die yMin] + $near}] [expr {$x + $half}] [expr {[$die yMin] + $far}]]
  } elseif {[$pin xMin] == [$die xMin]} {
    set box [list [expr {[$die xMin] + $near}] [expr {$y - $half}] [expr {[$die xMin] + $far}] [expr {$y + $half}]]
  } elseif {[$pin yMax] == [$die yMax]} {
    set box [list [expr {$x - $half}] [expr {[$die yMax] - $far}] [expr {$x + $half}] [expr {[$die yMax] - $near}]]
  } else {
    set box [list [expr {[$die xMax] - $far}] [expr {$y - $half}] [expr {[$die xMax] - $near}] [expr {$y + $half}]]
  }
  # slide a box beside a corner into the core
  set core [$::block getCoreArea]
  lassign $box left low right high
  set shift_x [expr {max(0, [$core xMin] - $left) - max(0, $right - [$core xMax])}]
  set shift_y [expr {max(0, [$core yMin] - $low) - max(0, $high - [$core yMax])}]
  return [list [expr {$left + $shift_x}] [expr {$low + $shift_y}] [expr {$right + $shift_x}] [expr {$high + $shift_y}]]
}
place_by_region table_pop [unit_cells {^u_table_port\.queue_pop_q}] [pin_box tbl_req_ready 10.0 16.0 3.0]

# Registers that face a port within its budget, such as the table port's head registers that
# take tbl_req_ready, can end up far along the spine from their pins in W's hub. A level that
# lists port_boxes puts each group of registers in a box that spans its pins, at a depth range
# (um) inside the die, as {name pins cells depth_from depth_to}.
proc port_span_box {pattern depth_from depth_to} {
  set low ""
  set high ""
  set edge ""
  set die [$::block getDieArea]
  foreach port [$::block getBTerms] {
    if {![string match $pattern [$port getName]]} {
      continue
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    if {[$pin xMin] == [$die xMin]} {
      set side west
      lassign [list [$pin yMin] [$pin yMax]] from to
    } elseif {[$pin yMin] == [$die yMin]} {
      set side south
      lassign [list [$pin xMin] [$pin xMax]] from to
    } else {
      error "port [$port getName] is on neither the west nor the south edge"
    }
    if {$edge ne "" && $edge ne $side} {
      error "ports $pattern stand on more than one edge"
    }
    set edge $side
    set low [expr {$low eq "" ? $from : min($low, $from)}]
    set high [expr {$high eq "" ? $to : max($high, $to)}]
  }
  if {$edge eq ""} {
    error "no port matches $pattern"
  }
  set near [expr {round($depth_from * $::dbu)}]
  set far [expr {round($depth_to * $::dbu)}]
  if {$edge eq "west"} {
    return [list [expr {[$die xMin] + $near}] $low [expr {[$die xMin] + $far}] $high]
  }
  return [list $low [expr {[$die yMin] + $near}] $high [expr {[$die yMin] + $far}]]
}
if {[dict exists $floorplan port_boxes]} {
  foreach box [dict get $floorplan port_boxes] {
    lassign $box name pins cells depth_from depth_to
    place_by_region $name [unit_cells $cells] [port_span_box $pins $depth_from $depth_to]
  }
}

