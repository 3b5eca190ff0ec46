# Top level clock balance

# reg_clk is clk divided outside, and the two are timed as one clock domain, so reg_clk's
# registers must see their edge when clk's do. Its small tree comes out hundreds of ps early,
# so pad its root with buffers at the port until the mean arrivals meet.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# the buffers stand 2 um inside the die from the pin
set block [ord::get_db_block]
set port [$block findBTerm reg_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_x [expr {double([$pin_box xMin]) / $dbu}]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]
if {[$pin_box yMin] == [$die yMin]} {
  set location [list $pin_x [expr {double([$pin_box yMax]) / $dbu + 2.0}]]
} elseif {[$pin_box xMin] == [$die xMin]} {
  set location [list [expr {double([$pin_box xMax]) / $dbu + 2.0}] $pin_y]
} elseif {[$pin_box yMax] == [$die yMax]} {
  set location [list $pin_x [expr {$pin_y - 2.0}]]
} else {
  set location [list [expr {$pin_x - 2.0}] $pin_y]
}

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

source $::env(LEVEL_SCRIPTS)/bank_pins.tcl

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bank [$inst getName]
  delay_bank_clock $bank placement
  hold_back_pins $bank placement
}

# In shift mode test_mode bypasses the reset synchronizers, and the tester drives rst_n and
# reg_rst_n as inputs in step with the clocks, with a hold check at each synchronizer's first
# stage. The flow times the functional mode alone, where these pins have no hold check, so
# give that path three dont_touch buffers (with two, reg_rst_n missed by 0.1 ps at FF).
set stages [get_cells {u_core_reset.stage1* u_reg_reset.stage1*}]
if {[llength $stages] != 2} {
  error "found [llength $stages] reset synchronizer first stages, expected 2"
}
foreach stage $stages {
  set pin [get_pins [get_full_name $stage]/D]
  foreach step {1 2 3} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
      -buffer_name reset_hold -net_name reset_hold]
    set_dont_touch [get_full_name $buffer]
  }
}
stage_log "reset synchronizers' first stages held back by three buffers each"
