# Scan swap stage

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no scan enable net $::env(SCAN_ENABLE)"
}

# map each plain flop to its scan twin of the same drive
set twins {}
foreach {plain scan} $::env(SCAN_TWINS) {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "no scan flop $scan"
  }
  dict set twins $plain $master
}

# Replace flops by their twins under the same name and nets; the scan
# twin has two pins more, so the master can't be swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

# refuse any flop that has no twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "register [$inst getName] of $name has no scan twin"
  }
}

stage_log "swapped $swapped flops to scan flops"
save_stage scan
