# Top level floorplan targets

set targets [dict create]

# outline bounding box, from the bank abstract of 103.572 x 105.3 um
dict set targets outline {243.216 528.93}

# cells, taps and banks over the core once placed
dict set targets utilization {0.60 0.80}

# banks by row, even ones in R0 against the west edge, odd ones in MY against the east edge
dict set targets macros {u_bank[0246] 4 R0 u_bank[1357] 4 MY}
dict set targets macro_edges {u_bank[0246] west 4 u_bank[1357] east 4}

# The two banks of a row stand across the spine, about 36 um apart.
dict set targets channel 36.0
dict set targets channel_max 37.0
dict set targets halo {2.0 2.0}

# The notch belongs to the link layer's retry buffer, and the channels between bank rows hold no
# cell and stay within 10 um.
dict set targets keep_out {145.908 0 243.216 79.38}
dict set targets channel_rows {5.0 10.0}

# pins by interface, clocks at the foot of the spine near the middle of the south edge
dict set targets pins {req* south M5 rsp* south M5 clk south M5 reg_clk south M5 upd* north M5 * west M4}
dict set targets clock_pins {clk 2.0 reg_clk 2.0}
dict set targets supply_pins M9

# layers and threshold voltages
dict set targets routing {M2 M7}
dict set targets slvt_share 0.35
dict set targets supply_top M9

# Chains 0 to 15 pass through the banks between a head and a tail register of the top, 16 to 18
# hold the top's clk flops and 19 its reg_clk flops alone, so the lengths differ by design.
dict set targets chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]} {scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]} {scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]} {scan_in[15] scan_out[15]} {scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}
dict set targets chain_spread 2500
