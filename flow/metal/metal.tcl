# Metal-only change stage

source $::env(FLOW_DIR)/common.tcl

# open the routed base
read_libraries
read_db $::env(METAL_BASE_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set radius $::env(METAL_RADIUS)
source $::env(METAL_CONE)
file mkdir $::build/reports

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# worst setup and hold slack of each corner
proc corner_slacks {} {
  set slacks {}
  foreach corner [sta::corners] {
    set name [$corner name]
    if {$name eq "default"} {
      continue
    }
    lappend slacks $name [worst_slack -max -corner $name] [worst_slack -min -corner $name]
  }
  return $slacks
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

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# where a net comes from: its driver, or its port
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# the nets that carry the same signal through the base's buffer trees
proc copies_of {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || [regexp {^spare} [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  # a port that has a buffer is joined behind it
  if {[llength $found] > 1 && [llength [$net getBTerms]] > 0} {
    set found [lrange $found 1 end]
  }
  return $found
}

# clock port behind a clock pin's net, through the tree's buffers and inverters
set clock_roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set ::clock_roots $start $root
  return $root
}

# The database escapes the brackets of a name that the netlist writes plainly.
proc plain {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# registers by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![regexp {^spare} [$inst getName]]} {
    dict set registers [lindex [split [plain [$inst getName]] "$"] 0] $inst
  }
}

# Spare groups and their free cells. A gate is free while every input is on its group's tie
# net and its output is open, and a flop while its D is on the tie net.
set group_ties [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    continue
  }
  set tie [$block findNet "spare${group}_tie_lo"]
  if {$tie eq "NULL"} {
    error "spare group $group has no tie net spare${group}_tie_lo"
  }
  if {$kind eq "tie"} {
    dict set group_ties $group $tie
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($kind ne "flop" || [[$iterm getMTerm] getName] eq "D")} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$tie getName]} {
        set is_free 0
      }
    }
    if {[$iterm isOutputSignal] && $kind ne "flop" && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
stage_log "[dict size $group_ties] spare groups, [llength [concat {*}[dict values $free]]] free spare cells"

proc group_of {inst} {
  regexp {^spare(\d+)_} [$inst getName] -> group
  return $group
}

proc nearest_tie {place} {
  set best NULL
  set best_distance 1e9
  dict for {group tie} $::group_ties {
    set distance [distance_um $place [net_place $tie]]
    if {$distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return $best
}

# The flop that synthesis maps to is the scan swap's twin of the spare flop.
set flop_twins [dict create]
foreach {flop twin} $::env(SCAN_TWINS) {
  dict set flop_twins $flop $twin
}

# items of the change: the new registers and gates, each with its cell and inputs
set items [dict create]
foreach flop $metal_flops {
  lassign $flop name master clock
  if {![dict exists $flop_twins $master]} {
    error "new register $name is a $master, which has no scan twin among the spares"
  }
  dict set items "flop $name" [dict create master [dict get $flop_twins $master] clock $clock inputs {}]
}
foreach gate $metal_gates {
  lassign $gate name master
  dict set items "gate $name" [dict create master $master inputs {}]
}

proc source_item {source} {
  switch [lindex $source 0] {
    gate { return "gate [lindex $source 1]" }
    new_register { return "flop [lindex $source 1]" }
  }
  return ""
}

# A constant 1 comes from a free inverter, whose input stays on its group's tie net.
set high 0
proc read_source {source} {
  if {$source ne {constant 1}} {
    return $source
  }
  set name "tie_high_[incr ::high]"
  dict set ::items "gate $name" [dict create master INVx1_ASAP7_75t_R inputs {{A {constant 0}}}]
  return [list gate $name Y]
}

proc add_input {key pin source} {
  dict set ::items $key inputs [concat [dict get $::items $key inputs] [list [list $pin $source]]]
}

foreach connection $metal_connections {
  add_input "gate [lindex $connection 0]" [lindex $connection 1] [read_source [lrange $connection 2 end]]
}
set sinks {}
foreach sink $metal_sinks {
  lassign $sink kind name pin
  lappend sinks [list $kind $name $pin [read_source [lrange $sink 3 end]]]
}

# the base object that a source names, and the net behind it
proc base_net {source} {
  lassign $source kind name pin
  switch $kind {
    port {
      set bterm [find_port $name]
      if {$bterm eq "NULL"} {
        error "no port $name in the base"
      }
      return [$bterm getNet]
    }
    register {
      if {![dict exists $::registers $name]} {
        error "no register $name in the base"
      }
      return [[[dict get $::registers $name] findITerm $pin] getNet]
    }
    data {
      if {![dict exists $::registers $name]} {
        error "no register $name in the base"
      }
      return [[[dict get $::registers $name] findITerm D] getNet]
    }
    before {
      # The net of a register's pin from ahead of the buffers that serve that pin alone, such
      # as a hold buffer, so that a gate spliced there takes their delay's place.
      if {![dict exists $::registers $name]} {
        error "no register $name in the base"
      }
      set net [[[dict get $::registers $name] findITerm $pin] getNet]
      while {[llength [loads_of $net]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [regexp {^spare} [[$driver getInst] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      return $net
    }
    cell {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the base"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

# the sink's object in the base
proc sink_place {sink} {
  lassign $sink kind name pin
  if {$kind eq "port"} {
    return [net_place [[find_port $name] getNet]]
  }
  if {[dict exists $::items "flop $name"]} {
    set item [dict get $::items "flop $name"]
    if {[dict exists $item place]} {
      return [dict get $item place]
    }
    return {}
  }
  if {![dict exists $::registers $name]} {
    error "no register $name in the base"
  }
  return [centre [dict get $::registers $name]]
}

# Place each item where the pins it joins lie: its sources, and the items and sinks it feeds.
proc source_place {source} {
  set item [source_item $source]
  if {$item ne ""} {
    if {[dict exists $::items $item place]} {
      return [dict get $::items $item place]
    }
    return {}
  }
  if {[lindex $source 0] eq "constant"} {
    return {}
  }
  return [net_place [base_net $source]]
}

# A gate stands beside the nets it reads, so that the logic of a change takes no long wire from
# the base, and a long wire runs from the change's own output, where the repair can buffer it.
# A gate that reads nothing of the base, and a spliced gate, stand at what they drive. New
# flip-flops spread along the route between their ends.
proc item_anchors {key} {
  set inputs {}
  foreach input [dict get $::items $key inputs] {
    if {[lindex $input 1 0] ne "constant"} {
      lappend inputs [source_place [lindex $input 1]]
    }
  }
  set loads {}
  dict for {other item} $::items {
    foreach input [dict get $item inputs] {
      if {[source_item [lindex $input 1]] eq $key && [dict exists $item place]} {
        lappend loads [dict get $item place]
      }
    }
  }
  # a new register's input is counted above, among the items' inputs
  set base_loads {}
  foreach sink $::sinks {
    if {[source_item [lindex $sink 3]] eq $key
        && !([lindex $sink 0] eq "register" && [dict exists $::items "flop [lindex $sink 1]"])} {
      lappend base_loads [sink_place $sink]
    }
  }
  set inputs [lsearch -all -inline -not -exact $inputs {}]
  set loads [lsearch -all -inline -not -exact [concat $loads $base_loads] {}]
  set base_loads [lsearch -all -inline -not -exact $base_loads {}]

  if {[lindex $key 0] eq "flop"} {
    return [concat $inputs $loads]
  }
  if {[regexp {^gate splice\d+$} $key]} {
    return $base_loads
  }
  if {[llength $inputs] > 0} {
    return $inputs
  }
  return $loads
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# the inputs of the new registers are sinks too
foreach sink $sinks {
  lassign $sink kind name pin source
  if {$kind eq "register" && [dict exists $items "flop $name"]} {
    add_input "flop $name" $pin $source
  }
}

set everything {}
foreach sink $sinks {
  set place [sink_place $sink]
  if {$place ne ""} {
    lappend everything $place
  }
}
dict for {key item} $items {
  foreach input [dict get $item inputs] {
    if {[source_item [lindex $input 1]] eq ""} {
      set place [source_place [lindex $input 1]]
      if {$place ne ""} {
        lappend everything $place
      }
    }
  }
}
if {[dict size $items] > 0 && [llength $everything] == 0} {
  error "the change joins no pin of the base"
}
dict for {key item} $items {
  dict set items $key place [mean $everything]
}
for {set round 0} {$round < 200} {incr round} {
  dict for {key item} $items {
    set anchors [item_anchors $key]
    if {[llength $anchors] > 0} {
      dict set items $key place [mean $anchors]
    }
  }
}

# the point that each item serves, for the reasons below
proc point_of {key} {
  foreach sink $::sinks {
    if {[source_item [lindex $sink 3]] eq $key} {
      return [lindex $sink 1]
    }
  }
  dict for {other item} $::items {
    foreach input [dict get $item inputs] {
      if {[source_item [lindex $input 1]] eq $key} {
        return [point_of $other]
      }
    }
  }
  return [lindex $key 1]
}

# Map each item onto the nearest free spare of its cell, flops first, within the radius of
# where its pins lie. Nothing is changed before every item has its spare.
proc nearest_free {master place {clock ""}} {
  set best NULL
  set best_distance 1e9
  if {![dict exists $::free $master]} {
    return [list NULL 1e9]
  }
  foreach inst [dict get $::free $master] {
    if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      continue
    }
    set distance [distance_um $place [centre $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc take_free {master inst} {
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
}

set order {}
dict for {key item} $items {
  if {[lindex $key 0] eq "flop"} {
    lappend order $key
  }
}
set queue {}
foreach sink $sinks {
  set item [source_item [lindex $sink 3]]
  if {$item ne "" && [lsearch $queue $item] < 0} {
    lappend queue $item
  }
}
dict for {key item} $items {
  if {[lindex $key 0] eq "flop"} {
    foreach input [dict get $item inputs] {
      set next [source_item [lindex $input 1]]
      if {$next ne "" && [lsearch $queue $next] < 0} {
        lappend queue $next
      }
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue key]
  if {[lsearch $order $key] < 0} {
    lappend order $key
  }
  foreach input [dict get $items $key inputs] {
    set next [source_item [lindex $input 1]]
    if {$next ne "" && [lsearch $order $next] < 0 && [lsearch $queue $next] < 0} {
      lappend queue $next
    }
  }
}
dict for {key item} $items {
  if {[lsearch $order $key] < 0} {
    lappend order $key
  }
}

set reasons {}
set used {}
foreach key $order {
  set item [dict get $items $key]
  set master [dict get $item master]
  set anchors [item_anchors $key]
  set place [expr {[llength $anchors] > 0 ? [mean $anchors] : [dict get $item place]}]
  dict set items $key place $place
  set clock [expr {[dict exists $item clock] ? [dict get $item clock] : ""}]
  lassign [nearest_free $master $place $clock] spare distance
  if {$spare eq "NULL" || $distance > $radius} {
    set what [expr {$clock ne "" ? "$master on $clock" : $master}]
    if {$spare eq "NULL"} {
      set text "point [point_of $key]: [lindex $key 0] [lindex $key 1] needs $what and no spare group has a free one"
    } else {
      set text [format "point %s: %s %s needs %s; the nearest free one, %s, lies %.1f um from the pins it joins (radius %s um)" \
        [point_of $key] [lindex $key 0] [lindex $key 1] $what [$spare getName] $distance $radius]
    }
    lappend reasons $text
    continue
  }
  take_free $master $spare
  dict set items $key spare $spare
  dict set items $key place [centre $spare]
  lappend used [list $key $spare $distance]
}

# Each revision bit's net sits on the tie-high or the tie-low of its pair, and a new value moves
# it to the other one.
set revision_moves {}
if {[llength $metal_revision] > 0} {
  set holder [lindex $metal_revision 0]
  foreach {bit value} [lrange $metal_revision 1 end] {
    set high [find_inst "$holder/tie_hi_$bit"]
    set low [find_inst "$holder/tie_lo_$bit"]
    if {$high eq "NULL" || $low eq "NULL"} {
      lappend reasons "revision bit $bit: no tie pair $holder/tie_hi_$bit and tie_lo_$bit in the base"
      continue
    }
    set joined [expr {[[$high findITerm H] getNet] ne "NULL"}]
    if {$joined == ([[$low findITerm L] getNet] ne "NULL")} {
      lappend reasons "revision bit $bit: its net is joined to both or neither of its ties"
      continue
    }
    if {$joined != $value} {
      lappend revision_moves [list $bit $value $high $low]
    }
  }
}
# A level whose own sources do not change is still timed and written again, so that the top
# takes a bank's changed views with nothing of its own changed.
if {[dict size $items] == 0 && [llength $sinks] == 0 && [llength $revision_moves] == 0 && [llength $reasons] == 0} {
  stage_log "no point and no revision bit change at this level"
}

if {[llength $reasons] > 0} {
  set report [open $::build/reports/metal.stop.rpt w]
  foreach text $reasons {
    puts $report $text
    stage_log "STOP $text"
  }
  close $report
  error "metal-only change stopped on [llength $reasons] reasons, listed in $::build/reports/metal.stop.rpt; nothing was changed"
}
stage_log "every new cell has a spare: [llength $used] spares within $radius um"

# time the base as it stands
set_wire_estimate
extract_wires base
read_flow_constraints
report_stage_timing base

# record of the change
set touched [dict create]
set changes [open $::build/reports/metal.changes.rpt w]
puts $changes [format "%-28s %-22s %-40s %s" spare cell role distance_um]
foreach entry $used {
  lassign $entry key spare distance
  puts $changes [format "%-28s %-22s %-40s %.1f" [$spare getName] [[$spare getMaster] getName] $key $distance]
  stage_log [format "%s takes %s, %.1f um from its pins" [$spare getName] $key $distance]
}

# Spares and their tie nets are dont_touch: free them while they are rewired.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $old
}

# the net of a source, the copy nearest to the pin that takes it
proc source_net {source place tie} {
  set item [source_item $source]
  if {$item ne ""} {
    set spare [dict get $::items $item spare]
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  if {[lindex $source 0] eq "constant"} {
    return [expr {$tie ne "NULL" ? $tie : [nearest_tie $place]}]
  }
  if {[lindex $source 0] eq "before"} {
    return [base_net $source]
  }
  set best NULL
  set best_distance 1e18
  foreach net [copies_of [base_net $source]] {
    set distance [distance_um $place [net_place $net]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set before [corner_slacks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental

# give each used gate's output a net of its own, while a flop keeps its output on its chain
foreach entry $used {
  lassign $entry key spare
  if {[lindex $key 0] eq "gate"} {
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [odb::dbNet_create $block "[$spare getName]_[[$iterm getMTerm] getName]"]
        $spare setDoNotTouch 0
        $iterm connect $net
        $spare setDoNotTouch 1
        dict set touched [$net getName] 1
      }
    }
  }
}

# join each spare's inputs to its sources
foreach entry $used {
  lassign $entry key spare
  set tie [$block findNet "spare[group_of $spare]_tie_lo"]
  foreach input [dict get $items $key inputs] {
    lassign $input pin source
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$spare getName] has no pin $pin"
    }
    set net [source_net $source [centre $spare] $tie]
    if {[$net getName] ne [$tie getName]} {
      rewire $iterm $net
    }
  }
}

# move each point's pin to its new cone
set old_nets {}
foreach sink $sinks {
  lassign $sink kind name pin source
  if {$kind eq "port"} {
    set bterm [find_port $name]
    set old [$bterm getNet]
    set net [source_net $source [sink_place $sink] NULL]
    $bterm disconnect
    $bterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    lappend old_nets [$old getName]
    stage_log "port $name moves from [$old getName] to [$net getName]"
    continue
  }
  if {[dict exists $items "flop $name"]} {
    continue
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  set net [source_net $source [sink_place $sink] NULL]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
    continue
  }
  set old [rewire $iterm $net]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  stage_log "$name/$pin moves to [$net getName]"
}

# move the revision bits that change
foreach move $revision_moves {
  lassign $move bit value high low
  if {$value} {
    set net [rewire [$low findITerm L] NULL]
    rewire [$high findITerm H] $net
  } else {
    set net [rewire [$high findITerm H] NULL]
    rewire [$low findITerm L] $net
  }
  puts $changes "revision bit $bit to $value on [$net getName]"
  stage_log "revision bit $bit to $value"
}

# Tie the inputs of gates that drive nothing any more to the nearest spare group's tie net,
# back through their cones, and leave them in place. Registers, macros, clock gates, ties
# and spares stay as they are.
puts $changes "\ndead gates, inputs tied"
set dead {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_register $inst] || [regexp {^(ICG|TIE)} $master]
      || [regexp {^spare} [$inst getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other [$iterm getNet]
      if {[llength [$other getBTerms]] > 0 || [llength [loads_of $other]] > 0} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set tie [nearest_tie [centre $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[rewire $iterm $tie] getName]
    }
  }
  $driver disconnect
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  lappend dead [$inst getName]
  puts $changes "[$inst getName] $master [$tie getName]"
}
stage_log "[llength $dead] dead gates tied"

# reroute the touched nets: their old wires go, and the router joins them again
proc reroute {name} {
  set count 0
  foreach net_name [dict keys $::touched] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  stage_log "$count nets to route again"
  global_route -end_incremental
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  set drc $::build/reports/$name.drc.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc
  if {[file exists $drc] && [file size $drc] > 0} {
    set file [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$violations > 0} {
      error "$violations routing violations after the change, see $drc"
    }
  }
  extract_wires $name
  report_stage_timing $name
  return $count
}


set rerouted [dict create]
foreach name [dict keys $touched] {
  dict set rerouted $name 1
}
reroute metal.routed

# register pins that the rerouted nets reach
proc change_endpoints {} {
  set pins [dict create]
  foreach net_name [dict keys $::rerouted] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [regexp {^spare\d+_tie_lo$} $net_name]} {
      continue
    }
    foreach iterm [loads_of $net] {
      if {[is_register [$iterm getInst]]} {
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
      }
    }
  }
  return $pins
}

# nets that a spare of the change drives
proc changed_nets {} {
  set nets {}
  foreach name [dict keys $::rerouted] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [regexp {^spare\d+_tie_lo$} $name]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^spare} [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# distance from a net's driver to its farthest load
proc net_span {net} {
  set driver [driver_of $net]
  set span 0
  foreach iterm [loads_of $net] {
    set span [expr {max($span, [distance_um [centre [$driver getInst]] [centre [$iterm getInst]]])}]
  }
  return $span
}

proc worst_load_slew {net} {
  set worst 0
  foreach iterm [loads_of $net] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Put the nearest free spare buffer to a place in front of the loads of a net that lie farther
# from its driver than the buffer, and return the buffer.
proc splice_buffer {net place} {
  lassign [nearest_free BUFx4_ASAP7_75t_R $place] spare distance
  if {$spare eq "NULL" || $distance > $::radius} {
    lassign [nearest_free BUFx2_ASAP7_75t_R $place] spare distance
  }
  if {$spare eq "NULL" || $distance > $::radius} {
    return NULL
  }
  take_free [[$spare getMaster] getName] $spare
  set driver [centre [[driver_of $net] getInst]]
  set reach [distance_um $driver [centre $spare]]
  set output [odb::dbNet_create $::block "[$spare getName]_Y"]
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $output
  $spare setDoNotTouch 1
  dict set ::touched [$output getName] 1
  foreach iterm [loads_of $net] {
    if {[distance_um $driver [centre [$iterm getInst]]] > $reach} {
      rewire $iterm $output
    }
  }
  rewire [$spare findITerm A] $net
  return $spare
}

# report the worst setup path to each endpoint of the change
proc report_change_paths {name} {
  set report $::build/reports/$name.change.rpt
  file delete $report
  dict for {pin iterm} [change_endpoints] {
    report_checks -to [sta::db_to_sta_pin $iterm] -path_delay max -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $report
  }
}

proc change_worst_setup {} {
  set worst 1e9
  dict for {pin iterm} [change_endpoints] {
    set paths [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay max]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Repair setup and slew of the change with free spare buffers. A changed net whose loads see
# more slew than the target, or that carries the longest unrepaired wire of a path of the
# change below the setup margin, gets a buffer beside its driver and one every repeater
# distance towards its farthest load. The touched nets are routed again after each round.
#
# A net that a repair buffer drives is split again for slew alone, halfway to its farthest
# load. Splitting it for setup costs more than it gains, because a spare BUFx4 takes some
# 60 ps of its own at SS, more than the wire delay saved on a repeater segment. A round that
# leaves the change's worst setup slack lower than before and under the margin ends the repair.
set setup_margin $::env(METAL_SETUP_MARGIN)
set max_slew $::env(METAL_MAX_SLEW)
set repair_buffers {}
puts $changes "\nsetup and slew buffers"
report_change_paths metal.routed
set change_setup [change_worst_setup]
for {set round 1} {$round <= $::env(METAL_REPAIR_ROUNDS)} {incr round} {
  set wanted [dict create]
  foreach net [changed_nets] {
    set slew [worst_load_slew $net]
    if {$slew > $max_slew} {
      dict set wanted [$net getName] [format "slew %.1f ps" $slew]
    }
  }
  dict for {pin iterm} [change_endpoints] {
    set paths [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay max]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $setup_margin} {
      continue
    }
    set longest ""
    set longest_span 0
    foreach point [get_property [lindex $paths 0] points] {
      set object [sta::sta_to_db_pin [get_property $point pin]]
      if {$object eq "NULL" || ![$object isOutputSignal] || [$object getNet] eq "NULL"} {
        continue
      }
      set net [$object getNet]
      if {[lsearch -exact $repair_buffers [[$object getInst] getName]] >= 0} {
        continue
      }
      if {[lsearch -exact [changed_nets] $net] >= 0 && [net_span $net] > max($longest_span, $::env(METAL_BUFFER_SPAN))} {
        set longest $net
        set longest_span [net_span $net]
      }
    }
    if {$longest eq ""} {
      stage_log [format "no unrepaired changed net over %s um on the path to %s, whose setup slack is %.1f ps" \
        $::env(METAL_BUFFER_SPAN) $pin $slack]
      continue
    }
    if {![dict exists $wanted [$longest getName]]} {
      dict set wanted [$longest getName] [format "setup %.1f ps at %s" $slack $pin]
    }
  }
  if {[dict size $wanted] == 0} {
    break
  }
  set ::touched [dict create]
  global_route -start_incremental
  dict for {name reason} $wanted {
    set net [$block findNet $name]
    set span [net_span $net]
    set driver [[driver_of $net] getInst]
    set from [centre $driver]
    set far $from
    foreach iterm [loads_of $net] {
      if {[distance_um $from [centre [$iterm getInst]]] > [distance_um $from $far]} {
        set far [centre [$iterm getInst]]
      }
    }

    if {[lsearch -exact $repair_buffers [$driver getName]] >= 0} {
      set places [list [mean [list $from $far]]]
    } else {
      set count [expr {max(1, int(ceil($span / $::env(METAL_REPEATER_UM))))}]
      set places {}
      for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        lappend places [list [expr {round([lindex $from 0] + $share * ([lindex $far 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $share * ([lindex $far 1] - [lindex $from 1]))}]]
      }
    }
    set current $net
    foreach place $places {
      set spare [splice_buffer $current $place]
      if {$spare eq "NULL"} {
        error [format "no free spare buffer within %s um of a point on %s (%s)" $radius $name $reason]
      }
      lappend repair_buffers [$spare getName]
      puts $changes [format "%s %s %s %s, %.1f um span" [$spare getName] [[$spare getMaster] getName] $name $reason $span]
      stage_log [format "%s on %s: %s" [$spare getName] $name $reason]
      set current [[$spare findITerm Y] getNet]
    }
  }
  foreach name [dict keys $touched] {
    dict set rerouted $name 1
  }
  reroute metal.repair$round
  report_change_paths metal.repair$round

  # compare the round with the one before
  set previous $change_setup
  set change_setup [change_worst_setup]
  puts $changes [format "round %d: worst setup slack of the change %.1f ps, %.1f ps before" $round $change_setup $previous]
  stage_log [format "repair round %d: worst setup slack of the change %.1f ps, %.1f ps before" $round $change_setup $previous]
  if {$change_setup < $previous && $change_setup < $setup_margin} {
    stage_log "repair round $round made the change slower, so the repair stops"
    set wanted [dict create]
    break
  }
}
if {[dict size $wanted] > 0} {
  stage_log "setup and slew repair left [dict size $wanted] nets after $::env(METAL_REPAIR_ROUNDS) rounds"
}

# Repair hold with free spare buffers alone, spliced in front of each endpoint that misses:
# the change's own endpoints by the flow's hold margin, every other one below zero.
set hold_margin $::env(HOLD_MARGIN)
set setup_keep $::env(METAL_SETUP_KEEP)
puts $changes "\nhold buffers"
set hold_buffers 0
for {set round 1} {$round <= $::env(METAL_HOLD_ROUNDS)} {incr round} {
  set own [change_endpoints]
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property $end slack]
    if {$slack < 0 || [dict exists $own $pin]} {
      lappend misses [list $pin $iterm $slack [get_property [get_property $end endpoint] slack_max]]
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  set ::touched [dict create]
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss pin iterm slack setup
    if {$setup < $setup_keep} {
      stage_log [format "no hold buffer at %s: hold %.1f ps, setup %.1f ps" $pin $slack $setup]
      continue
    }
    set place [centre [$iterm getInst]]
    lassign [nearest_free BUFx2_ASAP7_75t_R $place] spare distance
    lassign [nearest_free BUFx4_ASAP7_75t_R $place] larger larger_distance
    if {$larger_distance < $distance} {
      set spare $larger
      set distance $larger_distance
    }
    if {$spare eq "NULL" || $distance > $radius} {
      error [format "no free spare buffer within %s um of %s, whose hold slack is %.1f ps" $radius $pin $slack]
    }
    take_free [[$spare getMaster] getName] $spare
    set net [$iterm getNet]
    set output [odb::dbNet_create $block "[$spare getName]_Y"]
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $output
    $spare setDoNotTouch 1
    rewire [$spare findITerm A] $net
    rewire $iterm $output
    incr hold_buffers
    puts $changes [format "%s %s %s hold %.1f ps setup %.1f ps %.1f um" [$spare getName] \
      [[$spare getMaster] getName] $pin $slack $setup $distance]
    stage_log [format "%s in front of %s: hold %.1f ps, setup %.1f ps" [$spare getName] $pin $slack $setup]
  }
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    break
  }
  foreach name [dict keys $touched] {
    dict set rerouted $name 1
  }
  reroute metal.hold$round
}

# the change's record: rerouted nets, then slack before and after at each corner
puts $changes "\nrerouted nets"
foreach name [lsort [dict keys $rerouted]] {
  puts $changes $name
}
close $changes
set after [corner_slacks]
set report [open $::build/reports/metal.timing.rpt w]
puts $report [format "%-8s %12s %12s %12s %12s" corner setup_before setup_after hold_before hold_after]
foreach {corner setup hold} $before {corner_after setup_after hold_after} $after {
  puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner $setup $setup_after $hold $hold_after]
}
close $report

# slack of the change's own endpoints at each corner
set report [open $::build/reports/metal.endpoints.rpt w]
puts $report [format "%-56s %-6s %10s %10s" endpoint corner setup_ps hold_ps]
proc path_slack {object delay corner} {
  set paths [find_timing_paths -to $object -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

dict for {pin iterm} [change_endpoints] {
  set object [sta::db_to_sta_pin $iterm]
  foreach corner [sta::corners] {
    set name [$corner name]
    if {$name ne "default"} {
      puts $report [format "%-56s %-6s %10s %10s" $pin $name [path_slack $object max $name] [path_slack $object min $name]]
    }
  }
}
close $report
stage_log "metal-only change: [llength $used] spares used, [llength $repair_buffers] setup and slew buffers, $hold_buffers hold buffers, [llength $dead] dead gates tied, [dict size $rerouted] nets rerouted"

# A change may not leave a corner with negative slack that the base did not have.
foreach {corner setup hold} $before {corner_after setup_after hold_after} $after {
  if {$setup_after < min(0, $setup) || $hold_after < min(0, $hold)} {
    error [format "the change leaves %s with %.1f ps of setup and %.1f ps of hold (base %.1f and %.1f), see reports/metal.timing.rpt" \
      $corner $setup_after $hold_after $setup $hold]
  }
}

check_supplies
report_stage_timing final
save_stage final
save_def final
write_spef $::build/final.spef
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::build/final.v
