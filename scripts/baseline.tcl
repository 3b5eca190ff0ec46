# Timing baselines of a finished layout

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "baseline: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "baseline: FAIL, $path is missing"
    exit 1
  }
  return $path
}

proc fail {text} {
  puts "baseline: FAIL, $text"
  exit 1
}

set script_folder [file dirname [file normalize [info script]]]
set scope [setting BASELINE_SCOPE]
set corner [setting BASELINE_CORNER]
set output [setting BASELINE_OUT]
if {$scope ni {bank top flat names}} {
  fail "unknown scope $scope"
}
if {![dict exists {SS max FF min} $corner]} {
  fail "corner $corner is neither SS (setup) nor FF (hold)"
}
set side [dict get {SS max FF min} $corner]
puts "baseline: $scope at $corner"

# Records go to a temporary file that replaces the output only once the last one is written, so
# that a run which stops leaves no partial table behind.
file mkdir [file dirname $output]
set records [open $output.next w]
set record_count 0
proc record {args} {
  puts $::records [join $args \t]
  incr ::record_count
}
record scope $scope $corner

# write times in ps, and none for a pin that no check reaches
proc ps {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.3f $value]
}

# A pin that a tie cell holds (the tag word's spare bit into the SRAM) carries no path.
proc pin_slack {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  return [ps [get_property $pin slack_$::side]]
}

proc port_name {pin} {
  set name [get_full_name $pin]
  return [string range $name [expr {[string last / $name] + 1}] end]
}

# group the bank's pins by interface, as its constraints do
set pin_groups {
  lookup input {lkp_*}
  release input {rel_grant rel_grant_port}
  table input {treq_grant}
  fill input {fill_valid fill_page* fill_entry*}
  update input {upd_valid upd_page* upd_entry*}
  control input {rst way_mask* sweep_start rsp_held*}
  scan input {scan_en scan_in*}
  result output {res_*}
  release output {rel_*}
  table output {treq_*}
  fill output {fill_done fill_drop}
  update output {upd_done upd_drop}
  status output {hold ready idle perr_* evt_*}
  scan output {scan_out*}
}

proc pin_group {port direction} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  foreach {group kind patterns} $::pin_groups {
    if {$kind ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
  fail "bank pin $port ($direction) is in no interface group"
}

# list the pins of a bank instance as {pin port direction group}, the clock aside
proc bank_pins {bank} {
  set pins {}
  foreach pin [get_pins $bank/*] {
    set port [port_name $pin]
    set direction [get_property $pin direction]
    if {$port in {clk VDD VSS} || $direction ni {input output}} {
      continue
    }
    lappend pins [list $pin $port $direction [pin_group $port $direction]]
  }
  if {[llength $pins] == 0} {
    fail "$bank has no pins"
  }
  return $pins
}

# record the worst path of a group, and report it in full
proc worst_path {group args} {
  set paths [find_timing_paths {*}$args -path_delay $::side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no path for $group"
  }
  set path [lindex $paths 0]
  set slack [ps [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  record worst_path $group $slack $start $end
  set file [open $::details a]
  puts $file "### $group"
  close $file
  report_checks {*}$args -path_delay $::side -format full_clock_expanded -digits 1 >> $::details
}

# The extraction of a level whose names hold slashes divides its paths with another character
# (the top's uses '|'), so it is read with the divider that its header names.
proc spef_divider {path} {
  set file [open $path]
  for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      close $file
      return $divider
    }
  }
  close $file
  fail "no *DIVIDER in the header of $path"
}

proc load_level {} {
  foreach lib [setting BASELINE_LIBS] {
    read_liberty [need_file $lib]
  }
  read_db [need_file [setting BASELINE_ODB]]
  set spef [need_file [setting BASELINE_SPEF]]
  sta::set_path_divider [spef_divider $spef]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc [need_file [setting BASELINE_SDC]]
  set_propagated_clock [all_clocks]
}

# Count cells as the floorplan check and the sign-off do, with fill, decap and taps aside. The
# counts also go to a file of the floorplan check's form, from which the die's share is taken.
proc count_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counted 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr counted
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  set level [$block getName]
  record cells $level $counted $slvt [format %.5f $area] [format %.5f $slvt_area]
  dict for {name copies} $blocks {
    record block $name $copies
  }
  if {[info exists ::env(BASELINE_VT_FILE)] && $::env(BASELINE_VT_FILE) ne ""} {
    file mkdir [file dirname $::env(BASELINE_VT_FILE)]
    set file [open $::env(BASELINE_VT_FILE) w]
    puts $file "level $level cells $counted slvt $slvt"
    dict for {name copies} $blocks {
      puts $file "block $name $copies"
    }
    close $file
  }
  puts "baseline: $level has $slvt SLVT of $counted cells"
}

proc level_summary {} {
  record worst $::side [ps [sta::time_sta_ui [sta::worst_slack_cmd $::side]]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    record period $name [ps [get_property $clock period]]
    record arrival $name [ps [mean_clock_arrival $name]]
  }
}

# time the enable of every clock gate, by gate kind
proc clock_gates {} {
  set enables {}
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    set kind [regsub -all {\[[0-9]+\]} $name {[]}]
    set enable {}
    foreach pin [get_pins -of_objects $gate] {
      if {[port_name $pin] eq "ENA"} {
        set enable $pin
      }
    }
    if {$enable eq ""} {
      fail "clock gate $name has no ENA pin"
    }
    record gate $kind $name [pin_slack $enable]
    dict lappend enables $kind $enable
  }
  dict for {kind pins} $enables {
    worst_path "enable $kind" -to $pins
  }
  return [dict size $enables]
}

# find the clock gate ahead of a clock pin through the tree's buffers and inverters, or - for none
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $other is_hierarchical]} {
          set driver $other
        }
      }
    }
    if {$driver eq ""} {
      return -
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return -
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  fail "no end to the clock tree ahead of [get_full_name $pin]"
}

# time the paths into each SRAM's pins (E3 to E4) and from its clock pin to E5 (E4 to E5)
proc sram_paths {} {
  set srams [get_cells -filter "ref_name == fakeram_256x64" *]
  if {[llength $srams] == 0} {
    fail "no SRAM in the bank"
  }
  set inputs {}
  foreach sram $srams {
    set name [get_full_name $sram]
    if {![regexp {g_way\[([0-9]+)\]} $name -> way]} {
      fail "SRAM $name names no way"
    }
    foreach pin [get_pins -of_objects $sram] {
      set port [port_name $pin]
      set kind [regsub {\[[0-9]+\]$} $port ""]
      switch $kind {
        clk {
          record sram_clock $way [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]] \
            [clock_gate_of $pin]
        }
        VDD - VSS {}
        addr_in - wd_in - ce_in - we_in {
          record sram_in $way $kind $port [pin_slack $pin]
          dict lappend inputs $kind $pin
        }
        rd_out {
          record sram_out $way $kind $port [leaf_pin_slack $pin output]
        }
        default {
          fail "SRAM pin $port is of no known kind"
        }
      }
    }
  }
  foreach kind {addr_in wd_in ce_in we_in} {
    if {![dict exists $inputs $kind]} {
      fail "no SRAM pin $kind"
    }
    worst_path "E3-E4 $kind" -to [dict get $inputs $kind]
  }
  worst_path "E4-E5" -from $srams

  # The SRAM pins also take the fill, update and sweep work of the access arbiter; the lookup
  # itself leaves from the bank's input registers at E3.
  set lookup [get_cells -quiet lkp_*]
  if {[llength $lookup] == 0} {
    fail "no E3 register lkp_* in the bank"
  }
  worst_path "E3-E4 from lkp_ registers" -from $lookup -to [concat {*}[dict values $inputs]]
  puts "baseline: [llength $srams] SRAMs"
}

# Walk from a buffer through buffers alone to a bank pin: back along its input for a buffer
# that delays a bank's output, on along its output for one ahead of a bank's input.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_behind {inst depth} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || $depth > 40} {
    return {}
  }
  foreach iterm [[$input getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      return [list [$driver getName] [[$iterm getMTerm] getName] output]
    }
    if {[is_buffer $driver]} {
      return [pin_behind $driver [expr {$depth + 1}]]
    }
  }
  return {}
}

proc pin_ahead {inst depth} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth > 40} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return [list [$load getName] [[$iterm getMTerm] getName] input]
    }
    if {[is_buffer $load]} {
      set found [pin_ahead $load [expr {$depth + 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# find the repair's hold buffers whose chain ends at an SRAM pin
proc sram_hold_buffers {} {
  set total 0
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr total
    set served [pin_ahead $inst 0]
    if {$served ne {}} {
      lassign $served sram pin
      record sram_hold [$inst getName] [[$inst getMaster] getName] $sram $pin
      incr found
    }
  }
  record sram_holds $found $total
  puts "baseline: $found of $total hold buffers on SRAM pins"
}

# find the top's hold buffers, the bank pin padding's and the repair's, and the pin each serves
proc hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^bank_(in|out)put_hold[0-9]+$} $name -> direction]} {
      set origin padding
      set served [expr {$direction eq "out" ? [pin_behind $inst 0] : [pin_ahead $inst 0]}]
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set origin repair
      set served [pin_behind $inst 0]
      if {$served eq {}} {
        set served [pin_ahead $inst 0]
      }
    } else {
      continue
    }
    set master [$inst getMaster]
    set size [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    if {$served eq {}} {
      set served {- - -}
    }
    lassign $served bank port direction
    set group [expr {$bank eq "-" ? "-" : [pin_group $port $direction]}]
    record buffer $name [$master getName] $size $origin $bank $port $direction $group
    incr found
  }
  record buffers $found
  puts "baseline: $found hold buffers at the top"
}

# read the bank's insertion, early and late, from the first entry of its view's tables, as the
# budget check and the pin padding do
proc view_insertion {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.\]+)" $text -> value($side)]} {
      fail "no ${side}_clock_tree_path in $path"
    }
  }
  record insertion [file tail $path] [ps $value(min)] [ps $value(max)]
}

# Add up the hold buffers' delays along a path's points by origin: the top's pin padding, the
# top's repair and the bank's own repair.
proc buffer_delays {points} {
  set delays {padding 0.0 repair 0.0 bank 0.0}
  set last_pin ""
  set last_time 0.0
  foreach {pin time} $points {
    set inst [file dirname $pin]
    if {$last_pin ne "" && [file dirname $last_pin] eq $inst && [file tail $pin] eq "Y"} {
      set origin ""
      if {[regexp {^bank_(in|out)put_hold[0-9]+$} $inst]} {
        set origin padding
      } elseif {[regexp {^hold[0-9]+$} $inst]} {
        set origin repair
      } elseif {[regexp {^u_bank[0-9]+/hold[0-9]+$} $inst]} {
        set origin bank
      }
      if {$origin ne ""} {
        dict set delays $origin [expr {[dict get $delays $origin] + $time - $last_time}]
      }
    }
    set last_pin $pin
    set last_time $time
  }
  return $delays
}

# find the clock pin beside a register's pin
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  fail "[get_full_name $pin] has no clock pin beside it"
}

# Time every path through one direction of a bank's pins, the worst to each endpoint. A path end
# object lasts only until the next timing query, so each is read out at once.
proc bank_paths {bank direction pins} {
  set rows {}
  foreach path [find_timing_paths -through $pins -path_delay $::side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    lappend rows [list [get_property $path startpoint] [get_property $path endpoint] \
      [get_property $path slack] [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path margin]] \
      [sta::time_sta_ui [$path data_required_time]] [sta::time_sta_ui [$path data_arrival_time]] $points]
  }
  if {[llength $rows] == 0} {
    fail "no path through the $direction pins of $bank"
  }
  foreach row $rows {
    lassign $row start end slack capture margin required data points
    set clocks {}
    foreach pin [list [clock_pin_of $start] [clock_pin_of $end]] {
      lappend clocks [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
    }
    set delays [buffer_delays $points]
    record path $bank $direction [get_full_name $start] [get_full_name $end] [ps $slack] {*}$clocks [ps $capture] \
      [ps $margin] [ps $required] [ps $data] [ps [dict get $delays padding]] [ps [dict get $delays repair]] \
      [ps [dict get $delays bank]]
  }
  return [llength $rows]
}

# find the net inside a bank instance that carries one of its ports
proc inner_net {bank port} {
  set name $bank/$port
  foreach net [get_nets -quiet [string map {[ ? ] ?} $name]] {
    if {[get_full_name $net] eq $name} {
      return $net
    }
  }
  fail "no net $name inside $bank"
}

# Take the worst slack through a bank pin of the flat netlist from the pins that only it reaches.
# An output that nothing at the top reads (res_merge) is unloaded rather than untimed.
proc flat_pin_slack {bank pin port direction} {
  if {$direction eq "output"} {
    set net [get_nets -of_objects $pin]
  } else {
    set net [inner_net $bank $port]
  }
  set worst none
  set loads 0
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    incr loads
    set slack [pin_slack $load]
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$loads == 0 && $direction eq "output"} {
    return unloaded
  }
  return $worst
}

# take the slack at a pin of a cell or macro, or unloaded for an output that nothing reads
proc leaf_pin_slack {pin direction} {
  if {$direction eq "output"} {
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      return unloaded
    }
  }
  return [pin_slack $pin]
}

# Link the top over the banks' netlist and read the wires of both levels as the project's flat
# timing does. Its verdict is left out, so that a layout that misses timing is still measured.
proc load_flat {} {
  foreach lib [setting FLAT_LIBS] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [setting FLAT_BANK_NETLIST]]
  read_verilog [need_file [setting FLAT_TOP_NETLIST]]
  link_design rmc_top
  set banks [get_cells -filter "ref_name == rmc_bank" *]
  if {[llength $banks] != 8} {
    fail "[llength $banks] banks linked, expected 8"
  }

  # Read the top's wires under the slash, not under the divider | of the SPEF's header. The linked
  # Verilog keeps the slash of a flat name such as u_row0/_0001_ as a character of the name, and
  # the timer finds such a net under the slash alone. Under | it left 37,927 driven nets of the
  # 3.0 top without wires and 9,338 drivers with part of them.
  read_spef [need_file [setting FLAT_TOP_SPEF]]
  set bank_spef [need_file [setting FLAT_BANK_SPEF]]
  if {[spef_divider $bank_spef] ne "/"} {
    fail "$bank_spef has another divider than /, which read_spef -path cannot take"
  }
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }

  # Fail on a net with a load that carries no wires or part of them, as the project's flat timing
  # does. The timer also lists the outputs that drive nothing, such as spare cells' outputs.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no count: [string range $text 0 200]"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  record parasitics $unannotated $partial
  puts "baseline: $unannotated drivers without wires, [llength $loaded] of them with a load,\
    $partial with part of their wires"
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "[llength $loaded] driven nets with a load have no wires and $partial drivers only part of\
      them, such as [lrange $loaded 0 2]"
  }

  # Leave the flat banks' registers out of the port budgets' reference, as the top's sign-off
  # and the project's flat timing do, since they are clocked up to 40 ps after the top's own.
  set ::clock_tree_built 1
  set ::port_reference_skip u_bank*
  read_sdc [need_file [setting FLAT_SDC]]
  set_propagated_clock [all_clocks]
  puts "baseline: linked [llength [get_cells -hierarchical *]] instances, wires of the top and 8 banks read"
  return $banks
}

# count the endpoints that no check reaches, as the project's flat timing does
proc flat_endpoints {} {
  source [file join $::script_folder untimed_endpoints.tcl]
  if {[catch {untimed_endpoints} result]} {
    fail "untimed endpoints: $result"
  }
  lassign $result unconstrained untimed bounded endpoints
  record endpoints $endpoints [llength $unconstrained] [llength $untimed] [llength $bounded]
  puts "baseline: [llength $unconstrained] unconstrained endpoints, [llength $untimed] of $endpoints endpoints\
    without a setup or hold check, [llength $bounded] asynchronous inputs bounded for setup alone"
}

# the worst slack at each SRAM pin group and clock gate enable inside one bank copy
proc bank_internal {bank} {
  set worst {}
  foreach sram [get_cells -filter "ref_name == fakeram_256x64" $bank/*] {
    foreach pin [get_pins -of_objects $sram] {
      set kind [regsub {\[[0-9]+\]$} [port_name $pin] ""]
      switch $kind {
        addr_in - wd_in - ce_in - we_in {
          dict lappend worst "E3-E4 $kind" [pin_slack $pin]
        }
        rd_out {
          dict lappend worst "E4-E5 rd_out" [leaf_pin_slack $pin output]
        }
      }
    }
  }
  foreach gate [get_cells -filter "ref_name =~ ICG*" $bank/*] {
    set kind [regsub -all {\[[0-9]+\]} [string range [get_full_name $gate] [string length $bank/] end] {[]}]
    foreach pin [get_pins -of_objects $gate] {
      if {[port_name $pin] eq "ENA"} {
        dict lappend worst "enable $kind" [pin_slack $pin]
      }
    }
  }
  if {[dict size $worst] == 0} {
    fail "no SRAM pin or clock gate inside $bank"
  }
  dict for {group slacks} $worst {
    set timed [lsearch -all -inline -not -regexp $slacks {^[a-z]}]
    set least [expr {[llength $timed] ? [ps [tcl::mathfunc::min {*}$timed]] : "none"}]
    record bank_group $bank $group [llength $slacks] [llength [lsearch -all -exact $slacks none]] $least
  }
}

switch $scope {
  names {
    # list the bank pin padding's buffers of an earlier stage of the top
    read_db [need_file [setting BASELINE_ODB]]
    set stage [file rootname [file tail [setting BASELINE_ODB]]]
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^bank_(in|out)put_hold[0-9]+$} [$inst getName]]} {
        record stage_buffer $stage [$inst getName]
        incr found
      }
    }
    record stage $stage $found
    puts "baseline: $found pin padding buffers in $stage"
  }
  bank {
    set details [setting BASELINE_DETAILS]
    close [open $details w]
    load_level
    level_summary
    count_cells
    sram_paths
    sram_hold_buffers
    puts "baseline: [clock_gates] kinds of clock gate"
  }
  top {
    set details [setting BASELINE_DETAILS]
    close [open $details w]
    load_level
    level_summary
    count_cells
    view_insertion [setting BASELINE_BANK_VIEW]
    set banks [get_cells -filter "ref_name == rmc_bank" *]
    if {[llength $banks] != 8} {
      fail "[llength $banks] banks in the top, expected 8"
    }
    foreach bank $banks {
      set name [get_full_name $bank]
      set clock [get_pins $name/clk]
      record bank_clock $name [ps [get_property $clock arrival_min_rise]] [ps [get_property $clock arrival_max_rise]]
      foreach item [bank_pins $name] {
        lassign $item pin port direction group
        record pin $name $direction $group $port [leaf_pin_slack $pin $direction]
      }
    }
    hold_buffers
    puts "baseline: [clock_gates] kinds of clock gate"
  }
  flat {
    set details [setting BASELINE_DETAILS]
    close [open $details w]
    set banks [load_flat]
    level_summary
    flat_endpoints
    foreach bank $banks {
      set name [get_full_name $bank]
      set early {}
      set late {}
      foreach load [get_pins -of_objects [inner_net $name clk]] {
        if {![get_property $load is_hierarchical]} {
          lappend early [get_property $load arrival_min_rise]
          lappend late [get_property $load arrival_max_rise]
        }
      }
      if {[llength $early] == 0} {
        fail "nothing inside $name takes its clock"
      }
      record bank_clock $name [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]]
      set sides {input {} output {}}
      foreach item [bank_pins $name] {
        lassign $item pin port direction group
        record pin $name $direction $group $port [flat_pin_slack $name $pin $port $direction]
        dict lappend sides $direction $pin
      }
      foreach direction {input output} {
        set pins [dict get $sides $direction]
        set count [bank_paths $name $direction $pins]
        puts "baseline: $name, $count endpoints through its $direction pins"
        set file [open $details a]
        puts $file "### $name $direction"
        close $file
        report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $details
      }
      bank_internal $name
    }
  }
}

record end [expr {$record_count + 1}]
close $records
file rename -force $output.next $output
puts "baseline: $record_count records in $output"
