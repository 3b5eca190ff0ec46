# Finishing stage

source $::env(FLOW_DIR)/common.tcl
load_stage route extracted
tool_step finish

# Timing ECO on the routed database. The route stage repairs on the global routes with
# margins, and the detailed routes can still take an end below zero once extracted. A level
# that sets eco_setup_margin or eco_hold_margin (ps) mends every end under it here: repair to
# that margin, setup first so that hold repair sees the final paths, then the new, resized and
# moved cells placed, their nets' wires taken up and routed again, and the wires extracted
# again. A level above both margins is left as routed.
proc timing_eco {kind margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  global_route -start_incremental
  repair_timing -$kind -${kind}_margin $margin
  detailed_placement
  set nets [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  stage_log "$kind ECO: $cells cells new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  set drc [expr {$kind eq "hold" ? "$::build/reports/final.eco.drc.rpt" : "$::build/reports/final.eco_$kind.drc.rpt"}]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc
  if {[file exists $drc]} {
    set file [open $drc]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$count > 0} {
      error "$kind ECO: $count routing violations, see $drc"
    }
  }
  extract_wires [expr {$kind eq "hold" ? "route.eco" : "route.eco_$kind"}]
}

foreach {kind side} {setup max hold min} {
  if {![info exists ::eco_${kind}_margin]} {
    continue
  }
  set margin [set ::eco_${kind}_margin]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst < $margin} {
    stage_log [format "%s ECO: worst %s slack %.1f ps is under %.1f ps" $kind $kind $worst $margin]
    timing_eco $kind $margin
    stage_log [format "%s ECO: worst %s slack now %.1f ps" $kind $kind [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  } else {
    stage_log [format "%s ECO: none needed, worst %s slack %.1f ps" $kind $kind $worst]
  }
}

# fill the rows and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# time the routed layout on extracted wires
report_stage_timing final

save_stage final
save_def final
write_spef $::build/final.spef
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::build/final.v
