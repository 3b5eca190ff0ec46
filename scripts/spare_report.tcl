# Spare cell figures of a finished level

source $::env(FLOW_DIR)/common.tcl
foreach name {SPARE_TYPICAL_LIBS SPARE_TYPICAL_MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_report: $name is not set, so the typical corner can't be loaded"
  }
}

# load the cells at the slow and the typical corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners SS TT
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(SPARE_TYPICAL_LIBS) $::env(SPARE_TYPICAL_MACRO_LIBS)] {
  read_liberty -corner TT $lib
}

# time the finished level in functional mode on its extracted wires
read_db $::build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::build/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# sort the instances by kind
set kinds {function spares revision taps fill macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
  set members($kind) {}
}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^spare(\d+)_} $name -> group]} {
    set kind spares
    dict incr groups $group
  } elseif {[string match u_regs.u_revision/tie_* $name]} {
    set kind revision
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set kind fill
  } elseif {[string match CORE* [$master getType]]} {
    set kind function
  } else {
    error "spare_report: $name on [$master getName] of type [$master getType] fits no kind"
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [area_um2 $master]}]
  lappend members($kind) $name
}
if {$count(spares) == 0} {
  error "spare_report: no spare cell in $::build/final.odb"
}
set cells_per_group [lsort -unique [dict values $groups]]
if {$cells_per_group ne "13"} {
  error "spare_report: spare groups hold [join $cells_per_group { or }] cells, not 13"
}
set flops [lsearch -all -inline -regexp $members(spares) {^spare\d+_flop$}]
if {[llength $flops] != [dict size $groups]} {
  error "spare_report: [llength $flops] spare flops in [dict size $groups] groups"
}

# Count utilization as the floorplan check does: cells, taps and macros over the core, fill
# and decap aside. The revision ties count with the function.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic [expr {$area(function) + $area(revision)}]
set utilization_with [expr {($logic + $area(spares) + $area(taps) + $area(macros)) / $core_area}]
set utilization_without [expr {($logic + $area(taps) + $area(macros)) / $core_area}]

# find the core that standard cells can take: the core less the macros and their halos
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
  }
}

# add up the union of the kept-out boxes over a grid of their edges
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set blocked [expr {$blocked + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
        break
      }
    }
  }
}
set cell_core [expr {$core_area - $blocked / $dbu / $dbu}]
set density_with [expr {($logic + $area(spares) + $area(taps)) / $cell_core}]
set density_without [expr {($logic + $area(taps)) / $cell_core}]

# Hold scan_en at 0 as the functional mode does, since the power engine takes no case
# analysis and would toggle it at the default rate.
set_power_activity -input_ports [get_ports $::env(SCAN_ENABLE)] -activity 0 -duty 0

proc power_sum {insts corner} {
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set values [sta::instance_power [sta::find_instance $inst] [sta::find_corner $corner]]
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  }
  return $sums
}

set standard_cells [concat $members(function) $members(revision) $members(spares) $members(taps) $members(fill)]
foreach corner {SS TT} {
  set spare_power($corner) [power_sum $members(spares) $corner]
  set level_power($corner) [power_sum $standard_cells $corner]
}

# Hold the spare flops' scan inputs too: with D tied and scan_en at 0 only the clock pin
# toggles, so their internal power is then the clock pin's.
set_power_activity -pins [get_pins [lmap flop $flops {string cat $flop /SI}]] -activity 0 -duty 0
foreach corner {SS TT} {
  set clock_power($corner) [lindex [power_sum $flops $corner] 0]
}

# write the report and print it
set report $::build/reports/spares.rpt
file mkdir [file dirname $report]
set out [open $report w]
proc line {args} {
  puts $::out [format {*}$args]
}

line "Spare cells of %s, from %s/final.odb and final.spef" $::level $::build
line ""
line "%-32s %8s %12s" "Cells" "count" "area um2"
set rows [list function "function" revision "revision ties" spares "spares" taps "taps" fill "fill and decap" macros "macros"]
foreach {kind label} $rows {
  if {$kind eq "revision" && $count(revision) == 0} {
    continue
  }
  line "%-32s %8d %12.3f" $label $count($kind) $area($kind)
}
set standard_count [expr {$count(function) + $count(revision) + $count(spares) + $count(taps) + $count(fill)}]
line "%-32s %8d" "standard cells placed" $standard_count
line "%-32s %8d" "  of them the function's" [expr {$count(function) + $count(revision)}]
line ""
line "%d spare groups of 13 cells: %d cells and %.3f um2, %.2f%% of the function's cell area of %.3f um2" \
  [dict size $groups] $count(spares) $area(spares) [expr {100 * $area(spares) / $logic}] $logic
line ""
line "%-64s %8s %8s" "Utilization" "spares" "without"
line "%-64s %7.2f%% %7.2f%%" "cells, taps and macros over the core (fill and decap aside)" \
  [expr {100 * $utilization_with}] [expr {100 * $utilization_without}]
line "%-64s %7.2f%% %7.2f%%" [format "cells and taps over the core less macros and %s x %s um halos" \
  $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)] [expr {100 * $density_with}] [expr {100 * $density_without}]
line "%-64s %12.3f" "core area, um2" $core_area
line "%-64s %12.3f" "core less macros and halos, um2" $cell_core
line ""
line "Power in functional mode on the extracted wires, vectorless: clocks at their own periods,"
line "scan_en held at 0, every other input at 0.1 toggles a cycle. The level is its standard cells,"
line "fill and decap included, and its macros are left out."
line ""
line "%-8s %14s %16s %8s %16s %14s %14s" "corner" "spare leak uW" "level leak uW" "share" "spare clock uW" "spare all uW" "level all mW"
foreach corner {SS TT} {
  lassign $spare_power($corner) internal switching leakage total
  lassign $level_power($corner) level_internal level_switching level_leakage level_total
  line "%-8s %14.4f %16.4f %7.3f%% %16.4f %14.4f %14.4f" $corner [expr {$leakage * 1e6}] [expr {$level_leakage * 1e6}] \
    [expr {100 * $leakage / $level_leakage}] [expr {$clock_power($corner) * 1e6}] [expr {$total * 1e6}] [expr {$level_total * 1e3}]
}
line ""
line "spare clock: internal power of the %d spare flops with D, SI and SE held, which is their clock pins'." [llength $flops]
line "The switching power of the clock nets' added load is counted at the clock buffers."
close $out

puts [read [set channel [open $report]]]
close $channel
stage_log "wrote $report"
