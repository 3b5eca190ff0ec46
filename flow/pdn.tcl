# Power grid stage

source $::env(FLOW_DIR)/common.tcl
load_stage scan

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grids of the level
level_step pdn
pdngen

# Keep the supply pins on the level's pin layer alone; rails that end at
# the die edge would else become pins too.
if {[info exists ::env(SUPPLY_PIN_LAYER)] && $::env(SUPPLY_PIN_LAYER) ne ""} {
  set removed 0
  foreach name {VDD VSS} {
    set port [[ord::get_db_block] findBTerm $name]
    set kept {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $::env(SUPPLY_PIN_LAYER)} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      odb::dbBPin_destroy $pin
    }
    foreach shape [lsort -unique $kept] {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin {*}$shape
      $pin setPlacementStatus FIRM
    }
  }
  stage_log "removed $removed supply pin shapes off $::env(SUPPLY_PIN_LAYER)"
}

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
