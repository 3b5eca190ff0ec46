# Top level placement settings

# price signal wires as on M4 and M5, as in global placement
set_wire_rc -signal -layers {M4 M5}

# note the units' own cells before repair adds any
set block [ord::get_db_block]
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
}

# Repair setup at placement, since the spine crossings are known from here on and the stage
# must end within 45 ps of the clock.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Repair puts its new cells into the region of their module and moves cells without regard
# to regions. Take the new cells out, because the repeaters of a bus that leaves a unit must
# stand along the bus, and return the unit's own cells to the nearest point of their region,
# which legalization would otherwise do from across the die.
set released 0
set returned 0
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {![dict exists $members [$inst getName]]} {
      $group removeInst $inst
      incr released
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr returned
    }
  }
}
stage_log "$released repair cells released from regions, $returned unit cells returned to theirs"
