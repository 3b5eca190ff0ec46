# Slack of the paths that the plan names, on one stage of a level

source $::env(FLOW_DIR)/common.tcl
set stage $::env(NAMED_STAGE)
if {$stage in {place cts}} {
  load_stage $stage placement
} else {
  load_stage $stage extracted
}
source $::level_scripts/named_paths.tcl

# report each path's worst setup slack and worst hold slack over the loaded corners, and its
# setup path in full
set table [open $::build/reports/named_paths.$stage.rpt w]
set details [open $::build/reports/named_paths.$stage.paths.rpt w]
puts $table [format "%-40s %10s %10s  %s" "path" "setup (ps)" "hold (ps)" "from -> to (setup)"]
set missing 0
foreach {name spec} $named_paths {
  set paths [eval find_timing_paths $spec -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $table [format "%-40s %10s %10s  %s" $name "none" "none" "no path matches"]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set early [eval find_timing_paths $spec -path_delay min -group_path_count 1 -sort_by_slack]
  set hold [format %10s none]
  if {[llength $early]} {
    set hold [format %10.1f [get_property [lindex $early 0] slack]]
  }
  puts $table [format "%-40s %10.1f %s  %s -> %s" $name $slack $hold $from $to]
  puts $details "### $name"
  with_output_to_variable text {eval report_checks $spec -path_delay max -digits 1 -format full_clock_expanded}
  puts $details $text
  if {[llength $early]} {
    with_output_to_variable text {eval report_checks $spec -path_delay min -digits 1 -format full_clock_expanded}
    puts $details $text
  }
}
close $table
close $details
stage_log "named paths of $stage in $::build/reports/named_paths.$stage.rpt"
if {$missing > 0} {
  error "$missing named paths match no path"
}
