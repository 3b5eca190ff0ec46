# Scan chains by location

# Order the scan flops along a serpentine over bands of rows, cut the
# order into one chain per scan input, and tie each flop's scan input to
# the output of the flop before it. Each chain starts at the flop nearest
# its scan input pin and ends at the one nearest its scan output pin, so
# that the port paths stay short.
proc pin_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc nearest {insts point} {
  set best [lindex $insts 0]
  foreach inst $insts {
    if {[distance $inst $point] < [distance $best $point]} {
      set best $inst
    }
  }
  return $best
}

proc chain_order {members input output} {
  set first [nearest $members $input]
  set rest [lsearch -all -inline -not -exact $members $first]
  set last [nearest $rest $output]
  set middle [lsearch -all -inline -not -exact $rest $last]
  if {[llength $middle] > 1} {
    lassign [[lindex $middle 0] getLocation] ax ay
    lassign [[lindex $middle end] getLocation] bx by
    set ahead [expr {[distance $first [list $ax $ay]] + [distance $last [list $bx $by]]}]
    set back [expr {[distance $first [list $bx $by]] + [distance $last [list $ax $ay]]}]
    if {$back < $ahead} {
      set middle [lreverse $middle]
    }
  }
  return [list $first {*}$middle $last]
}

# Drive a scan output port from the chain's last flop through an AND with
# the scan enable, in place of the RTL's tie. The port then reads 0 in
# functional mode, as the RTL has it, rather than an unreset register.
proc drive_scan_output {block name chain_net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_drivers $old
  }
  set net [odb::dbNet_create $block "scan_output_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $port connect $net
  set master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)]
  set gate [odb::dbInst_create $block $master "scan_gate_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [$block findNet $::env(SCAN_ENABLE)]
  [$gate findITerm Y] connect $net
}

# Remove a net that nothing reads any more, with the tie cells and
# buffers that drove only it, back to the first net that is still read.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc stitch_scan_chains {inputs outputs band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list [expr {$y / $band}] $x [$inst getName] $inst]
    }
  }

  # sort by band, west to east in even bands and back in odd ones
  set ordered {}
  set bands {}
  foreach flop $flops {
    dict lappend bands [lindex $flop 0] $flop
  }
  foreach index [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [lsort -index 2 [dict get $bands $index]]]
    if {$index % 2} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend ordered [lindex $flop 3]
    }
  }

  set count [llength $inputs]
  set total [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set members [chain_order $members [pin_center $block [lindex $inputs $chain]] \
      [pin_center $block [lindex $outputs $chain]]]

    # take the chain's input from its port
    set input [$block findBTerm [lindex $inputs $chain]]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $inputs $chain]]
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

    drive_scan_output $block [lindex $outputs $chain] $previous
    stage_log "scan chain $chain: [llength $members] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
  }
}
