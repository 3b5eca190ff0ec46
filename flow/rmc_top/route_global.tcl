# Top level steps on the global routes

# The clock tree's stage pads the banks' early pins on placement estimates, and the routes
# since then moved some of them by up to 20 ps (u_bank4/res_entry[22] missed its hold budget
# by 1.3 ps in the finished top). Where the routes show a bank's outputs early with its inputs'
# hold to spare, delay its clock as the clock tree's stage does, then hold back the pins that
# are still early.
source $::env(LEVEL_SCRIPTS)/bank_pins.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    delay_bank_clock [$inst getName] global_routing 1
    hold_back_pins [$inst getName] global_routing
  }
}
