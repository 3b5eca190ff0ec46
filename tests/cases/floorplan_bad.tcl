# Bad copy of a placed level for the floorplan check

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Each edit: pin NAME LAYER X Y puts a pin at (X, Y) um on the nearest edge; macro PATTERN DX DY
# moves the one macro whose name matches by (DX, DY) um; cell X Y puts the first placed standard cell at (X, Y) um.
foreach edit $::env(CASE_EDITS) {
  lassign $edit kind name
  switch $kind {
    pin {
      lassign $edit - - layer x y
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      puts "floorplan_bad: pin $name put at ($x, $y) on $layer"
    }
    macro {
      lassign $edit - - dx dy
      set found {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $name [string map {\\ ""} [$inst getName]]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "floorplan_bad: [llength $found] macros match $name, not one"
      }
      set inst [lindex $found 0]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
      $inst setPlacementStatus FIRM
      puts "floorplan_bad: macro $name moved by ($dx, $dy) um"
    }
    cell {
      lassign $edit - x y
      set moved ""
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setLocation [dbu $x] [dbu $y]
          set moved [$inst getName]
          break
        }
      }
      if {$moved eq ""} {
        error "floorplan_bad: no placed standard cell to move"
      }
      puts "floorplan_bad: cell $moved put at ($x, $y) um"
    }
    default {
      error "floorplan_bad: unknown edit $edit"
    }
  }
}

write_db $::env(CASE_ODB)
puts "floorplan_bad: wrote $::env(CASE_ODB)"
