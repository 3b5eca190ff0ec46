# Slack of the paths that the plan names, on one stage of a level

source $::env(FLOW_DIR)/common.tcl
set stage $::env(NAMED_STAGE)
if {$stage eq "place"} {
  load_stage place placement
} else {
  load_stage $stage extracted
}
source $::level_dir/named_paths.tcl

# report each path's worst slack at the slow corner, and its path in full
set table [open $::build/reports/named_paths.$stage.rpt w]
set details [open $::build/reports/named_paths.$stage.paths.rpt w]
puts $table [format "%-40s %10s  %s" "path" "slack (ps)" "from -> to"]
set missing 0
foreach {name spec} $named_paths {
  set paths [eval find_timing_paths $spec -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $table [format "%-40s %10s  %s" $name "none" "no path matches"]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $table [format "%-40s %10.1f  %s -> %s" $name $slack $from $to]
  puts $details "### $name"
  puts $details [eval report_checks $spec -path_delay max -digits 1 -format full_clock]
}
close $table
close $details
stage_log "named paths of $stage in $::build/reports/named_paths.$stage.rpt"
if {$missing > 0} {
  error "$missing named paths match no path"
}
