# Bank pin margins

# A bank's outputs change no sooner than its least clock-to-output after its own clock edge
# (the output budget's minimum of -45 ps), and the row taps register most of them with nothing
# between, while its inputs must not change before that edge. The tree places the row taps' registers some ps after the banks' own edge.
# Each pin that misses the hold target at the fast corner gets dont_touch buffers of its own,
# where its setup budget at the slow corner leaves room. The target stands 20 ps above the
# budget because the estimate here reads these short wires up to 14 ps slower than extraction.
# Each pin's budgets are those of its group in the bank's sign-off files (BANK_BUDGETS), in the
# functional mode, as the budget check reads them.
source $::env(LEVEL_SCRIPTS)/bank_budgets.tcl
set bank_budget_groups [budget_groups [budget_entries $::env(BANK_BUDGETS)] func]
set budget_scale [sta::time_sta_ui 1e-9]
set hold_uncertainty 8.0
set setup_uncertainty 27.0
set period [get_property [get_clocks clk] period]

proc view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set sum 0.0
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.\]+)" $text -> value]} {
      error "no ${side}_clock_tree_path in $view"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}
set fast_insertion [view_insertion [lindex $::env(MACRO_FAST_LIBS) 0]]
set slow_insertion [view_insertion [lindex $::env(MACRO_SLOW_LIBS) 0]]

proc bank_edge {bank scene insertion} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $bank/clk]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk edge at $bank/clk"
  }
  return [expr {($early + $late) / 2 + $insertion}]
}

# Times at a pin in one scene, as {early late} for arrivals or required times. A pin's timing
# properties take the worst over every scene, which mixes the slow corner into the fast one's
# hold margins, so read each scene's own report.
proc scene_times {command scene pin} {
  with_output_to_variable text {$command -scene $scene $pin}
  set early {}
  set late {}
  foreach {-> min max} [regexp -all -inline {[rf] (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text] {
    lappend early $min
    lappend late $max
  }
  if {[llength $early] == 0} {
    return {}
  }
  return [list $early $late]
}

# Margins of each timed pin of a bank to its budgets, as {pin direction hold setup ...}: hold at
# the fast corner against the bank's edge, setup at the slow one.
proc bank_margins {bank} {
  set fast_edge [bank_edge $bank fast $::fast_insertion]
  set slow_edge [bank_edge $bank slow $::slow_insertion]
  set margins {}
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
      continue
    }
    set direction [get_property $pin direction]
    set budget [pin_budget $::bank_budget_groups [string range $name [string length $bank/] end] func]
    if {$direction eq "output"} {
      set fast [scene_times report_required fast $name]
      set slow [scene_times report_required slow $name]
      if {$fast eq {} || $slow eq {}} {
        continue
      }
      set needed [expr {[tcl::mathfunc::max {*}[lindex $fast 0]] - $::hold_uncertainty}]
      set required [expr {[tcl::mathfunc::min {*}[lindex $slow 1]] + $::setup_uncertainty}]
      set hold [expr {$fast_edge - [dict get $budget output_min] * $::budget_scale - $needed}]
      set setup [expr {[dict get $budget output_max] * $::budget_scale - ($slow_edge + $::period - $required)}]
    } else {
      set fast [scene_times report_arrival fast $name]
      set slow [scene_times report_arrival slow $name]
      if {$fast eq {} || $slow eq {}} {
        continue
      }
      set hold [expr {[tcl::mathfunc::min {*}[lindex $fast 0]] - $fast_edge - [dict get $budget input_min] * $::budget_scale}]
      set setup [expr {[dict get $budget input_max] * $::budget_scale - ([tcl::mathfunc::max {*}[lindex $slow 1]] - $slow_edge)}]
    }
    lappend margins $name $direction $hold $setup
  }
  return $margins
}

# least hold (or setup) margin of a bank's pins of one direction
proc least {margins direction {kind_of hold}} {
  set least 1e9
  foreach {pin kind hold setup} $margins {
    if {$kind eq $direction} {
      set least [expr {min($least, [set $kind_of])}]
    }
  }
  return $least
}

set hold_target 20.0
set setup_room 30.0
set setup_target 10.0
# the most that one delay buffer moves a bank's edge, at either corner
set clock_step 25.0

# the delay buffers already in front of a bank's clock pin
proc bank_clock_delays {bank} {
  set count 0
  set net [[[ord::get_db_block] findITerm $bank/clk] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match bank_clock_delay* [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $count
}

# The row taps' registers that drive a bank's inputs can sit deeper in the tree than the bank's
# own edge, which eats into the input budget at the slow corner. Delay that bank's clock by a
# buffer or two where it does, since its outputs and input hold have room. The bank's edge can
# also come early against the row taps' registers that its outputs feed, so that its outputs
# miss the hold target while its inputs keep hold room to spare: delay that bank's clock too,
# while its inputs' hold and its outputs' setup keep room for another buffer, rather than pad
# each of its outputs. The clock-tree stage judges on placement estimates and the global-route
# stage again on the routes, two buffers at most in all.
proc delay_bank_clock {bank parasitics {most 2}} {
  set delayed [bank_clock_delays $bank]
  set added 0
  set margins [bank_margins $bank]
  while {$delayed < 2 && $added < $most
         && (([least $margins input setup] < $::setup_target && [least $margins input] > $::hold_target + 10.0)
             || ([least $margins output] < $::hold_target && [least $margins input] > $::hold_target + $::clock_step
                 && [least $margins output setup] > $::setup_room + $::clock_step))} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $bank/clk] \
      -buffer_name bank_clock_delay -net_name bank_clock_delay]
    set_dont_touch [get_full_name $buffer]
    incr delayed
    incr added
    estimate_parasitics -$parasitics
    set margins [bank_margins $bank]
  }
  stage_log [format "%s: clock delayed by %d buffers here, %d in all; least setup margins %.1f ps (inputs) and %.1f ps (outputs) at the slow corner, least hold margins %.1f ps (inputs) and %.1f ps (outputs) at the fast corner" \
    $bank $added $delayed [least $margins input setup] [least $margins output setup] [least $margins input] [least $margins output]]
}

# Hold back the pins of a bank that change too early, three buffers at most, outside the bank
# beside each pin, with the given parasitics estimate. The bank's pins face the spine, across it.
proc hold_back_pins {bank parasitics} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst $bank]
  set bank_box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set across_x [expr {[dict get $::floorplan spine_axis] eq "y"}]
  if {$across_x} {
    set outside [expr {[$pin_box xMax] > [$bank_box xCenter] ? [$bank_box xMax] + 4 * $dbu : [$bank_box xMin] - 4 * $dbu}]
  } else {
    set outside [expr {[$pin_box yMax] > [$bank_box yCenter] ? [$bank_box yMax] + 4 * $dbu : [$bank_box yMin] - 4 * $dbu}]
  }
  set padded {output 0 input 0}
  set margins [bank_margins $bank]
  for {set round 0} {$round < 3} {incr round} {
    set early {}
    foreach {pin direction hold setup} $margins {
      if {$hold < $::hold_target && $setup > $::setup_room} {
        lappend early $pin $direction
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach {pin direction} $early {
      set box [[$block findITerm $pin] getBBox]
      if {$across_x} {
        set location [list [expr {double($outside) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      } else {
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double($outside) / $dbu}]]
      }
      if {$direction eq "output"} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
          -location $location -buffer_name bank_output_hold -net_name bank_output_hold]
      } else {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
          -location $location -buffer_name bank_input_hold -net_name bank_input_hold]
      }
      set_dont_touch [get_full_name $buffer]
      dict incr padded $direction
    }
    estimate_parasitics -$parasitics
    set margins [bank_margins $bank]
  }
  stage_log [format "%s: %d output and %d input hold buffers; hold margins %.1f ps (outputs) and %.1f ps (inputs) at the fast corner" \
    $bank [dict get $padded output] [dict get $padded input] [least $margins output] [least $margins input]]
}
