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
# every cell's master and place, to find what an ECO changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Place the cells that an ECO added, resized or moved, take up their nets' wires, route them
# again and extract the wires again.
proc eco_route {kind before} {
  set block [ord::get_db_block]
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

proc timing_eco {kind margin} {
  set before [cell_places]
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  global_route -start_incremental
  repair_timing -$kind -${kind}_margin $margin
  eco_route $kind $before
}

# Bank input budgets. The top's timing reads each bank's view, in which every input is
# registered at its pin, so its repair never sees a pin that misses the bank's budget. A top
# that sets eco_budget_margin (ps) takes every buffer and inverter that drives a bank input
# whose setup margin to its budget falls under that margin one drive size up, back to the
# register, and routes them again.
proc next_drive {master} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive fast suffix]} {
    return ""
  }
  set sizes [expr {$kind eq "BUF" ? {2 3 4 6 8 10 12} : {1 2 3 4 5 6 8 11 13}}]
  foreach size $sizes {
    if {$size > $drive} {
      set name [expr {$kind eq "BUF" && $size == 6 ? "BUFx6f_$suffix" : "${kind}x${size}_$suffix"}]
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

proc bank_budget_misses {margin} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach {pin direction hold setup} [bank_margins [$inst getName]] {
      if {$direction ne "output" && $setup < $margin} {
        lappend misses $pin $setup
      }
    }
  }
  return $misses
}

proc budget_eco {margin} {
  set block [ord::get_db_block]
  set before [cell_places]
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  global_route -start_incremental
  set resized 0
  foreach {pin setup} [bank_budget_misses $margin] {
    lassign [split $pin /] bank port
    set net [[[$block findInst $bank] findITerm $port] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver isFixed]} {
        break
      }
      set bigger [next_drive [[$driver getMaster] getName]]
      if {$bigger eq ""} {
        break
      }
      # hold buffers keep their size
      if {![$driver isDoNotTouch]} {
        $driver swapMaster [[ord::get_db] findMaster $bigger]
        incr resized
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  stage_log "budget ECO: $resized buffers and inverters one drive size up"
  eco_route budget $before
}

if {[info exists ::eco_budget_margin]} {
  source $::env(LEVEL_SCRIPTS)/bank_pins.tcl
  set misses [bank_budget_misses $::eco_budget_margin]
  if {[llength $misses] > 0} {
    stage_log [format "budget ECO: %d bank inputs under %.1f ps of setup margin, least %.1f ps at %s" \
      [expr {[llength $misses] / 2}] $::eco_budget_margin [lindex [lsort -real -stride 2 -index 1 $misses] 1] \
      [lindex [lsort -real -stride 2 -index 1 $misses] 0]]
    budget_eco $::eco_budget_margin
    set misses [bank_budget_misses $::eco_budget_margin]
    stage_log [format "budget ECO: %d bank inputs under %.1f ps now" [expr {[llength $misses] / 2}] $::eco_budget_margin]
  } else {
    stage_log [format "budget ECO: none needed, every bank input %.1f ps or more within its setup budget" $::eco_budget_margin]
  }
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
