# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out $out/stages

set_thread_count [setting THREADS 4]

# read the slow libraries, macros last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}

# bar flops without a scan twin and the platform's weak cells
foreach pattern [setting SYNTH_DONT_USE] {
  set_dont_use -quiet $pattern
}

# For a change built from spare cells, bar every cell but the spare set. Cells that the
# sources instantiate (clock gates, reset gates) stay as written.
set only [setting SYNTH_ONLY_CELLS]
if {$only ne ""} {
  set_dont_use -quiet *
  unset_dont_use $only
}

# read the sources
foreach name [setting SYNTH_PARAMETERS] {
  read_rtl -parameter $name
}
foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_RTL]

# keep every register of the text under its own name, so that equivalence
# and the sign-off register check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep the modules named here, flatten the rest with dotted names
set keep [setting SYNTH_KEEP_MODULES]
if {$keep ne ""} {
  set_keep_hierarchy -ports {*}$keep
}
set_flatten_separator .

# constrain with the functional mode
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# write netlist and reports
write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv
report_results > $out/synth.results.rpt
report_cell_usage -flat > $out/synth.cells.rpt
report_design_area > $out/synth.area.rpt
report_checks -path_count 20 -digits 1 > $out/synth.timing.rpt
report_wns > $out/synth.wns.rpt
