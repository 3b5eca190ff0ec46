# Top level clock tree settings

# Keep a buffer between every switching port and its logic, as the electrical sign-off check
# asks. Setup repair takes out a port's buffer where it gains nothing (axi_bready lost its
# buffer that way), so put back any that is missing and mark them all dont_touch. A buffer put
# back can no longer be sized, so it takes the strong SLVT buffer that the repair gives the input
# ports on setup paths: an RVT BUFx2 put back on tbl_req_ready cost that path 27 ps.
set block [ord::get_db_block]

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc is_tie {iterm} {
  return [string match TIE* [[[$iterm getInst] getMaster] getName]]
}

set kept 0
set added {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || $name in {clk reg_clk}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    set buffered [expr {[llength [lmap pin $pins {expr {[is_buffer $pin] ? $pin : [continue]}}]] == [llength $pins]}]
  } else {
    if {[llength $pins] == 1 && [is_tie [lindex $pins 0]]} {
      continue
    }
    set buffered [expr {[llength $pins] == 1 && [is_buffer [lindex $pins 0]]}]
  }
  if {$buffered} {
    foreach pin $pins {
      set_dont_touch [[$pin getInst] getName]
    }
    incr kept
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch [get_full_name $buffer]
  lappend added $name
}
stage_log "[llength $added] port buffers added ([join $added {, }]), $kept kept"
