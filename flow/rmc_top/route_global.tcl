# Top level steps on the global routes

# The clock tree's stage pads the banks' early pins on placement estimates, and the routes
# since then moved some of them by up to 20 ps (u_bank4/res_entry[22] missed its hold budget
# by 1.3 ps in the finished top), so hold back the pins that the global routes show early.
source $::env(LEVEL_SCRIPTS)/bank_pins.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    hold_back_pins [$inst getName] global_routing
  }
}
