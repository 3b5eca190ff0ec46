# Top level placement settings

# Legalize the placement by region, then hold the registers of the row taps and the update
# port where they stand and drop the regions. Repair moves cells without regard to regions,
# and legalization would then carry them back from across the die, while the repeaters of
# the spine buses must be free to stand anywhere along them.
set block [ord::get_db_block]
detailed_placement
set held 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
stage_log "$held registers of the row taps and the update port held in place"
