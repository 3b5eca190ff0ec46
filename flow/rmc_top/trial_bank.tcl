# Trial bank abstract
#
# Writes a LEF and SS, TT and FF Liberty views of rmc_bank for floorplanning the top before the
# partition's own abstract exists: tclsh flow/rmc_top/trial_bank.tcl OUT_DIR [WIDTH HEIGHT].
# Pin list and order follow the bank partition interface of the design plan. Every timing figure
# here is an estimate for a bank whose pins are all registered, and none of it is signed off.

set out_dir [lindex $argv 0]
set width [expr {[llength $argv] > 1 ? [lindex $argv 1] : 114.0}]
set height [expr {[llength $argv] > 2 ? [lindex $argv 2] : 105.0}]
file mkdir $out_dir

# ports from the bottom of the east edge up, grouped by interface as the partition's own
# floorplan groups them, with clk near mid-height
set ports {
  {upd_valid in 1} {upd_page in 29} {upd_entry in 31} {upd_done out 1} {upd_drop out 1}
  {fill_valid in 1} {fill_page in 29} {fill_entry in 31} {fill_done out 1} {fill_drop out 1}
  {lkp_valid in 1} {lkp_port in 1} {lkp_page in 29} {lkp_tag in 12} {lkp_opcode in 7}
  {clk in 1}
  {res_valid out 1} {res_port out 1} {res_hit out 1} {res_merge out 1} {res_tag out 12}
  {res_opcode out 7} {res_entry out 31}
  {rel_grant in 1} {rel_valid out 1} {rel_port out 1} {rel_tag out 12} {rel_opcode out 7}
  {rel_entry out 31} {rel_pending out 1}
  {treq_grant in 1} {treq_valid out 1} {treq_page out 29} {treq_pending out 1}
  {hold out 1} {ready out 1} {idle out 1} {perr_valid out 1} {perr_set out 8} {perr_way out 2}
  {evt_hit out 1} {evt_miss out 1} {evt_merge out 1}
  {rst in 1} {way_mask in 4} {sweep_start in 1}
  {scan_en in 1} {scan_in in 2} {scan_out out 2}
}

# expand buses into bits
set bits {}
foreach port $ports {
  lassign $port name direction size
  if {$size == 1} {
    lappend bits [list $name $direction $name 0]
  } else {
    for {set i 0} {$i < $size} {incr i} {
      lappend bits [list "$name\[$i\]" $direction $name 1]
    }
  }
}

# spread pins over M4 tracks, 2 um clear of each corner
set track_offset 0.012
set track_pitch 0.048
set margin 2.0
set count [llength $bits]
set tracks [expr {int(($height - 2 * $margin) / $track_pitch)}]
set step [expr {$tracks / $count}]
if {$step < 2} {
  error "trial bank: $count pins do not fit on [format %.1f $height] um of M4"
}
set first [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
puts "trial bank: $count pins, one every $step M4 tracks"

proc fmt {value} {
  return [format %.3f $value]
}

# write the LEF
set lef [open [file join $out_dir rmc_bank.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rmc_bank\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rmc_bank 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"
set index 0
foreach bit $bits {
  lassign $bit pin direction
  set y [expr {$track_offset + ($first + $index * $step) * $track_pitch}]
  set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
  set dir [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  puts $lef "  PIN $pin\n    DIRECTION $dir ;\n    USE $use ;\n    PORT\n      LAYER M4 ;"
  puts $lef "        RECT [fmt [expr {$width - 0.240}]] [fmt [expr {$y - 0.012}]] [fmt $width] [fmt [expr {$y + 0.012}]] ;"
  puts $lef "    END\n  END $pin"
  incr index
}

# supply straps on M6 across the bank, one pair every 8.64 um
set strap 0.576
set pitch 8.64
foreach {net use offset} {VDD POWER 2.16 VSS GROUND 6.48} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + $strap / 2 < $height} {set y [expr {$y + $pitch}]} {
    puts $lef "        RECT 0.000 [fmt [expr {$y - $strap / 2}]] [fmt $width] [fmt [expr {$y + $strap / 2}]] ;"
  }
  puts $lef "    END\n  END $net"
}

# obstruct M1 to M6, leaving the pin strip free on M4 and M5 and the straps on M6
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
}
foreach layer {M4 M5} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt [expr {$width - 1.0}]] [fmt $height] ;"
}
puts $lef "    LAYER M6 ;"
set low 0.0
for {set y 2.16} {$y + $strap / 2 < $height} {set y [expr {$y + $pitch / 2}]} {
  set high [expr {$y - $strap / 2 - 0.096}]
  if {$high > $low} {
    puts $lef "      RECT 0.000 [fmt $low] [fmt $width] [fmt $high] ;"
  }
  set low [expr {$y + $strap / 2 + 0.096}]
}
puts $lef "      RECT 0.000 [fmt $low] [fmt $width] [fmt $height] ;"
puts $lef "  END\nEND rmc_bank\n\nEND LIBRARY"
close $lef

# estimated arcs in ps at each corner: clock to output, setup, hold
set corners {
  SS {0.63 100 150 30 12}
  TT {0.70 25 105 21 9}
  FF {0.77 0 75 15 7}
}

foreach {corner figures} $corners {
  lassign $figures voltage temperature clock_to_output setup hold
  set lib [open [file join $out_dir rmc_bank_$corner.lib] w]
  puts $lib "library (rmc_bank_$corner) \{"
  puts $lib "  delay_model : table_lookup ;"
  puts $lib "  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;"
  puts $lib "  leakage_power_unit : \"1nW\" ;"
  puts $lib "  nom_process : 1 ;\n  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
  puts $lib "  operating_conditions (${corner}_trial) \{\n    process : 1 ;\n    voltage : $voltage ;\n    temperature : $temperature ;\n  \}"
  puts $lib "  default_operating_conditions : ${corner}_trial ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
  puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  slew_lower_threshold_pct_rise : 10 ;\n  slew_lower_threshold_pct_fall : 10 ;"
  puts $lib "  slew_upper_threshold_pct_rise : 90 ;\n  slew_upper_threshold_pct_fall : 90 ;"
  puts $lib "  slew_derate_from_library : 1 ;"
  puts $lib "  default_max_transition : 320 ;"
  puts $lib "  lu_table_template (load_2) \{\n    variable_1 : total_output_net_capacitance ;\n    index_1 (\"1, 40\") ;\n  \}"
  puts $lib "  lu_table_template (slew_2) \{\n    variable_1 : related_pin_transition ;\n    index_1 (\"5, 200\") ;\n  \}"
  foreach port $ports {
    lassign $port name direction size
    if {$size > 1} {
      puts $lib "  type (${name}_bus) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $size ;\n    bit_from : [expr {$size - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
    }
  }
  puts $lib "  cell (rmc_bank) \{\n    area : [fmt [expr {$width * $height}]] ;\n    is_macro_cell : true ;\n    dont_touch : true ;"
  foreach port $ports {
    lassign $port name direction size
    if {$size > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_bus ;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    if {$name eq "clk"} {
      puts $lib "      direction : input ;\n      clock : true ;\n      capacitance : 2.0 ;\n    \}"
      continue
    }
    if {$direction eq "in"} {
      puts $lib "      direction : input ;\n      capacitance : 0.6 ;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
        puts $lib "        rise_constraint (slew_2) \{\n          values (\"$value, [expr {$value + 10}]\") ;\n        \}"
        puts $lib "        fall_constraint (slew_2) \{\n          values (\"$value, [expr {$value + 10}]\") ;\n        \}\n      \}"
      }
    } else {
      set slow [expr {$clock_to_output + 60}]
      puts $lib "      direction : output ;\n      max_capacitance : 40 ;"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} {
        puts $lib "        $table (load_2) \{\n          values (\"$clock_to_output, $slow\") ;\n        \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $lib "        $table (load_2) \{\n          values (\"12, 90\") ;\n        \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
puts "trial bank: wrote rmc_bank.lef and rmc_bank_{SS,TT,FF}.lib in $out_dir"
