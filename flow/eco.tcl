# Functional ECO on the routed top

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ECO_BASE)
set_wire_estimate
extract_wires eco.base
read_flow_constraints
report_stage_timing eco.base
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

# keep the global routes, so that only what changes is routed again
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
remove_fillers
global_route -start_incremental

# registers by their RTL name, which the netlist and the database share
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [$inst getName] "$"] 0] $inst
  }
}

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# the net behind an input port: after its port buffer where it has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[output_iterm [[lindex $loads 0] getInst] Y] getNet]
  }
  return $net
}

# the database net that a source of the patch names
proc source_net {kind name pin} {
  switch $kind {
    port { return [port_net $name] }
    register {
      if {![dict exists $::registers $name]} {
        error "no register $name in the database"
      }
      set inst [dict get $::registers $name]
    }
    cell { set inst [$::block findInst $name] }
    new { set inst [$::block findInst [eco_name $name]] }
    default { error "unknown source $kind" }
  }
  if {$inst eq "NULL"} {
    error "no instance for source $kind $name"
  }
  set net [[output_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "output $pin of [$inst getName] is unconnected"
  }
  return $net
}

proc eco_name {name} {
  return "eco[string trim $name _]"
}

# The registers that will share a clock net with a new register, with their hold slack before
# the change: that net's delay changes, so their hold must not fall below where it was.
set clock_peers [dict create]
foreach anchor $eco_anchors {
  set clock_net [[[dict get $registers [lindex $anchor 1]] findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm D] ne "NULL"} {
      dict set clock_peers "[$inst getName]/D" [get_property [get_pins "[$inst getName]/D"] slack_min]
    }
  }
}

# New registers are scan flops from the start, as the scan swap made every other one.
set scan_twins [dict create {*}$::env(SCAN_TWINS)]

# create the new points, and find those that the database has
set added {}
set touched [dict create]
foreach point $eco_points {
  lassign $point name netlist_name master
  set inst [$block findInst $netlist_name]
  if {$inst eq "NULL" && [dict exists $registers $name]} {
    set inst [dict get $registers $name]
  }
  if {$inst eq "NULL"} {
    if {[dict exists $scan_twins $master]} {
      set master [dict get $scan_twins $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $netlist_name]
    lappend added $inst
    if {[regexp {^(DFF|SDF)} $master]} {
      dict set registers $name $inst
    }
  }
}

# create the gates of the copied cones
foreach cell $eco_cells {
  lassign $cell name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
}

# give every new cell's outputs a net of their own
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
      $iterm connect $net
    }
  }
}
stage_log "[llength $added] cells added"

# connect the inputs of the copied gates
foreach connection $eco_connections {
  lassign $connection name pin kind source source_pin
  set net [source_net $kind $source $source_pin]
  [[$block findInst [eco_name $name]] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# Move each point's inputs to their new sources. An output port takes its new source at the
# input of its port buffer, which is kept from repair and is freed for the change alone.
set buffers {}
foreach sink $eco_sinks {
  if {[lindex $sink 0] eq "port"} {
    lassign $sink - name kind source source_pin
    set bterm [$block findBTerm $name]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "output $name has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
    [$driver getInst] setDoNotTouch 0
    lappend buffers [$driver getInst]
  } else {
    lassign $sink - name pin kind source source_pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [dict get $registers $name]
    }
    set iterm [$inst findITerm $pin]
  }
  set net [source_net $kind $source $source_pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    continue
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

foreach inst $buffers {
  $inst setDoNotTouch 1
}

# clock each new register from the leaf net of a register in its cone
foreach anchor $eco_anchors {
  lassign $anchor name reference
  set inst [dict get $registers $name]
  if {[lsearch $added $inst] < 0} {
    continue
  }
  set net [[[dict get $registers $reference] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] 1
}

# Make each new register a scan flop and put it on its anchor's chain, just after the anchor:
# it takes the anchor's scan enable and its output as scan input, and hands its own output on
# to the flop that followed the anchor.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set chain_tail [dict create]
set scan_pins {}
foreach anchor $eco_anchors {
  lassign $anchor name reference
  set inst [dict get $registers $name]
  if {[lsearch $added $inst] < 0} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    error "$name is a [[$inst getMaster] getName], which has no scan twin"
  }
  set previous [dict get $registers $reference]
  if {[dict exists $chain_tail $reference]} {
    set previous [dict get $chain_tail $reference]
  }
  dict set chain_tail $reference $inst
  set chain_net [[$previous findITerm QN] getNet]
  set next [next_scan_input $chain_net]
  if {$next ne "NULL"} {
    set chain_net [$next getNet]
  }
  if {$next eq "NULL"} {
    error "[$previous getName] drives no scan input, so $name can't follow it"
  }
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  [$inst findITerm SI] connect $chain_net
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  foreach net [list $chain_net [[$inst findITerm QN] getNet] [[$inst findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lappend scan_pins "[$inst getName]/SI" "[[$next getInst] getName]/SI"
  stage_log "$name follows [$previous getName] on its scan chain"
}

# Delete the gates that drive nothing any more, back through their cones, and their nets. Only
# combinational cells go: registers, macros and the clock tree stay.
set queue [dict keys $touched]
set removed {}
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getBTerms]] > 0 || [llength [loads_of $other]] > 0} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
stage_log "[llength $removed] cells removed with their cones"

# Place the new cells beside the logic they join, then legalize them alone: every other cell
# is locked, so that only new cells move.
proc centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set place [centroid $inst]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

# Size each new gate for setup: try every drive and threshold of its function, keep the best.
proc family {master} {
  regsub {x[0-9p]+_ASAP7_75t_[RL]$} $master {} name
  return $name
}

proc allowed {master} {
  foreach pattern $::env(PNR_DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set setup_target $::env(ECO_SETUP_TARGET)
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    lappend masters $master
  }
}
foreach inst $added {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF)} [$master getName]] || [output_slack $inst] >= $setup_target} {
    continue
  }
  set best $master
  set best_slack [output_slack $inst]
  foreach candidate $masters {
    if {[family [$candidate getName]] ne [family [$master getName]] || ![allowed [$candidate getName]]} {
      continue
    }
    $inst swapMaster $candidate
    set slack [output_slack $inst]
    if {$slack > $best_slack + 0.5} {
      set best $candidate
      set best_slack $slack
    }
  }
  $inst swapMaster $best
  stage_log [format "%s sized to %s, %.1f ps of setup" [$inst getName] [$best getName] $best_slack]
}

# the ECO's endpoints: the point registers' data pins and the changed output ports
set endpoints {}
foreach point $eco_points {
  set name [lindex $point 0]
  if {[dict exists $registers $name]} {
    lappend endpoints "[[dict get $registers $name] getName]/D"
  }
}
foreach sink $eco_sinks {
  if {[lindex $sink 0] eq "port"} {
    lappend endpoints [lindex $sink 1]
  }
}

# the scan inputs that the new flops take and hand on are endpoints too
lappend endpoints {*}$scan_pins

# hold targets: the margin at the ECO's endpoints, and no less than before at the clock peers
set hold_margin $::env(HOLD_MARGIN)
set hold_targets [dict create]
foreach endpoint $endpoints {
  dict set hold_targets $endpoint $hold_margin
}
dict for {pin slack} $clock_peers {
  if {![dict exists $hold_targets $pin]} {
    lappend endpoints $pin
    dict set hold_targets $pin [expr {min($hold_margin, $slack)}]
  }
}

proc endpoint_object {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# Pad the ECO's endpoints that miss the hold margin with buffers at their inputs, while their
# setup slack allows.
proc pad_hold {targets setup_target} {
  set count 0
  dict for {name margin} $targets {
    for {set step 0} {$step < 4} {incr step} {
      set object [endpoint_object $name]
      set hold [get_property $object slack_min]
      set setup [get_property $object slack_max]
      if {$hold >= $margin || $setup < $setup_target + 30} {
        break
      }
      if {[string match */* $name]} {
        set load $object
      } else {
        set driver [driver_of [[$::block findBTerm $name] getNet]]
        set load [get_pins "[[$driver getInst] getName]/A"]
        [$driver getInst] setDoNotTouch 0
      }
      stage_log [format "hold buffer at %s, hold %.1f ps, setup %.1f ps" $name $hold $setup]
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load \
        -buffer_name eco_hold -net_name eco_hold_net]
      set buffer [$::block findInst [$buffer getName]]
      lappend ::added $buffer
      if {![string match */* $name]} {
        [$driver getInst] setDoNotTouch 1
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set ::touched [[$iterm getNet] getName] 1
        }
      }
      incr count
    }
  }
  return $count
}

# report the ECO's endpoints
proc report_endpoints {endpoints name} {
  set report [open $::build/reports/$name.endpoints.rpt w]
  puts $report [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
  foreach endpoint $endpoints {
    set object [endpoint_object $endpoint]
    puts $report [format "%-48s %10.1f %10.1f" $endpoint [get_property $object slack_max] \
      [get_property $object slack_min]]
  }
  close $report
}

# legalize the new cells alone: every other cell is locked, so that only new cells move
proc place_new_cells {} {
  set locked {}
  set new [dict create]
  foreach inst $::added {
    dict set new [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# route the touched nets again
proc route_touched {name} {
  foreach net_name [dict keys $::touched] {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  stage_log "[dict size $::touched] nets to route again"
  global_route -end_incremental
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::build/reports/$name.drc.rpt
  extract_wires $name
  report_stage_timing $name
  report_endpoints $::endpoints $name
}

# pad the ECO's own endpoints ahead of routing, and the clock peers only once routed
set own_targets [dict filter $hold_targets script {pin target} {expr {![dict exists $clock_peers $pin]}}]
stage_log "[pad_hold $own_targets $setup_target] hold buffers at the ECO's endpoints"
place_new_cells
check_supplies
route_touched eco.routed

# a second round on the extracted wires, where an endpoint still misses the hold margin
set misses 0
dict for {endpoint target} $hold_targets {
  if {[get_property [endpoint_object $endpoint] slack_min] < $target} {
    incr misses
  }
}
if {$misses > 0} {
  set ::touched [dict create]
  global_route -start_incremental
  stage_log "[pad_hold $hold_targets $setup_target] more hold buffers"
  place_new_cells
  route_touched eco.repaired
}

# fill the rows again and write the final database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
stage_log "ECO: [llength $added] cells added, [llength $removed] removed"

# list the ECO's cells
set changes [open $::build/reports/eco.changes.rpt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $changes "removed $entry"
}
close $changes
report_stage_timing final
save_stage final
save_def final
write_spef $::build/final.spef
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::build/final.v
