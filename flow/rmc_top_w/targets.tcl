# Top level floorplan targets of derivative W

set targets [dict create]

# outline bounding box, from the bank abstract of 103.572 x 105.3 um and a spine of 140 rows
dict set targets outline {521.748 248.4}

# cells, taps and banks over the core once placed
dict set targets utilization {0.60 0.80}

# banks by pair, even ones in R0 against the top edge, odd ones in MX against the bottom edge
dict set targets macros {u_bank[0246] 4 R0 u_bank[1357] 4 MX}
dict set targets macro_edges {u_bank[0246] north 4 u_bank[1357] south 4}

# Pairs stand 9.18 um apart along the spine, within the 10 um bound on channels, which hold no
# cell. The two banks of a pair stand the spine's even row count apart, 134 to 148 rows.
dict set targets channel 9.0
dict set targets channel_max 10.0
dict set targets halo {2.0 2.0}
dict set targets gaps {
  {x u_bank0 u_bank2 5 10 empty} {x u_bank2 u_bank4 5 10 empty} {x u_bank4 u_bank6 5 10 empty}
  {x u_bank1 u_bank3 5 10 empty} {x u_bank3 u_bank5 5 10 empty} {x u_bank5 u_bank7 5 10 empty}
  {y u_bank1 u_bank0 36.18 39.96 even_rows} {y u_bank3 u_bank2 36.18 39.96 even_rows}
  {y u_bank5 u_bank4 36.18 39.96 even_rows} {y u_bank7 u_bank6 36.18 39.96 even_rows}
}

# The notch belongs to the link layer's retry buffer.
dict set targets keep_out {0 149.04 79.92 248.4}

# pins by interface, clocks on the west edge at the spine's middle height
dict set targets pins {req* west M4 rsp* west M4 clk west M4 reg_clk west M4 upd* east M4 * south M5}
dict set targets clock_pins {clk 2.0 reg_clk 2.0}

# Requests and responses stand below the notch, the clocks and the update port within the
# spine's height, and the rest within the hub's width, each group in 3.0's order.
dict set targets pin_spans {
  req* west 0 149.04 rsp* west 0 149.04 clk west 105.3 143.1 reg_clk west 105.3 143.1
  upd* east 105.3 143.1 * south 0 79.92
}
dict set targets pin_order {
  west {{req0_* req1_*} {rsp0_* rsp1_*} {clk} {reg_clk}}
  south {{tbl_*} {axi_*} {rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}}
}
dict set targets supply_pins M9

# layers and threshold voltages
dict set targets routing {M2 M7}
dict set targets slvt_share 0.35
dict set targets supply_top M9

# Chains 0 to 15 pass through the banks between a head and a tail register of the top, 16 to 18
# hold the top's clk flops and 19 its reg_clk flops alone, so the lengths differ by design.
dict set targets chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]} {scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]} {scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]} {scan_in[15] scan_out[15]} {scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}
dict set targets chain_spread 2500
