# Final extraction in the open tools

# The router's own extraction read 10 to 20% more capacitance on short nets than the sign-off's,
# and its timer put the worst paths of both levels 10 to 15 ps away from the sign-off's, so the
# final figures come from OpenROAD's extraction and timer, as the sign-off's do.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# DEF escapes the slash in flat names such as u_row1/tap_rel_pending[3]; take it as a plain
# character, as the netlist and the parasitics name it
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# take each cut layer's resistance from the platform's values, in kilohms
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

write_db $::env(FINAL_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)

# The layout is flat, so a slash in a name such as u_row1/tap_rel_pending[3] is part of that name.
# Give the file another divider, or a reader looks for a module u_row1 and drops those nets.
set file [open $::env(FINAL_SPEF)]
set text [read $file]
close $file
set head [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} $head]} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
  set file [open $::env(FINAL_SPEF) w]
  puts -nonewline $file $text
  close $file
  puts "final extraction: names hold a slash, so the divider is |"
}
puts "final extraction: $cuts cut layers with resistance, wrote $::env(FINAL_SPEF)"
