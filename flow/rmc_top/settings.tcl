# Top level floorplan settings

# spine and hub
# The spine runs north (along y) from the hub, and the bank pairs stand in rows across it.
# Sizes are in um, and the floorplan snaps them to its grid.
dict set floorplan spine_axis y
dict set floorplan spine_width 36.0
dict set floorplan hub_depth 79.0
dict set floorplan channel_max 10.0

# The banks' obstructions reach a little past their outline, so the last pair keeps one row of
# clearance under the north edge.
dict set floorplan head_clearance 0.27

# The lower-right corner, 40% of the width and 15% of the height, belongs to the link layer's
# retry buffer. Its box (x0 y0 x1 y1) is given as expressions in DBU of die_width, die_height
# and hub_end, and rounded outward to sites and rows.
dict set floorplan notch {{0.6 * $die_width} 0 {$die_width} {0.15 * $die_height}}

# banks by index parity: side of the spine and orientation
# Even banks sit flush with the west edge in R0 and odd banks flush with the east edge in MY,
# so the two banks of a row face each other across the spine.
dict set floorplan bank_sides {even {west R0} odd {east MY}}

# pins
# Stretches along an edge are expressions in DBU of the floorplan's own values: edge_margin,
# clock_gap, spine_low, spine_high and spine_middle across the spine, hub_end along it.
dict set floorplan edge_margin 2.0
dict set floorplan clock_gap 1.0

# clocks at the foot of the spine, where the trunk starts
dict set floorplan clock_pins {
  clk bottom M5 {$spine_middle - $clock_gap}
  reg_clk bottom M5 {$spine_middle + $clock_gap}
}

# Each group is spread over its stretch in the order given. Request and response ports stand
# west of the spine with the responses nearest it, because their registers close the return
# crossing (E7 to E8), while each request is registered in its skid buffer before the
# dispatch. Table, AXI4-Lite, reset and test pins stand within the hub's height: the resets
# beside the AXI4-Lite pins, whose ready and valid outputs they gate, and the scan pins at the
# north end, nearest the banks' chains. The update port stands above the spine.
dict set floorplan pin_groups {
  {req0_valid req0_ready req0_page* req0_tag* req0_opcode* req1_valid req1_ready req1_page*
    req1_tag* req1_opcode* rsp0_valid rsp0_ready rsp0_data* rsp1_valid rsp1_ready rsp1_data*}
  bottom M5 {$edge_margin} {$spine_middle - 4 * $clock_gap}

  {tbl_req_valid tbl_req_ready tbl_req_addr* tbl_fill_valid tbl_fill_ready tbl_fill_data*
    axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb* axi_bvalid
    axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* axi_rvalid axi_rready axi_rdata*
    axi_rresp* rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}
  left M4 {$edge_margin} {$hub_end - $edge_margin}

  {upd_valid upd_ready upd_data*}
  top M5 {$spine_low + $edge_margin} {$spine_high - $edge_margin}
}

# regions of global placement, in um
# Strips on either side of the spine stay open for the repeaters of the buses that run along
# it. Each bank chain's head and tail registers stand in the strip on the bank's side, at the
# given fraction of the way from the hub to the middle of the bank. The spare groups of the
# update port take its cells within the given depth of the spine's far end.
dict set floorplan repeater_strip 8.0
dict set floorplan scan_end_fraction 0.6
dict set floorplan scan_end_length 8.0
dict set floorplan update_end_depth 8.0

# Signal wires are priced as on these layers, where the long nets of the spine and the hub run.
dict set floorplan signal_wire_layers {M4 M5}

# The finishing stage mends, by ECO on the routed database, every end whose extracted hold
# slack falls under this margin (ps).
set eco_hold_margin 5.0
