# Top level scan chains

# Chains 0 to 15 run through the banks, between a head and a tail register of the top beside
# the scan pins. The top's own flops form chains 16 to 18 on clk and
# chain 19 on reg_clk, so that no chain mixes the two clocks. Each domain's flops are ordered
# along a serpentine over bands ten rows deep across the spine, from the hub's corner at the
# origin along the spine, and dealt out in turn to its chains. Each chain goes out on every
# other flop of its share and comes back on the rest, so that it starts and ends in the hub,
# beside its scan pins.
set block [ord::get_db_block]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set spine_axis [dict get $floorplan spine_axis]
set domains {clk {16 17 18} reg_clk {19}}

# sort the scan flops by clock, keeping the bank chains' own head and tail registers apart
set flops {}
set ends {}
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^scan_(head|tail)_q\\?\[([0-9]+)\\?\]} [$inst getName] -> end chain]} {
    dict set ends $end $chain $inst
    continue
  }
  set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {
    get_name $clock
  }]
  if {[llength $clocks] != 1 || ![dict exists $domains [lindex $clocks 0]]} {
    error "scan flop [$inst getName] is on clocks {$clocks}, not on one of [dict keys $domains]"
  }
  lassign [$inst getLocation] x y
  if {$spine_axis eq "y"} {
    lassign [list $y $x] along across
  } else {
    lassign [list $x $y] along across
  }
  dict lappend flops [lindex $clocks 0] [list [expr {$along / $band}] $across [$inst getName] $inst]
}

# order along the serpentine, away from the origin across the spine in even bands and back in
# odd ones
proc serpentine {members} {
  set bands {}
  foreach flop $members {
    dict lappend bands [lindex $flop 0] $flop
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [lsort -index 2 [dict get $bands $index]]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend ordered [lindex $flop 3]
    }
  }
  return $ordered
}

# tie each flop's scan input to the flop before it, from the chain's input port
proc stitch_chain {chain members} {
  set block $::block
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
  }

  # drive the chain's output port from its last flop, gated by the scan enable
  drive_scan_output $block "scan_out\[$chain\]" $previous
  stage_log "scan chain $chain: [llength $members] flops"
}

# Each bank chain shifts from its port through the head register into the bank and out through
# the tail register, so their scan inputs take the same nets as their data in function.
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $ends head $chain] || ![dict exists $ends tail $chain]} {
    error "bank chain $chain has no head or tail register"
  }
  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set bank_out [[$bank findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  set port_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$bank_out eq "NULL" || $port_in eq "NULL"} {
    error "bank chain $chain has no net at its port or bank end"
  }
  [[dict get $ends head $chain] findITerm SI] connect $port_in
  [[dict get $ends tail $chain] findITerm SI] connect $bank_out
}
stage_log "bank chains 0 to 15: head and tail registers in place"

dict for {clock chains} $domains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set ordered [serpentine [dict get $flops $clock]]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set share {}
    for {set at $index} {$at < [llength $ordered]} {incr at $count} {
      lappend share [lindex $ordered $at]
    }
    set up {}
    set down {}
    foreach {even odd} $share {
      lappend up $even
      if {$odd ne ""} {
        lappend down $odd
      }
    }
    stitch_chain $chain [concat $up [lreverse $down]]
    incr index
  }
}
