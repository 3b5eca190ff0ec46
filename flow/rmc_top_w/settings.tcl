# Top level floorplan settings of derivative W

# spine and hub
# The spine runs east (along x) from the hub in the west strip, and each bank pair stands
# across it, one bank above and one below. Its row count must be even, so that the upper bank's
# bottom rail meets a rail of its own net. At 134 rows global route found 257 edges over the
# adjusted capacity across the spine, against 16 in 3.0's top, and at 140 rows 8, so the spine
# is 140 rows (37.8 um). The hub keeps 3.0's depth, and channels of 9.18 um keep the die's
# bounding box within 130,800 um2 for a spine of up to 148 rows.
dict set floorplan spine_axis x
dict set floorplan spine_width 37.8
dict set floorplan hub_depth 79.92
dict set floorplan channel_max 9.18
dict set floorplan head_clearance 0.0

# The upper-left corner, 15% of the width and 40% of the height, belongs to the link layer's
# retry buffer. Its width is rounded out to the hub's, so that no sliver of rows is left between
# the notch and the first upper bank.
dict set floorplan notch {0 {0.6 * $die_height} {$hub_end} {$die_height}}

# Even banks stand above the spine in R0, flush with the top edge, and odd banks below it in
# MX, flush with the bottom edge, so that the two banks of a pair face each other across it.
dict set floorplan bank_sides {even {north R0} odd {south MX}}

# pins
# West and east pins are on a horizontal layer, bottom pins on a vertical one. Each group keeps
# 3.0's order along its edge, so the hub's data flow is 3.0's turned through 90 degrees.
dict set floorplan edge_margin 2.0
dict set floorplan clock_gap 1.0

# clocks on the west edge at the spine's height, where the trunk starts
dict set floorplan clock_pins {
  clk left M4 {$spine_middle - $clock_gap}
  reg_clk left M4 {$spine_middle + $clock_gap}
}

# Request and response ports stand on the west edge below the notch, with the responses
# nearest the spine. Table, AXI4-Lite, reset and test pins stand on the bottom edge within the
# hub's width, the scan pins nearest the banks' chains. The update port stands on the east edge
# at the spine's end.
dict set floorplan pin_groups {
  {req0_valid req0_ready req0_page* req0_tag* req0_opcode* req1_valid req1_ready req1_page*
    req1_tag* req1_opcode* rsp0_valid rsp0_ready rsp0_data* rsp1_valid rsp1_ready rsp1_data*}
  left M4 {$edge_margin} {$spine_middle - 4 * $clock_gap}

  {tbl_req_valid tbl_req_ready tbl_req_addr* tbl_fill_valid tbl_fill_ready tbl_fill_data*
    axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb* axi_bvalid
    axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* axi_rvalid axi_rready axi_rdata*
    axi_rresp* rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}
  bottom M5 {$edge_margin} {$hub_end - $edge_margin}

  {upd_valid upd_ready upd_data*}
  right M4 {$spine_low + $edge_margin} {$spine_high - $edge_margin}
}

# regions of global placement, in um, as in 3.0
dict set floorplan repeater_strip 8.0
dict set floorplan scan_end_fraction 0.6
dict set floorplan scan_end_length 8.0
dict set floorplan update_end_depth 8.0

# The table port's head and request registers stand 2 to 8 um inside the bottom edge across
# tbl_req_*, which they face. Left free, they ended up to 220 um along the spine, and the path
# from tbl_req_ready to head_page_q missed setup by 30.4 ps. The response registers stay free:
# fenced in the hub, they drew the egresses' queues in after them, and the hub's VSS drop
# reached 2.04%.
dict set floorplan port_boxes {
  {table_head tbl_req_* {^u_table_port\.(head_|queue_rd_ptr|out_valid_q|req_word_q)} 2.0 8.0}
}

# Signal wires are priced as on these layers, where the long nets of the spine and the hub run.
dict set floorplan signal_wire_layers {M4 M5}

# Hold repair pads only the ends that miss its margin. By default it also pads ends that meet
# it, which in release 3.0 put 151 hold buffers on bank outputs that needed none.
set hold_repair_margin_only 1

# The row taps' regions push the spare groups that stand in them out as they are legalized, by
# up to 11 um, which left four row tap registers 25.7 um from every group. The place stage
# covers the registers again once the regions are gone.
set spare_cover_after_regions 1

# The finishing stage mends, by ECO on the routed database, every end whose extracted setup or
# hold slack falls under these margins (ps). The route left one ingress ready path at -5.2 ps.
set eco_setup_margin 5.0
set eco_hold_margin 5.0

# The finishing stage also takes the drivers of every bank input under 10 ps of its setup
# budget one size up. The top's own timing cannot see these budgets, and the row tap's way
# mask leg to u_bank1 finished 17.1 ps over its 400 ps.
set eco_budget_margin 10.0
