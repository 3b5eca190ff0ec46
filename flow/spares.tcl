# Spare cell groups

# one group: the masters, in the order they stand in the group's two rows
set ::spare_masters {
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  inv3 INVx3_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
}

proc spare_group_area {} {
  set area 0.0
  foreach {kind name} $::spare_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# standard cells of the function: everything placed in rows but taps and earlier spares
proc function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match spare* [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Centres of k clusters of the given cells: seeds far apart, then a few rounds of k-means.
proc cluster_centers {cells count} {
  set points [lmap inst $cells {inst_center $inst}]
  if {[llength $points] == 0 || $count < 1} {
    return {}
  }
  set centers [list [lindex $points [expr {[llength $points] / 2}]]]
  while {[llength $centers] < min($count, [llength $points])} {
    set far ""
    set far_distance -1
    foreach point $points {
      set nearest [expr {2 ** 62}]
      foreach center $centers {
        set nearest [expr {min($nearest, [manhattan $point $center])}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far $point
      }
    }
    lappend centers $far
  }
  for {set round 0} {$round < 8} {incr round} {
    set sums [lrepeat [llength $centers] {0 0 0}]
    foreach point $points {
      set best 0
      set best_distance [expr {2 ** 62}]
      set index 0
      foreach center $centers {
        set distance [manhattan $point $center]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$n + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centers $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr index
    }
  }
  return $centers
}

# the cell of a list nearest a point
proc nearest_cell {cells point} {
  set best ""
  set best_distance [expr {2 ** 62}]
  foreach inst $cells {
    set distance [manhattan [inst_center $inst] $point]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# cells by a pattern of their names
proc cells_matching {pattern} {
  set cells {}
  foreach inst [function_cells] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# registers with the gates of their data inputs' cones, a few levels deep
proc with_fanin {insts depth} {
  set found {}
  foreach inst $insts {
    dict set found $inst 1
  }
  set front $insts
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} {
          continue
        }
        if {[lsearch -exact {SE SI} [[$iterm getMTerm] getName]] >= 0} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $found $cell] && ![is_flop $cell] \
              && [[$cell getMaster] getType] eq "CORE"} {
            dict set found $cell 1
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# cells within a distance of the die edge that holds most of the signal pins
proc cells_by_pin_edge {distance_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set counts {west 0 east 0 south 0 north 0}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      dict incr counts $edge
    }
  }
  set edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set limit [expr {round($distance_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set cells {}
  foreach inst [function_cells] {
    lassign [inst_center $inst] x y
    set gap [dict get [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] $edge]
    if {$gap <= $limit} {
      lappend cells $inst
    }
  }
  stage_log "spares: pins stand on the $edge edge, [llength $cells] cells within $distance_um um of it"
  return $cells
}

# ungated clock net of a register's domain: its clock traced back through gates and buffers
# to the clock port
proc domain_clock_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [lsearch -exact {CLK A} [[$input getMTerm] getName]] >= 0} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  error "register [$flop getName] has no clock port behind its clock pin"
}

# orientation of the row at a height
proc row_orient {y} {
  foreach row [$::spare_block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Create one group around a point: gates with inputs tied low and outputs open, kept from
# repair by dont_touch, and a scan flop with only D tied, free for the clock tree.
proc create_spare_group {index point anchor} {
  set block $::spare_block
  set db [ord::get_db]
  set prefix [format "spare%03d" $index]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core [$block getCoreArea]

  # snap the group's origin to a row inside the core
  lassign $point x y
  set x [expr {max([$core xMin], min([$core xMax] - 30 * $site_width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2 * $row_height, $y))}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set cells {}
  set at_x $x
  set row 0
  foreach {kind name} $::spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    if {$kind eq "nor2_0" && $row == 0} {
      set row 1
      set at_x $x
    }
    set orient [row_orient [expr {$row_y + $row * $row_height}]]
    $inst setOrient $orient
    $inst setLocation $at_x [expr {$row_y + $row * $row_height}]
    $inst setPlacementStatus FIRM
    set at_x [expr {$at_x + [$master getWidth]}]
    lappend cells $inst

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {$kind eq "flop"} {
        switch $pin {
          D { $iterm connect $tie_net }
          SE { $iterm connect [$block findNet $::env(SCAN_ENABLE)] }
          CLK { $iterm connect [domain_clock_net [nearest_cell $::spare_flops $point]] }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # a group in a fenced unit joins the unit's region
  set group [$anchor getGroup]
  if {$group ne "NULL"} {
    foreach inst $cells {
      $group addInst $inst
    }
  }
  return $cells
}

# each register's distance to its nearest group, with a new group at a point
proc nearer {distances flops point} {
  set index 0
  foreach flop $flops {
    lset distances $index [expr {min([lindex $distances $index], [manhattan [inst_center $flop] $point])}]
    incr index
  }
  return $distances
}

# Insert the groups: first where the level's named logic lies (each class: name, group count,
# cells), then at the register farthest from any group until the level has its share of the
# area and every register lies within the cover distance of a group.
proc insert_spare_groups {classes share cover_um} {
  set ::spare_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells [function_cells]
  set flops [lsearch -all -inline -not [lmap inst $cells {expr {[is_flop $inst] ? $inst : ""}}] {}]
  set ::spare_flops $flops
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(TAP_CELL)} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set group_area [spare_group_area]
  set target [expr {max(1, round($share * $area / $group_area))}]
  stage_log [format "spares: %.1f um2 of function cells, %d groups of %.3f um2 for a share of %.1f%%" \
    [expr {$area / $dbu / $dbu}] $target [expr {$group_area / $dbu / $dbu}] [expr {100.0 * $share}]]

  set centers {}
  foreach {name count members} $classes {
    if {[llength $members] == 0} {
      error "spares: no cells found for $name"
    }
    foreach center [cluster_centers $members $count] {
      lappend centers [list $center [nearest_cell $members $center] $name]
    }
    stage_log "spares: $count groups at $name ([llength $members] cells)"
  }

  # cover the registers, farthest first
  set cover [expr {round($cover_um * $dbu)}]
  set distances {}
  foreach flop $flops {
    set nearest [expr {2 ** 62}]
    foreach center $centers {
      set nearest [expr {min($nearest, [manhattan [inst_center $flop] [lindex $center 0]])}]
    }
    lappend distances $nearest
  }
  set added 0
  while {1} {
    set far [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
    set far_distance [lindex $distances $far]
    if {[llength $centers] >= $target && $far_distance <= $cover} {
      break
    }
    set flop [lindex $flops $far]
    set point [inst_center $flop]
    lappend centers [list $point $flop cover]
    incr added
    set distances [nearer $distances $flops $point]
  }
  stage_log [format "spares: %d groups to cover the registers, farthest then %.1f um" $added \
    [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]]

  set index 0
  foreach center $centers {
    lassign $center point anchor
    create_spare_group $index $point $anchor
    incr index
  }
  stage_log "spares: $index groups, [expr {$index * [llength $::spare_masters] / 2}] cells"
  return $index
}

# centres of the groups as placed
proc spare_group_centers {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare[0-9]+)_} [$inst getName] -> prefix]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $prefix]} {
      lassign [dict get $boxes $prefix] x0 y0 x1 y1
      dict set boxes $prefix [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lmap {prefix box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }]
}

# Cover the registers that the timing-driven placement took away from every group. Each new
# group's flop goes into the chain just ahead of the nearest register of its domain, so that
# the chains' ends and order elsewhere stay as stitched.
proc cover_spare_gaps {cover_um} {
  set block [ord::get_db_block]
  set ::spare_block $block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cover [expr {round($cover_um * $dbu)}]
  set flops [lsearch -all -inline -not [lmap inst [function_cells] {expr {[is_flop $inst] ? $inst : ""}}] {}]
  set ::spare_flops $flops
  set centers [spare_group_centers]
  set index [llength $centers]
  set distances [lmap flop $flops {
    set point [inst_center $flop]
    tcl::mathfunc::min {*}[lmap center $centers {manhattan $point $center}]
  }]
  set added 0
  while {1} {
    set far [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
    if {[lindex $distances $far] <= $cover} {
      break
    }
    set flop [lindex $flops $far]
    set point [inst_center $flop]
    set cells [create_spare_group $index $point $flop]
    incr index
    incr added

    # take the chain's place ahead of the nearest chained register of the same clock
    set spare [lindex $cells 0]
    set clock [[$spare findITerm CLK] getNet]
    set best ""
    set best_distance [expr {2 ** 62}]
    foreach other $flops {
      if {[regexp {^scan_(head|tail)_q} [$other getName]] || [[$other findITerm SI] getNet] eq "NULL"} {
        continue
      }
      if {[domain_clock_net $other] ne $clock} {
        continue
      }
      set distance [manhattan [inst_center $other] $point]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no chained register beside [$spare getName]"
    }
    set scan_in [$best findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$spare findITerm SI] connect $previous
    set link [odb::dbNet_create $block "[$spare getName]_scan_out"]
    [$spare findITerm QN] connect $link
    $scan_in connect $link

    set distances [nearer $distances $flops $point]
  }
  stage_log [format "spares: %d groups added after placement, every register then within %.1f um" $added \
    [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]]
}

# release the groups and the revision ties for legalization once placement around them is done
proc release_spare_groups {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare|u_revision/tie_} [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
