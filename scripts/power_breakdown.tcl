# Power of a signed-off level, by instance and clock pin

foreach name {POWER_RUN POWER_LIBS POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_breakdown: $name is not set"
  }
}
set run $::env(POWER_RUN)
foreach file {layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc power/mode.sdc} {
  if {![file isfile $run/$file]} {
    error "power_breakdown: the run has no $file"
  }
}

proc progress {text} {
  puts "\[power\] $text"
  flush stdout
}

# load the typical cells and the run's own macro views
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
foreach lib [concat $::env(POWER_LIBS) $macro_libs] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the typical parasitics with the divider that the file declares
set spef $run/parasitics/TT.spef
set file [open $spef]
set divider ""
for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
  if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
    break
  }
}
close $file
if {$divider eq ""} {
  error "power_breakdown: no *DIVIDER line in the head of $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# take the run's port loads and drivers, in its units
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# find the run's clock ports in its mode constraints
set clock_ports {}
set file [open $run/power/mode.sdc]
while {[gets $file text] >= 0} {
  if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $text -> port]} {
    lappend clock_ports [string trim $port]
  }
}
close $file
if {[llength $clock_ports] == 0} {
  error "power_breakdown: no create_clock on a port in $run/power/mode.sdc"
}
progress "clock ports: $clock_ports"

# Read the activity file as data, one pin or port on each line, and stop at the code that
# follows the table. Names use dots for both the hierarchy and the pin.
set file [open $run/activity/activity.tcl]
set number 0
set trailer 0
while {[gets $file text] >= 0} {
  incr number
  if {[regexp {^set (?:"::so::activity\((.*)\)"|::so::activity\(([^\s"]*)\)) \{(\S+) (\S+)\}$} $text -> quoted plain density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      error "power_breakdown: activity line $number has no numbers: $text"
    }
    set name [expr {$quoted ne "" ? [subst -nocommands -novariables $quoted] : $plain}]
    set activity($name) [list $density $duty]
    continue
  }
  if {[string match "foreach *" $text]} {
    set trailer 1
    break
  }
  error "power_breakdown: activity line $number not understood: $text"
}
close $file
if {!$trailer || [array size activity] == 0} {
  error "power_breakdown: $run/activity/activity.tcl holds no activity table"
}
progress "activity: [array size activity] pins and ports"

proc dotted {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# annotate every pin and port that the table names
set annotated 0
set pins 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set name [dotted $pin]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [dotted $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr annotated
  }
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
      }
    }
  }
}
progress "annotated $annotated objects; $unannotated of $pins cell pins without activity"

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc master_of {inst} {
  return [[sta::sta_to_db_inst $inst] getMaster]
}

# Walk each clock from its port through buffers, inverters and clock gates. A register's clock
# pin, a macro's clock pin and any other load end the walk.
set clock_nets {}
set clock_cells {}
set clock_sinks {}
set queue {}
foreach port $clock_ports {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "power_breakdown: clock port $port drives no net"
  }
  set net [get_nets [[$term getNet] getName]]
  lappend queue [list $net $port -]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net clock gate
  set net_name [plain $net]
  if {[dict exists $clock_nets $net_name]} {
    continue
  }
  dict set clock_nets $net_name $clock
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set master [master_of $inst]
    set port [$pin liberty_port]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell eq "NULL" || $port eq "NULL"} {
      set kind other
    } elseif {[get_property $port is_register_clock]} {
      set kind register
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set kind tree
    } elseif {[get_property $port is_clock]} {
      set kind gate
    } else {
      set kind other
    }
    if {$kind in {tree gate}} {
      dict set clock_cells [plain $inst] [list $kind $clock $gate]
      set behind [expr {$kind eq "gate" ? [plain $inst] : $gate}]
      foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set next [$out net]
        if {$next ne "NULL"} {
          lappend queue [list $next $clock $behind]
        }
      }
    } else {
      dict set clock_sinks [plain $pin] [list $kind $clock $gate]
    }
  }
}
progress "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] buffers and gates, [dict size $clock_sinks] sinks"

# power of every leaf instance with the run's activity
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  set full($inst) [sta::instance_power $inst [sta::cmd_scene]]
}
progress "power with the run's activity: [llength $leaves] instances"

# Stop every pin off the clock nets, keeping its duty, so that what a cell still draws is the
# internal power of its clock pins. The duty stays because it weighs conditional power tables.
set stopped 0
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net ne "NULL" && [dict exists $clock_nets [plain $net]]} {
    continue
  }
  set name [dotted $pin]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin 0 [lindex $activity($name) 1]
    incr stopped
  }
}
foreach port [get_ports *] {
  set name [dotted $port]
  if {$name ni $clock_ports && [info exists activity($name)]} {
    sta::set_power_input_port_activity $port 0 [lindex $activity($name) 1]
    incr stopped
  }
}
foreach inst $leaves {
  set clocked($inst) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}
progress "power with only the clocks toggling: $stopped pins and ports stopped"

proc is_buffer {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $pin
  }
  return ""
}

# where a buffer chain starts: the driver beyond every buffer before it
proc chain_source {inst} {
  set seen {}
  while {1} {
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction==input"] 0]
    set net [expr {$input eq "" ? "NULL" : [$input net]}]
    if {$net eq "NULL"} {
      return "open"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      return [expr {$ports eq "" ? "open" : "port:[plain [lindex $ports 0]]"}]
    }
    set next [$driver instance]
    if {[is_buffer $next] && [plain $next] ni $seen} {
      lappend seen [plain $next]
      set inst $next
      continue
    }
    return [sink_kind $driver]
  }
}

# where a buffer chain ends: every load beyond the buffers after it
proc chain_loads {inst} {
  set loads {}
  foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [$out net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set next [$pin instance]
      if {[is_buffer $next]} {
        lappend loads {*}[chain_loads $next]
      } else {
        lappend loads [sink_kind $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend loads "port:[plain $port]"
    }
  }
  return [lsort -unique $loads]
}

# a pin as macro:PIN (with the instance), register:UNIT or logic:UNIT
proc sink_kind {pin} {
  set inst [$pin instance]
  if {[[master_of $inst] isBlock]} {
    return "macro:[plain $pin]"
  }
  set unit [lindex [split [plain $inst] ./] 0]
  foreach other [get_pins -quiet -of_objects $inst] {
    set port [$other liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      return "register:$unit"
    }
  }
  return "logic:$unit"
}

# write the report
set out [open $::env(POWER_REPORT) w]
puts $out "\[run\]"
puts $out "key\tvalue"
puts $out "run\t$run"
puts $out "design\t[$block getName]"
foreach port $clock_ports {
  if {![info exists activity($port)]} {
    error "power_breakdown: clock port $port has no activity"
  }
  puts $out "clock_density:$port\t[lindex $activity($port) 0]"
}
puts $out "activity_entries\t[array size activity]"
puts $out "cell_pins\t$pins"
puts $out "unannotated_pins\t$unannotated"

puts $out "\[instances\]"
puts $out "instance\tcell\ttype\tarea_um2\tregister\trepeater\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\toutput_density"
foreach inst $leaves {
  set master [master_of $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set register 0
  set output_density 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      set register 1
    }
  }
  # a register's output toggles, which bound how often its value changes
  if {$register} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set name [dotted $pin]
      if {[info exists activity($name)]} {
        set output_density [expr {max($output_density, [lindex $activity($name) 0])}]
      }
    }
  }
  puts $out [join [list [plain $inst] [$master getName] [$master getType] $area $register [is_repeater $inst] \
    {*}$full($inst) $clocked($inst) $output_density] \t]
}

puts $out "\[clock_cells\]"
puts $out "instance\trole\tclock\tgate"
dict for {name entry} $clock_cells {
  puts $out [join [list $name {*}$entry] \t]
}

puts $out "\[clock_sinks\]"
puts $out "pin\tkind\tclock\tgate"
dict for {name entry} $clock_sinks {
  puts $out [join [list $name {*}$entry] \t]
}

# Hold buffers by name: the router's hold repair (hold), the top's bank pin margins
# (bank_output_hold, bank_input_hold) and the reset synchronizers' (reset_hold).
puts $out "\[hold_buffers\]"
puts $out "instance\tcell\tsource\tloads"
set hold_count 0
foreach inst $leaves {
  set name [plain $inst]
  if {[regexp {^(hold|bank_output_hold|bank_input_hold|reset_hold)\d*$} $name]} {
    puts $out [join [list $name [[master_of $inst] getName] [chain_source $inst] [join [chain_loads $inst] " "]] \t]
    incr hold_count
  }
}
progress "hold buffers by name: $hold_count"

# activity of the clock gates' pins and of each macro's single-bit inputs
puts $out "\[activity\]"
puts $out "pin\tinstance\tcell\tdensity\tduty"
foreach inst $leaves {
  set master [master_of $inst]
  set gate [expr {[dict exists $clock_cells [plain $inst]] && [lindex [dict get $clock_cells [plain $inst]] 0] eq "gate"}]
  if {!$gate && ![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name [dotted $pin]
    if {[$pin is_pwr_gnd] || ![info exists activity($name)]} {
      continue
    }
    if {[$master isBlock] && ([get_property $pin direction] ne "input" || [string match {*\]} [get_full_name $pin]])} {
      continue
    }
    puts $out [join [list [plain $pin] [plain $inst] [$master getName] {*}$activity($name)] \t]
  }
}
puts $out "\[end\]"
close $out
progress "report written to $::env(POWER_REPORT)"
