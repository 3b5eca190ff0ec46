# Top level pins

# Sourced by the floorplan after the outline and the banks, with its variables in DBU.
set edge_margin [dbu 2.0]
set clock_gap [dbu 1.0]

# port bits of a group, buses in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# nearest track of a layer, in DBU
proc on_track {layer value direction} {
  set layer [$::tech findLayer $layer]
  if {$direction eq "x"} {
    set pitch [$layer getPitchX]
    set offset [$layer getOffsetX]
  } else {
    set pitch [$layer getPitchY]
    set offset [$layer getOffsetY]
  }
  return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}

# Spread a list of pins evenly over a stretch of one edge, each on a track of its layer.
proc spread_pins {names edge layer low high} {
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set minimum [expr {2 * [[$::tech findLayer $layer] getPitch]}]
  if {$step < $minimum} {
    error "[llength $names] pins don't fit between [um $low] and [um $high] um on $layer"
  }
  set index 0
  foreach name $names {
    set along [expr {round($low + ($index + 0.5) * $step)}]
    switch $edge {
      bottom {set location [list [um [on_track $layer $along x]] 0]}
      top {set location [list [um [on_track $layer $along x]] [um $::die_height]]}
      left {set location [list 0 [um [on_track $layer $along y]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  stage_log "[llength $names] pins on the $edge edge from [um $low] to [um $high] um on $layer"
}

# clocks at the foot of the spine, where the trunk starts
set spine_middle [expr {($spine_left + $spine_right) / 2}]
place_pin -pin_name clk -layer M5 -force_to_die_boundary \
  -location [list [um [on_track M5 [expr {$spine_middle - $clock_gap}] x]] 0]
place_pin -pin_name reg_clk -layer M5 -force_to_die_boundary \
  -location [list [um [on_track M5 [expr {$spine_middle + $clock_gap}] x]] 0]

# Request and response ports on the bottom edge, west of the spine. The responses stand
# nearest the spine, because their registers close the return crossing (E7 to E8), while each
# request is registered in its skid buffer before the dispatch.
set ports [port_names {req0_valid req0_ready req0_page* req0_tag* req0_opcode*
  req1_valid req1_ready req1_page* req1_tag* req1_opcode* rsp0_valid rsp0_ready rsp0_data*
  rsp1_valid rsp1_ready rsp1_data*}]
spread_pins $ports bottom M5 $edge_margin [expr {$spine_middle - 4 * $clock_gap}]

# Table, AXI4-Lite, reset and test pins on the west edge within the hub's height. The resets
# stand beside the AXI4-Lite pins, whose ready and valid outputs they gate, and the scan pins
# at the north end, nearest the banks' chains.
set ports [port_names {tbl_req_valid tbl_req_ready tbl_req_addr* tbl_fill_valid tbl_fill_ready
  tbl_fill_data* axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb*
  axi_bvalid axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* axi_rvalid axi_rready
  axi_rdata* axi_rresp* rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]
spread_pins $ports left M4 $edge_margin [expr {$bank_base - $edge_margin}]

# update port on the top edge, above the spine
set ports [port_names {upd_valid upd_ready upd_data*}]
spread_pins $ports top M5 [expr {$spine_left + $edge_margin}] [expr {$spine_right - $edge_margin}]

# refuse a port left out of the groups
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
