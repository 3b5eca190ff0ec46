# Causes of the open items of release 3.0

proc fail {text} {
  puts "causes: FAIL, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

set scope [setting CAUSES_SCOPE]
set corner [setting CAUSES_CORNER]
set output [setting CAUSES_OUT]
if {$scope ni {top reads enables view}} {
  fail "unknown scope $scope"
}
puts "causes: $scope at $corner"

# Records go to a temporary file that replaces the output once the last one is written.
file mkdir [file dirname $output]
set records [open $output.next w]
set details [open [setting CAUSES_DETAILS] w]
proc record {args} {
  puts $::records [join $args \t]
}

proc ps {value} {
  return [format %.1f $value]
}

# read the level as its sign-off timed it
foreach lib [setting CAUSES_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting CAUSES_ODB]]
set spef [need_file [setting CAUSES_SPEF]]
set divider /
set file [open $spef]
for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
  regexp {^\*DIVIDER\s+(\S)} $text -> divider
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [need_file [setting CAUSES_SDC]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One path in full, and its points as {pin master time incr slew cap x y} on the data side and
# the capture clock's last pin, uncertainty, pessimism, library time and slack.
proc path_points {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 3 -fields {slew cap}
  set text [sta::redirect_string_end]
  puts $::details $text
  set points {}
  set side launch
  set capture {}
  set numbers {}
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (uncertainty|reconvergence pessimism)} $line -> incr time what]} {
      dict set numbers $what $incr
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> incr time]} {
      dict set numbers library $incr
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set numbers slack $slack
      continue
    }
    # fields: [fanout] [cap] slew incr time edge pin (master)
    if {![regexp {^\s*(.*?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> head incr time pin master]} {
      continue
    }
    set fields [regexp -all -inline {[-0-9.]+} $head]
    set slew [lindex $fields end]
    set cap [expr {[llength $fields] >= 2 ? [lindex $fields end-1] : ""}]
    if {$side eq "capture"} {
      set capture [list $pin $master $time]
      continue
    }
    lassign [pin_location $pin] x y
    lappend points [list $pin $master $time $incr $slew $cap $x $y]
  }
  if {[llength $points] == 0 || ![dict exists $numbers slack]} {
    fail "no path for $args"
  }
  return [list $points $capture $numbers]
}

# place of a pin in um, the centre of its box
proc pin_location {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set iterm [$::block findITerm "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  }
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
      return {- -}
    }
    set box [$port getBBox]
  }
  return [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
}

# the layout's pin of a timer's pin name, whose brackets the layout may keep escaped
proc layout_pin {name} {
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set iterm [$::block findITerm $form]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  fail "no pin $name in the layout"
}

proc threshold {master} {
  foreach {tag name} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$tag $master]} {
      return $name
    }
  }
  return -
}

# Walk from a driven net through buffers alone, as {buffers loads}.
proc buffers_after {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $buffers $loads]
}

# Walk back from a load pin through buffers alone, as {buffers driver}, with no driver at a port.
proc buffers_before {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while 1 {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list $buffers ""]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $buffers $driver]
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# sum of the increments of the named buffers' output pins on a path
proc buffer_delay {points buffers} {
  set sum 0.0
  set previous 0.0
  foreach point $points {
    lassign $point pin master time incr
    set inst [file dirname $pin]
    if {$inst in $buffers} {
      set sum [expr {$sum + $time - $previous}]
    }
    set previous $time
  }
  return $sum
}

# bank outputs at the top: hold paths to the row taps and the buffers on them
proc top_outputs {} {
  set pins 0
  set untimed 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank [$inst getName]
    set clock_pin [get_pins $bank/clk]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      lassign [buffers_after [$iterm getNet]] buffers loads
      set repair [lsearch -all -inline -regexp $buffers {^hold[0-9]+$}]
      set padding [lsearch -all -inline -glob $buffers bank_output_hold*]
      set registers [lsearch -all -inline -regexp $loads {/(D|SI)$}]
      if {[llength $registers] == 0} {
        set registers $loads
      }
      # the scan outputs reach only scan inputs, which the functional mode leaves untimed
      if {[llength [find_timing_paths -through [get_pins $bank/$port] -path_delay min]] == 0} {
        record untimed $bank $port [join $registers ,]
        incr untimed
        continue
      }
      lassign [path_points -through [get_pins $bank/$port] -path_delay min] points capture numbers
      set clock_time {}
      set pin_time {}
      foreach point $points {
        lassign $point pin master time
        if {$pin eq "$bank/clk"} {
          set clock_time $time
        }
        if {$pin eq "$bank/$port"} {
          set pin_time $time
        }
      }
      if {$clock_time eq "" || $pin_time eq "" || $capture eq ""} {
        fail "the hold path through $bank/$port has no bank clock, pin or capture clock"
      }
      set delay [buffer_delay $points [concat $repair $padding]]
      set repair_delay [buffer_delay $points $repair]
      record output $bank $port [lindex $registers 0] [llength $padding] [llength $repair] \
        [ps $clock_time] [ps [expr {$pin_time - $clock_time}]] [ps [lindex $capture 2]] \
        [ps [dict get $numbers {reconvergence pessimism}]] [ps [dict get $numbers library]] \
        [ps [dict get $numbers slack]] [ps [expr {[dict get $numbers slack] - $repair_delay}]] \
        [ps [expr {[dict get $numbers slack] - $delay}]]
      incr pins
    }
  }
  if {$pins == 0} {
    fail "no bank output reaches a register"
  }
  puts "causes: $pins bank outputs timed, $untimed without a timed path"
}

# worst path of each SRAM to its E5 registers, stage by stage
proc sram_reads {} {
  set srams [get_cells -filter "ref_name == fakeram_256x64" *]
  if {[llength $srams] != 4} {
    fail "found [llength $srams] SRAMs, expected 4"
  }
  foreach sram $srams {
    set name [string map {\\ {}} [get_full_name $sram]]
    regexp {g_way\[([0-9]+)\]} $name -> way
    lassign [path_points -from $sram -path_delay max] points capture numbers
    set clock_time {}
    set read_time {}
    set previous {}
    foreach point $points {
      lassign $point pin master time incr slew cap x y
      set pin [string map {\\ {}} $pin]
      if {$pin eq "$name/clk"} {
        set clock_time $time
      }
      if {[string first $name/rd_out $pin] == 0} {
        set read_time $time
      }
      if {$read_time eq ""} {
        continue
      }
      set distance -
      lassign $previous px py
      if {$previous ne "" && $x ne "-" && $px ne "-"} {
        set distance [format %.2f [expr {abs($x - $px) + abs($y - $py)}]]
      }
      set previous [list $x $y]
      record read_stage $way $pin $master [threshold $master] [ps $incr] $slew $cap $x $y $distance
    }
    if {$clock_time eq "" || $read_time eq ""} {
      fail "the read path of way $way has no SRAM clock or read pin"
    }
    set data [expr {[lindex $points end 2] - $read_time}]
    record read $way [ps [dict get $numbers slack]] [ps $clock_time] [ps [expr {$read_time - $clock_time}]] \
      [ps $data] [lindex $capture 0] [ps [lindex $capture 2]] [ps [dict get $numbers {reconvergence pessimism}]] \
      [ps [dict get $numbers library]]
    puts "causes: way $way reads with [ps [dict get $numbers slack]] ps of setup"
  }
}

# cells of the parity and compare cones between each SRAM's read pins and its E5 registers
proc fanin_cells {iterm} {
  set seen {}
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] [$master getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $seen
}

proc read_cones {} {
  foreach kind {e5_tag_bad e5_entry_bad e5_match} {
    set registers [get_cells -quiet u_lookup.$kind*]
    if {[llength $registers] == 0} {
      fail "no E5 register u_lookup.$kind"
    }
    foreach register $registers {
      set name [get_full_name $register]
      regexp {\[([0-9]+)\]} $name -> way
      set counts {}
      dict for {cell master} [fanin_cells [layout_pin $name/D]] {
        set group [regsub {x[0-9p]+[a-z]*_ASAP7_75t_\w+$} $master ""]
        dict incr counts "$group [threshold $master]"
      }
      dict for {group count} $counts {
        record cone $kind $way {*}$group $count
      }
    }
  }
}

# hold into each SRAM's ce_in, with the buffers and the clock gate that share its driver
proc sram_enables {} {
  # give each enable's driver the named drive strength, for the trial of a weaker driver
  if {[info exists ::env(CAUSES_DRIVER_DRIVE)] && $::env(CAUSES_DRIVER_DRIVE) ne ""} {
    foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
      set name [get_full_name $sram]
      lassign [buffers_before [layout_pin $name/ce_in]] buffers driver
      set cell [get_cells [[$driver getInst] getName]]
      set master [get_property $cell ref_name]
      set weaker [regsub {x[0-9]+(_ASAP7)} $master "$::env(CAUSES_DRIVER_DRIVE)\\1"]
      if {$weaker ne $master} {
        replace_cell $cell $weaker
        puts "causes: [get_full_name $cell] $master to $weaker"
      }
    }
  }
  foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $sram]
    regexp {g_way\[([0-9]+)\]} $name -> way
    set iterm [layout_pin $name/ce_in]
    lassign [buffers_before $iterm] buffers driver
    if {$driver eq ""} {
      fail "no driver ahead of $name/ce_in"
    }
    set fanout 0
    foreach other [[$driver getNet] getITerms] {
      if {![$other isOutputSignal]} {
        incr fanout
      }
    }

    # find the SRAM's clock gate, if any, through the buffers ahead of its clock pin
    lassign [buffers_before [layout_pin $name/clk]] clock_buffers clock_driver
    set gate_clock -
    if {$clock_driver ne "" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
      set gate [$clock_driver getInst]
      set gate_clock [ps [get_property [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] arrival_min_rise]]
    }

    lassign [path_points -to [get_pins $name/ce_in] -path_delay min] points capture numbers
    set register -
    set register_clock -
    foreach point $points {
      lassign $point pin master time
      if {[string match */CLK $pin]} {
        set register [file dirname $pin]
        set register_clock [ps $time]
        break
      }
    }
    set delay [buffer_delay $points $buffers]
    set slack [dict get $numbers slack]
    record enable $way $register $register_clock [[$driver getInst] getName] \
      [[[$driver getInst] getMaster] getName] $fanout [llength $buffers] [ps $delay] \
      [ps [lindex $capture 2]] $gate_clock [ps [dict get $numbers {reconvergence pessimism}]] \
      [ps [dict get $numbers library]] [ps $slack] [ps [expr {$slack - $delay}]]
    puts "causes: way $way ce_in keeps [ps $slack] ps of hold with [llength $buffers] buffers"
  }
}

# earliest and latest arrival at each output port, for the partition's timing view
proc output_arrivals {} {
  record mean_arrival [ps [mean_clock_arrival clk]]
  foreach port [get_ports -filter "direction == output"] {
    set values {}
    foreach side {min max} {
      set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$path eq ""} {
        lappend values none
      } else {
        lappend values [format %.3f [expr {[$path data_arrival_time] * 1e12}]]
      }
    }
    record arrival [get_full_name $port] {*}$values
  }
}

switch $scope {
  top { top_outputs }
  reads {
    sram_reads
    read_cones
  }
  enables { sram_enables }
  view { output_arrivals }
}

close $::records
close $::details
file rename -force $output.next $output
puts "causes: wrote $output"
