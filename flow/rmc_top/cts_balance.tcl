# Top level clock balance

# reg_clk is clk divided outside, and the two are timed as one clock domain, so reg_clk's
# registers must see their edge when clk's do. Its small tree comes out hundreds of ps early,
# so pad its root with buffers at the port until the mean arrivals meet.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set port [$block findBTerm reg_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 2.0}]]

# balance at the slow corner where the session holds several
proc arrival {clock} {
  if {[catch {mean_clock_arrival $clock slow} time]} {
    set time [mean_clock_arrival $clock]
  }
  return $time
}

set tolerance 10.0
set padding 0

for {set step 1} {$step <= 40} {incr step} {
  set gap [expr {[arrival clk] - [arrival reg_clk]}]
  if {$gap < $tolerance} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port getNet] -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr padding
  estimate_parasitics -placement
}
set gap [expr {[arrival clk] - [arrival reg_clk]}]
stage_log [format "reg_clk padded by %d buffers, mean arrivals %.1f ps (clk) and %.1f ps (reg_clk)" \
  $padding [arrival clk] [arrival reg_clk]]
if {$gap >= $tolerance} {
  error "reg_clk is still [format %.1f $gap] ps ahead of clk"
}
