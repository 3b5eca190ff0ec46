# Floorplan and scan targets of a placed level

set stage $::env(CHECK_STAGE)
source $::env(FLOW_DIR)/common.tcl
source $::env(CHECK_TARGETS)

read_libraries
read_db $::build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set shape [odb::dbShape]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc target {key} {
  if {![dict exists $::targets $key]} {
    error "no target $key in $::env(CHECK_TARGETS)"
  }
  return [dict get $::targets $key]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline
lassign [target outline] width height
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] \
  [format "die %.3f x %.3f um, target %.3f x %.3f" $die_width $die_height $width $height]

# utilization: cells, taps and macros over the core, without fill
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
lassign [target utilization] least most
verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $least}] [expr {100 * $most}]]

# utilization at synthesis, from which the outline was sized
if {[dict exists $targets synthesis_utilization]} {
  lassign [dict get $targets synthesis_utilization] least most
  set file $::build/reports/floorplan.area.txt
  if {![file exists $file] || [scan [read [set channel [open $file]]] "cells %f macros %f core %f" \
      synth_cells synth_macros synth_core] != 3} {
    verdict "synthesis utilization" 0 "no readable $file"
  } else {
    close $channel
    set value [expr {($synth_cells + $synth_macros) / $synth_core}]
    verdict "synthesis utilization" [expr {$value >= $least && $value <= $most}] \
      [format "%.1f%% (%.1f um2 of cells and %.1f of macros over %.1f), target %.0f%% to %.0f%%" \
        [expr {100 * $value}] $synth_cells $synth_macros $synth_core [expr {100 * $least}] [expr {100 * $most}]]
  }
}

# share of SLVT cells, fill, decap and taps aside; the counts go to a
# file for the share over the whole die
if {[dict exists $targets slvt_share]} {
  set counted 0
  set slvt 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    incr counted
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set share [expr {$counted ? double($slvt) / $counted : 0}]
  verdict "SLVT share" [expr {$counted > 0 && $share <= [dict get $targets slvt_share]}] \
    [format "%d of %d cells, %.1f%%, target at most %.0f%%" $slvt $counted [expr {100 * $share}] \
      [expr {100 * [dict get $targets slvt_share]}]]
  file mkdir $::build/reports
  set counts [open $::build/reports/vt.$stage.txt w]
  puts $counts "level $::level cells $counted slvt $slvt"
  dict for {name count} $blocks {
    puts $counts "block $name $count"
  }
  close $counts
}

# macro count and orientation, by master or instance name
foreach {pattern count orientation} [target macros] {
  set found 0
  set wrong {}
  foreach inst $macros {
    if {![string match $pattern [[$inst getMaster] getName]] && ![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict "macros $pattern" [expr {$found == $count && [llength $wrong] == 0}] \
    "$found placed, target $count in $orientation[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
}

# Macros against their edge. A macro whose pins are put on the track grid may stand up to the
# tolerance inside the edge, since the grid need not meet the edge.
set edge_tolerance 0.0
if {[dict exists $targets macro_edge_tolerance]} {
  set edge_tolerance [dict get $targets macro_edge_tolerance]
}
set tolerance_dbu [expr {round($edge_tolerance * $dbu)}]
foreach {pattern edge count} [target macro_edges] {
  set found 0
  foreach inst $macros {
    if {![string match $pattern [[$inst getMaster] getName]] && ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      west { set inside [expr {[$box xMin] - [$core xMin]}] }
      east { set inside [expr {[$core xMax] - [$box xMax]}] }
      south { set inside [expr {[$box yMin] - [$core yMin]}] }
      north { set inside [expr {[$core yMax] - [$box yMax]}] }
    }
    incr found [expr {$inside >= 0 && $inside <= $tolerance_dbu}]
  }
  set within [expr {$tolerance_dbu > 0 ? " within $edge_tolerance um" : ""}]
  verdict "macro edge $pattern" [expr {$found == $count}] "$found against the $edge edge$within, target $count"
}

# channels between macros side by side, at least and at most
set least_gap [target channel]
set most_gap [expr {[dict exists $targets channel_max] ? [dict get $targets channel_max] : ""}]
set wrong {}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} {
      continue
    }
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    if {$gap <= 0} {
      continue
    }
    # only the nearest neighbour to the east counts
    set nearer 0
    foreach third $macros {
      set c [$third getBBox]
      if {[$c xMin] >= [$a xMax] && [$c xMin] < [$b xMin] && [$c yMax] > [$a yMin] && [$a yMax] > [$c yMin]} {
        set nearer 1
      }
    }
    if {$nearer} {
      continue
    }
    if {$gap < $least_gap || ($most_gap ne "" && $gap > $most_gap)} {
      lappend wrong [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}
verdict channels [expr {[llength $wrong] == 0}] \
  "target [expr {$most_gap ne "" ? "$least_gap to $most_gap" : "at least $least_gap"}] um between macros side by side[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

# keep-outs: no standard cell within the halo of a macro
lassign [target halo] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells inside a macro's keep-out of [target halo] um"

# channels between macros one above the other, free of cells
if {[dict exists $targets channel_rows]} {
  lassign [dict get $targets channel_rows] least most
  set wrong {}
  set checked 0
  foreach lower $macros {
    set a [$lower getBBox]
    set above_macro ""
    foreach upper $macros {
      set b [$upper getBBox]
      if {[$b yMin] < [$a yMax] || [$b xMax] <= [$a xMin] || [$a xMax] <= [$b xMin]} {
        continue
      }
      if {$above_macro eq "" || [$b yMin] < [[$above_macro getBBox] yMin]} {
        set above_macro $upper
      }
    }
    if {$above_macro eq ""} {
      continue
    }
    set b [$above_macro getBBox]
    set gap [um [expr {[$b yMin] - [$a yMax]}]]
    incr checked
    if {$gap < $least || $gap > $most} {
      lappend wrong [format "%s to %s %.2f um" [$lower getName] [$above_macro getName] $gap]
    }
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [$a yMax] && [$box yMin] < [$b yMin]} {
        lappend wrong "[$inst getName] in the channel above [$lower getName]"
        break
      }
    }
  }
  verdict "stacked channels" [expr {[llength $wrong] == 0}] \
    "$checked channels, target $least to $most um and no cell[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"
}

# Gaps between two named macros along one axis, at least and at most: x from the east edge of
# the first to the west edge of the second, y from the top of the first to the bottom of the
# second. With "empty" no standard cell may stand in the channel over the span that both share,
# and with "even_rows" the gap must be an even number of rows.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc named_macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [plain_name [$inst getName]]] || [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {[dict exists $targets gaps]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach rule [dict get $targets gaps] {
    lassign $rule axis first_pattern second_pattern least most flags
    set name "gap $axis $first_pattern to $second_pattern"
    set first [named_macro $first_pattern]
    set second [named_macro $second_pattern]
    if {[llength $first] != 1 || [llength $second] != 1 || $axis ni {x y}} {
      verdict $name 0 "[llength $first] and [llength $second] macros match, target one each on axis x or y"
      continue
    }
    set a [[lindex $first 0] getBBox]
    set b [[lindex $second 0] getBBox]
    if {$axis eq "x"} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      set box [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      set span [expr {[lindex $box 3] - [lindex $box 1]}]
    } else {
      set gap [expr {[$b yMin] - [$a yMax]}]
      set box [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      set span [expr {[lindex $box 2] - [lindex $box 0]}]
    }
    set problems {}
    if {[um $gap] < $least || [um $gap] > $most} {
      lappend problems "outside $least to $most um"
    }
    if {"even_rows" in $flags} {
      set rows [expr {double($gap) / $row_height}]
      if {abs($rows - round($rows)) > 1e-6 || round($rows) % 2 != 0} {
        lappend problems [format "%.2f rows, not an even count" $rows]
      } else {
        append name [format " (%d rows)" [expr {round($rows)}]]
      }
    }
    if {"empty" in $flags} {
      if {$gap <= 0 || $span <= 0} {
        lappend problems "no channel shared by both"
      } else {
        lassign $box x0 y0 x1 y1
        foreach inst $cells {
          set cell [$inst getBBox]
          if {[$inst getPlacementStatus] ni {NONE UNPLACED} &&
              [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend problems "[$inst getName] in the channel"
            break
          }
        }
      }
    }
    verdict $name [expr {[llength $problems] == 0}] \
      [format "%.3f um, target %s to %s%s%s" [um $gap] $least $most \
        [expr {"empty" in $flags ? " with no cell" : ""}] \
        [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
  }
}

# keep-out boxes: no row, cell, pin, wire or via, and an obstruction on
# every routing layer
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

if {[dict exists $targets keep_out]} {
  foreach {x0 y0 x1 y1} [dict get $targets keep_out] {
    set area [format "(%.3f %.3f) to (%.3f %.3f)" $x0 $y0 $x1 $y1]
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    set found {}
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $bx0 $by0 $bx1 $by1]} {
        lappend found "row [$row getName]"
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $bx0 $by0 $bx1 $by1]} {
        lappend found "cell [$inst getName]"
        break
      }
    }
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        if {[overlaps [$pin getBBox] $bx0 $by0 $bx1 $by1]} {
          lappend found "pin [$bterm getName]"
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlaps $box $bx0 $by0 $bx1 $by1]} {
            lappend found "supply wire of [$net getName]"
            break
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[$shape xMax] > $bx0 && [$shape xMin] < $bx1 && [$shape yMax] > $by0 && [$shape yMin] < $by1} {
            lappend found "wire of [$net getName]"
            break
          }
        }
      }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $bx0 && [$box yMin] <= $by0 && [$box xMax] >= $bx1 && [$box yMax] >= $by1} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend found "no obstruction on [$layer getName]"
      }
    }
    verdict "keep-out $area" [expr {[llength $found] == 0}] \
      "[expr {[llength $found] ? [join [lrange $found 0 9] {, }] : "empty and obstructed on every routing layer"}]"
  }
}

# pin edges and layers
proc pin_edge {box} {
  global die
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge layers} [target pins] {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no target"
    continue
  }
  lassign $rule edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [pin_edge $box]
      if {$side ne $edge || $layer ni $layers} {
        lappend misplaced "$name on $side $layer"
      }
    }
  }
  incr checked
}
verdict "pin edges" [expr {[llength $misplaced] == 0}] \
  "$checked signal pins[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {, }]" : " on their edges and layers"}]"

# Pins by group along their edge: each pin's centre within its group's span (um along the edge,
# x on the south and north edges and y on the west and east ones), and the groups of an edge in
# order, west to east or south to north, without overlapping.
proc along_edge {box} {
  if {[pin_edge $box] in {east west}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc signal_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[dict exists $targets pin_spans]} {
  set rules [dict get $targets pin_spans]
  set wrong {}
  set counts {}
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge from to} $rules {
      if {[string match $pattern $name]} {
        set rule [list $pattern $edge $from $to]
        break
      }
    }
    if {$rule eq ""} {
      lappend wrong "$name has no span"
      continue
    }
    lassign $rule pattern edge from to
    dict incr counts $pattern
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set place [um [along_edge $box]]
        if {[pin_edge $box] ne $edge || $place < $from || $place > $to} {
          lappend wrong [format "%s on %s at %.3f" $name [pin_edge $box] $place]
        }
      }
    }
  }
  set spans [lmap {pattern edge from to} $rules {
    expr {"$pattern [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}] on $edge $from to $to"}
  }]
  verdict "pin spans" [expr {[llength $wrong] == 0}] \
    "[join $spans {, }][expr {[llength $wrong] ? "; wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"
}

if {[dict exists $targets pin_order]} {
  foreach {edge groups} [dict get $targets pin_order] {
    set problems {}
    set last ""
    set previous ""
    foreach group $groups {
      set places {}
      foreach bterm [signal_pins] {
        set name [$bterm getName]
        if {![matches_any $group $name]} {
          continue
        }
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            if {[pin_edge $box] ne $edge} {
              lappend problems "$name on [pin_edge $box]"
            } else {
              lappend places [along_edge $box]
            }
          }
        }
      }
      if {[llength $places] == 0} {
        lappend problems "no pin of {$group}"
        continue
      }
      set low [tcl::mathfunc::min {*}$places]
      set high [tcl::mathfunc::max {*}$places]
      if {$last ne "" && $low <= $last} {
        lappend problems [format "{%s} from %.3f um, before the end of {%s} at %.3f" $group [um $low] $previous [um $last]]
      }
      set last $high
      set previous $group
    }
    verdict "pin order $edge" [expr {[llength $problems] == 0}] \
      "[llength $groups] groups[expr {[llength $problems] ? ", wrong: [join [lrange $problems 0 9] {, }]" : " in order along the edge"}]"
  }
}

# clock pins near the middle of their edge
foreach {name tolerance} [target clock_pins] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    verdict "clock pin $name" 0 "not found or unplaced"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[pin_edge $box] in {east west}} {
    set offset [um [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
  } else {
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  }
  verdict "clock pin $name" [expr {abs($offset) <= $tolerance}] \
    [format "%.2f um from the middle of its edge, target within %.1f" $offset $tolerance]
}

# supply pins and their layer
set supply_layer [target supply_pins]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict "supply pins $name" [expr {$layers eq [list $supply_layer]}] \
    "on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}], target $supply_layer"
}

# routing layers of the flow and of every wire so far
proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign [target routing] bottom top
lassign [split $::env(ROUTING_LAYERS) -] flow_bottom flow_top
lassign [split $::env(CLOCK_LAYERS) -] clock_bottom clock_top
verdict "routing layers" [expr {[level_of $flow_top] <= [level_of $top] && [level_of $clock_top] <= [level_of $top] && [level_of $flow_bottom] >= [level_of $bottom]}] \
  "signals on $::env(ROUTING_LAYERS), clocks on $::env(CLOCK_LAYERS), target $bottom to $top"

set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of [target supply_top]]} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level_of $top]} {
        incr above
      }
    }
  }
}
verdict "wire layers" [expr {$above == 0}] "$above shapes above $top (supplies above [target supply_top])"

# scan chains, traced from each input port to its output port
set chained {}
# the scan enable's nets, through the buffers and inverters of its tree
set enable_nets {}
set pending [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
    continue
  }
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set ios [lmap pin [$inst getITerms] {
      expr {[[$pin getMTerm] getSigType] in {SIGNAL CLOCK} ? [[$pin getMTerm] getIoType] : "SUPPLY"}
    }]
    if {[$iterm isInputSignal] && [llength [lsearch -all $ios INPUT]] == 1 && [llength [lsearch -all $ios OUTPUT]] == 1} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
}

# cells that pass the chain: one output, and one input besides those on
# the scan enable (buffers, inverters, delay cells, the output gates)
proc passes_chain {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && !($net ne "NULL" && [dict exists $::enable_nets [$net getName]])} {
      incr inputs
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc scan_load {net output} {
  # the next scan input on a net, through buffers and inverters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $output} {
      return [list port $bterm]
    }
  }
  # a hardened block's scan input, whose chain its own level judges
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] &&
        [regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
      return [list block $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[passes_chain $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [scan_load [$pin getNet] $output]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
foreach chain [target chains] {
  lassign $chain input output
  set port [$block findBTerm $input]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict "chain $input" 0 "no net on $input"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set next [scan_load $net $output]
    if {$next eq ""} {
      set end "a net that reaches no scan input or port"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      # step through the block from scan_in[i] to scan_out[i]
      set block_inst [$object getInst]
      set pin_name [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set block_out [$block_inst findITerm $pin_name]
      if {$block_out eq "NULL" || [$block_out getNet] eq "NULL"} {
        set end "[$block_inst getName] with no net on $pin_name"
        break
      }
      lappend through($input) [$block_inst getName]
      set net [$block_out getNet]
      continue
    }
    if {[dict exists $chained [$object getName]]} {
      set end "a loop at [$object getName]"
      break
    }
    dict set chained [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open output at [$object getName]"
      break
    }
  }
  lappend lengths $length
  set via [expr {[info exists through($input)] ? " through [join $through($input) {, }]" : ""}]
  verdict "chain $input" [expr {$end eq $output && $length > 0}] "$length flops$via, ends at $end, target $output"
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict "chain coverage" [expr {[dict size $chained] == $scan_flops && $plain_flops == 0}] \
  "[dict size $chained] of $scan_flops scan flops on a chain, $plain_flops flops without scan"
if {[llength $lengths] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict "chain balance" [expr {$spread <= [target chain_spread]}] \
    "lengths [join $lengths {, }], target a spread of at most [target chain_spread]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $::level"
  exit 1
}
puts "check_floorplan: every check passed on $::level"
