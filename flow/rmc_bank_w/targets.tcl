# Wide derivative's bank floorplan targets

set targets [dict create]

# outline, release 3.0's
dict set targets outline {103.572 105.3}

# cells, taps and macros over the core once placed
dict set targets utilization {0.45 0.70}

# four SRAMs in one row against the north edge, the west one of each pair mirrored
dict set targets macros {*g_way*0*.u_sram.u_ram 1 MY *g_way*1*.u_sram.u_ram 1 R0 *g_way*2*.u_sram.u_ram 1 MY *g_way*3*.u_sram.u_ram 1 R0}
dict set targets macro_edges {fakeram_256x64 north 4}
dict set targets channel 15.0
dict set targets halo {2.0 2.0}

# The placer puts the SRAMs' pins on the M4 tracks, which leaves their tops 36 nm below the north
# edge, within one track.
dict set targets macro_edge_tolerance 0.048

# pin channels of the two pairs, and the pairs abutting at mid-width
dict set targets gaps {
  {x g_way?0?.u_sram.u_ram g_way?1?.u_sram.u_ram 15.0 15.5}
  {x g_way?1?.u_sram.u_ram g_way?2?.u_sram.u_ram 0.0 0.0}
  {x g_way?2?.u_sram.u_ram g_way?3?.u_sram.u_ram 15.0 15.5}
}

# every port on the south edge on M5, clock at mid-width, supplies on M6
dict set targets pins {* south M5}
dict set targets clock_pins {clk 1.0}
dict set targets supply_pins M6

# pin groups from west to east in release 3.0's order
dict set targets pin_order {south {
  {upd_valid upd_page* upd_entry* upd_done upd_drop}
  {fill_*}
  {lkp_*}
  {clk}
  {res_*}
  {rel_*}
  {treq_*}
  {hold ready idle perr_* evt_*}
  {rst way_mask* sweep_start}
  {scan_*}
  {rsp_held*}
}}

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
