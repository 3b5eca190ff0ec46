# Revision field ties

# Synthesis drives the revision's bits from one tie cell of each value through buffers. Each bit
# gets a tie-high and a tie-low of its own, side by side beside the read path, and joins the one
# that gives its value, so that a metal-only release can move that joint.
set block [ord::get_db_block]
set db [ord::get_db]
set wrapper [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_revision/}]
if {[llength $wrapper] == 0} {
  error "revision: no cells of the revision wrapper"
}
set prefix [lindex [split [lindex $wrapper 0] /] 0]

# read each bit's driver from the synthesized wrapper
set netlist [read [open $::build/synth.v]]
if {![regexp {module rmc_revision\(revision\);(.*?)endmodule} $netlist -> body]} {
  error "revision: no module rmc_revision in $::build/synth.v"
}
set bits {}
foreach {match cell bit} [regexp -all -inline {\s(\S+)\s*\([^;]*?\.\w+\(revision\[(\d)\]\)} $body] {
  dict set bits $bit $cell
}
if {[dict size $bits] != 8} {
  error "revision: found drivers of [dict size $bits] bits, not 8"
}

# find each bit's net, value and readers
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    switch -glob [$master getName] {
      TIEHI* { return 1 }
      TIELO* { return 0 }
      BUF* { return [tie_value [[[$iterm getInst] findITerm A] getNet]] }
    }
  }
  error "revision: net [$net getName] comes from no tie cell"
}

set value 0
set nets {}
dict for {bit cell} $bits {
  set driver [$block findInst $prefix/$cell]
  if {$driver eq "NULL"} {
    error "revision: no cell $prefix/$cell"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set value [expr {$value | ([tie_value $net] << $bit)}]
  dict set nets $bit $net
}
stage_log [format "revision: 0x%02x from the synthesized wrapper" $value]

# take out the synthesized drivers
foreach name $wrapper {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# place the pairs in one row beside the readers' centre
set readers {}
dict for {bit net} $nets {
  foreach iterm [$net getITerms] {
    lappend readers [$iterm getInst]
  }
}
set sx 0
set sy 0
foreach inst $readers {
  lassign [inst_center $inst] x y
  incr sx $x
  incr sy $y
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_y [expr {[$core yMin] + (($sy / [llength $readers] - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
set at_x [expr {[$core xMin] + (($sx / [llength $readers] - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
set high [$db findMaster TIEHIx1_ASAP7_75t_R]
set low [$db findMaster TIELOx1_ASAP7_75t_R]
set ::spare_block $block
for {set bit 0} {$bit < 8} {incr bit} {
  set net [dict get $nets $bit]
  foreach {kind master pin} [list hi $high H lo $low L] {
    set inst [odb::dbInst_create $block $master $prefix/tie_${kind}_$bit]
    $inst setOrient [row_orient $row_y]
    $inst setLocation $at_x $row_y
    $inst setPlacementStatus FIRM
    set at_x [expr {$at_x + [$master getWidth]}]
    if {($kind eq "hi") == (($value >> $bit) & 1)} {
      [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
stage_log [format "revision: 16 tie cells in a row at (%.2f, %.2f) um, bits joined for 0x%02x" \
  [expr {double($sx / [llength $readers]) / $dbu}] [expr {double($row_y) / $dbu}] $value]
