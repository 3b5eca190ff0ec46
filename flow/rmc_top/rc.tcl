# Top level wire estimate

# Price signal wires as on the layers where the long nets of the spine and the hub run. The
# platform's figure is that of M2 and M3 and made release 3.0's spine a third slower than the
# global routes showed (worst slack -240 ps against -119 ps on the routes at the first
# placement).
# The budget check reads this file without the flow's common part, and so without the settings.
if {![info exists ::floorplan]} {
  source $::env(LEVEL_DIR)/settings.tcl
}
set_wire_rc -signal -layers [dict get $::floorplan signal_wire_layers]
