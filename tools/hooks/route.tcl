# Place-and-route tool settings of the stage

# Keep repairing every path that can still meet the clock when one path
# misses by far; the tool else takes fewer steps everywhere.
set_opt_config -close_reachable 1

# hold repair as the level asks
source [file join [file dirname [info script]] hold_repair.tcl]
