# Top level placement settings

# Legalize the placement by region, then hold the registers of the row taps, the update port
# and any other region where they stand and drop the regions. Repair moves cells without regard to regions,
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
stage_log "$held registers of the regions held in place"

# Each clock gate stands at the head of its gated branch and takes its edge up to 240 ps before
# the registers' mean arrival, from which the port budgets count, so a port that reaches a gate's
# enable (rsp0_ready, req1_valid) loses that much. The SLVT gate has the same footprint and
# about 25 ps less setup, so swap every gate of the top to it.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t)_R$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
    incr swapped
  }
}
stage_log "$swapped clock gates swapped to SLVT"
