# Bank port budgets in the top

# Times every pin of each of the eight banks in the top's database and holds it to the bank's
# own port budgets from its sign-off files, counted from the bank's clock edge at its registers:
# the mean of the early and late arrivals at its clk pin plus its insertion from the view.
# Inputs must arrive within the budget after that edge and not before it; outputs must leave
# the top no more than the budget before the next edge and need no hold past it. One mode and
# corner a run; the settings come from the environment, and any miss fails.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_budgets: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "check_budgets: FAIL, $path is missing"
    exit 1
  }
  return $path
}

set mode [setting BUDGET_MODE]
set corner [setting BUDGET_CORNER]
set stage [setting BUDGET_STAGE]
set build [setting LEVEL_BUILD]
puts "check_budgets: $mode mode at $corner on $build/$stage.odb"

# Read the bank's budgets and clock uncertainty for this mode from its sign-off files: the first
# [[timing.port]] and [[timing.clock]] whose modes take this mode, as sign-off reads them.
set text ""
foreach file [setting BUDGET_LIMITS] {
  set limits [open [need_file $file]]
  append text [read $limits] "\n"
  close $limits
}
set entries {}
set section ""
set entry {}
foreach line [concat [split $text "\n"] {{[end]}}] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    if {$section ne ""} {
      lappend entries [list $section $entry]
    }
    set section [string trim $line {[]}]
    set entry {}
  } elseif {[regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    dict set entry $key [string map {[ "" ] "" , " " \" ""} $value]
  }
}

proc first_entry {entries section mode keys} {
  foreach item $entries {
    lassign $item name entry
    if {$name ne $section} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    foreach key $keys {
      if {![dict exists $entry $key]} {
        puts "check_budgets: FAIL, \[\[$section\]\] for $mode has no $key"
        exit 1
      }
    }
    return $entry
  }
  puts "check_budgets: FAIL, no \[\[$section\]\] for $mode in $::env(BUDGET_LIMITS)"
  exit 1
}

set budget [first_entry $entries timing.port $mode {input_ns output_ns}]
set clock [first_entry $entries timing.clock $mode {uncertainty_ns}]
lassign [dict get $budget input_ns] input_min input_max
lassign [dict get $budget output_ns] output_min output_max
lassign [dict get $clock uncertainty_ns] hold_uncertainty setup_uncertainty
puts "check_budgets: budgets in $input_min..$input_max ns, out $output_min..$output_max ns"

# load the top with the corner's libraries and the bank's view of it
read_lef [need_file $::env(TECH_LEF)]
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef [need_file $lef]
}
set bank_view [need_file [setting BUDGET_BANK_LIB]]
foreach lib [concat [setting BUDGET_LIBS] $bank_view] {
  read_liberty [need_file $lib]
}
read_db [need_file $build/$stage.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(LEVEL_DIR)/rc.tcl]} {
  source $::env(LEVEL_DIR)/rc.tcl
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_sdc [need_file [setting BUDGET_SDC]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The bank's own checks hold the clock uncertainty, so the top's side of an output is taken
# without it.

# the bank's insertion, early and late, from the first entry of its view's tables
set view [open $bank_view]
set text [read $view]
close $view
set insertion {min 0.0 max 0.0}
foreach side {min max} {
  if {[regexp "${side}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.\]+)" $text -> value]} {
    dict set insertion $side $value
  }
}
puts "check_budgets: bank insertion [dict get $insertion min] to [dict get $insertion max] ps"

proc worst {values} {
  return [tcl::mathfunc::min {*}$values]
}

set period [get_property [get_clocks clk] period]
set scale [expr {[sta::time_sta_ui 1e-9]}]
set failed 0
for {set index 0} {$index < 8} {incr index} {
  set bank u_bank$index
  with_output_to_variable clock_text [list report_arrival [get_pins $bank/clk]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $clock_text -> clock_early clock_late]} {
    puts "check_budgets: FAIL, no clk edge at $bank/clk"
    exit 1
  }
  set edge [expr {($clock_early + [dict get $insertion min] + $clock_late + [dict get $insertion max]) / 2}]

  # margin of each pin to its budget, in ps; under 0 is a miss
  set margins {}
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */VDD $name] || [string match */VSS $name]} {
      continue
    }
    set direction [get_property $pin direction]
    set figures {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
      slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set figures {}
        break
      }
      dict set figures $property $value
    }
    if {[dict size $figures] == 0} {
      # held constant by case analysis in this mode, or reached by no path
      continue
    }
    if {$direction eq "input"} {
      set late [tcl::mathfunc::max [dict get $figures arrival_max_rise] [dict get $figures arrival_max_fall]]
      set early [tcl::mathfunc::min [dict get $figures arrival_min_rise] [dict get $figures arrival_min_fall]]
      if {$corner eq "SS"} {
        lappend margins [list [expr {$input_max * $scale - ($late - $edge)}] $name setup]
      } else {
        lappend margins [list [expr {($early - $edge) - $input_min * $scale}] $name hold]
      }
    } elseif {$direction eq "output"} {
      if {$corner eq "SS"} {
        set required [worst [list \
          [expr {[dict get $figures arrival_max_rise] + [dict get $figures slack_max_rise]}] \
          [expr {[dict get $figures arrival_max_fall] + [dict get $figures slack_max_fall]}]]]
        set required [expr {$required + $setup_uncertainty * $scale}]
        lappend margins [list [expr {$output_max * $scale - ($edge + $period - $required)}] $name setup]
      } else {
        set needed [tcl::mathfunc::max \
          [expr {[dict get $figures arrival_min_rise] - [dict get $figures slack_min_rise]}] \
          [expr {[dict get $figures arrival_min_fall] - [dict get $figures slack_min_fall]}]]
        set needed [expr {$needed - $hold_uncertainty * $scale}]
        lappend margins [list [expr {$output_min * $scale - ($needed - $edge)}] $name hold]
      }
    }
  }
  if {[llength $margins] == 0} {
    puts "check_budgets: FAIL, no timed pin on $bank"
    exit 1
  }
  lassign [lindex [lsort -real -index 0 $margins] 0] margin name check
  set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
  if {$margin < 0} {
    incr failed
  }
  puts [format "%s %s: worst %s margin %.1f ps at %s (mean edge %.1f ps, %d pins)" \
    $verdict $bank $check $margin $name $edge [llength $margins]]
}

if {$failed} {
  puts "check_budgets: FAIL, $failed banks miss their budget in $mode at $corner"
  exit 1
}
puts "check_budgets: PASS, $mode at $corner"
