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

# Read the bank's budgets and clock uncertainty for this mode from its sign-off files: every
# [[timing.port]] and the first [[timing.clock]] whose modes take this mode, as sign-off reads them.
source [file join [file dirname [info script]] .. flow rmc_top bank_budgets.tcl]
if {[catch {budget_entries [setting BUDGET_LIMITS]} entries]} {
  puts "check_budgets: FAIL, $entries"
  exit 1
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

set clock [first_entry $entries timing.clock $mode {uncertainty_ns}]
lassign [dict get $clock uncertainty_ns] hold_uncertainty setup_uncertainty

# Collect the port groups of this mode.
first_entry $entries timing.port $mode {name input_ns output_ns}
if {[catch {budget_groups $entries $mode} groups]} {
  puts "check_budgets: FAIL, $groups"
  exit 1
}
foreach entry $groups {
  puts "check_budgets: group [dict get $entry name] in [join [dict get $entry input_ns] ..] ns,\
    out [join [dict get $entry output_ns] ..] ns"
}

# start each run without the last one's table, so that a failed run leaves none
set table_path $build/reports/budgets.$mode.$corner.csv
file mkdir [file dirname $table_path]
file delete $table_path
set commit [setting BUDGET_COMMIT]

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
if {[file exists $::env(LEVEL_SCRIPTS)/rc.tcl]} {
  source $::env(LEVEL_SCRIPTS)/rc.tcl
}
# Only a placed top is timed on placement estimates with ideal clocks; every later stage must
# bring its own parasitics, or its margins would be read with no clock tree at all.
if {$stage in {gplace place}} {
  estimate_parasitics -placement
} else {
  read_spef [need_file $build/$stage.spef]
  set ::clock_tree_built 1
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
set rows {}
set contexts {}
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
  set sides {}
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */VDD $name] || [string match */VSS $name]} {
      continue
    }
    set direction [get_property $pin direction]
    if {[catch {pin_budget $groups [string range $name [string length $bank/] end] $mode} budget]} {
      puts "check_budgets: FAIL, $budget"
      exit 1
    }
    set side [list [dict get $budget group] $direction]
    dict set sides $side 1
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
        set bound [dict get $budget input_max]
        lappend margins [list [expr {$bound * $scale - ($late - $edge)}] $name setup $side $bound]
      } else {
        set bound [dict get $budget input_min]
        lappend margins [list [expr {($early - $edge) - $bound * $scale}] $name hold $side $bound]
      }
    } elseif {$direction eq "output"} {
      if {$corner eq "SS"} {
        set required [worst [list \
          [expr {[dict get $figures arrival_max_rise] + [dict get $figures slack_max_rise]}] \
          [expr {[dict get $figures arrival_max_fall] + [dict get $figures slack_max_fall]}]]]
        set required [expr {$required + $setup_uncertainty * $scale}]
        set bound [dict get $budget output_max]
        lappend margins [list [expr {$bound * $scale - ($edge + $period - $required)}] $name setup $side $bound]
      } else {
        set needed [tcl::mathfunc::max \
          [expr {[dict get $figures arrival_min_rise] - [dict get $figures slack_min_rise]}] \
          [expr {[dict get $figures arrival_min_fall] - [dict get $figures slack_min_fall]}]]
        set needed [expr {$needed - $hold_uncertainty * $scale}]
        # an output minimum of -X ns lets the output change X ns after the edge at the earliest
        set bound [dict get $budget output_min]
        lappend margins [list [expr {-$bound * $scale - ($needed - $edge)}] $name hold $side $bound]
      }
    }
  }
  if {[llength $margins] == 0} {
    puts "check_budgets: FAIL, no timed pin on $bank"
    exit 1
  }
  set sorted [lsort -real -index 0 $margins]
  lassign [lindex $sorted 0] margin name check
  set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
  if {$margin < 0} {
    incr failed
  }
  set orientation [[[ord::get_db_block] findInst $bank] getOrient]
  dict incr contexts $orientation
  puts [format "%s %s (%s): worst %s margin %.1f ps at %s (mean edge %.1f ps, %d pins)" \
    $verdict $bank $orientation $check $margin $name $edge [llength $margins]]

  # Keep the worst pin of each group and direction for the table. A side whose pins are all
  # held constant in this mode gets a row with no margin.
  set check [expr {$corner eq "SS" ? "setup" : "hold"}]
  foreach side [lsort [dict keys $sides]] {
    lassign $side group direction
    set timed [lsearch -all -inline -exact -index 3 $sorted $side]
    if {[llength $timed] == 0} {
      lappend rows [list $bank $group $direction $check "" "" "" 0]
      continue
    }
    lassign [lindex $timed 0] margin name - - bound
    lappend rows [list $bank $group $direction $check $bound [format %.1f $margin] \
      [string range $name [string length $bank/] end] [llength $timed]]
  }
}

# Write the table, then the verdict, so that a miss still leaves its figures. The router's Tcl
# has no csv package, so a field with a comma or a quote is quoted here.
proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

set table [open $table_path.next w]
puts $table [csv_line {bank group direction check budget_ns margin_ps pin timed_pins stage commit}]
foreach row $rows {
  puts $table [csv_line [concat $row [list $stage $commit]]]
}
close $table
file rename -force $table_path.next $table_path
puts "check_budgets: wrote $table_path"

puts "check_budgets: banks timed in [join [lmap {orientation count} $contexts {expr {"$count $orientation"}}] {, }]"
if {$failed} {
  puts "check_budgets: FAIL, $failed banks miss their budget in $mode at $corner"
  exit 1
}
puts "check_budgets: PASS, $mode at $corner"
