# Bank partition floorplan targets

set targets [dict create]

# outline, from 54% of the cells and SRAMs at the first synthesis
dict set targets outline {103.572 105.3}

# cells, taps and macros over the core once placed
dict set targets utilization {0.45 0.70}

# four SRAMs, mirrored, two of them against the west edge
dict set targets macros {fakeram_256x64 4 MY}
dict set targets macro_edges {fakeram_256x64 west 2}
dict set targets channel 15.0
dict set targets halo {2.0 2.0}

# every port on the east edge, clock at mid-height, supplies on M6
dict set targets pins {* east M4}
dict set targets clock_pins {clk 1.0}
dict set targets supply_pins M6

# layers
dict set targets routing {M2 M6}
dict set targets supply_top M6

# two chains of equal length
dict set targets chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
dict set targets chain_spread 1

# Cells and SRAMs over the outline at synthesis, and the SLVT share of the specification. The
# outline was fixed from 54% at RTL freeze and stays, so the upper bound allows the release-order
# registers of release 3.0.3, which take the bank to 55.6%.
dict set targets synthesis_utilization {0.53 0.56}
dict set targets slvt_share 0.35
