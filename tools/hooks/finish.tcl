# Place-and-route tool settings of the stage

# hold repair of the ECO as the level asks
source [file join [file dirname [info script]] hold_repair.tcl]
