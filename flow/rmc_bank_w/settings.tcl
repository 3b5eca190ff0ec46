# Wide derivative's bank floorplan settings

# outline, as release 3.0's bank
set bank_width 103.572
set bank_height 105.3

# SRAM sizes and the pin channel of a facing pair
set sram_width 16.72
set sram_height 42.0
set sram_channel 15.12

# SRAM places, way 0 to 3 as {x y orientation}
# One row against the north edge, as two pairs whose pin edges face each other across a channel:
# the west SRAM of each pair is mirrored. The pairs abut at mid-width and leave equal margins at
# the east and west edges, so that no narrow gap of rows opens between them. The placer puts
# each SRAM's pins on the M4 tracks, which sets the row 36 nm below the north edge.
set sram_row [expr {$bank_height - $sram_height}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set sram_margin [expr {($bank_width - 2 * $pair_width) / 2}]
set sram_places {}
foreach way {0 1 2 3} {
  set x [expr {$sram_margin + ($way / 2) * $pair_width + ($way % 2) * ($sram_width + $sram_channel)}]
  lappend sram_places [list $x $sram_row [expr {$way % 2 ? "R0" : "MY"}]]
}

# pin edge and layer, with the layer's tracks along the edge
set pin_edge south
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048

# pin groups by interface, from west to east in release 3.0's order, before and after the clock
set pin_groups_before_clock {
  {upd_valid upd_page* upd_entry* upd_done upd_drop}
  {fill_valid fill_page* fill_entry* fill_done fill_drop}
  {lkp_valid lkp_port lkp_page* lkp_tag* lkp_opcode*}
}
set pin_groups_after_clock {
  {res_valid res_port res_hit res_merge res_tag* res_opcode* res_entry*}
  {rel_grant rel_grant_port rel_valid rel_port rel_tag* rel_opcode* rel_entry* rel_pending*}
  {treq_grant treq_valid treq_page* treq_pending}
  {hold ready idle perr_valid perr_set* perr_way* evt_hit evt_miss evt_merge}
  {rst way_mask* sweep_start}
  {scan_en scan_in* scan_out*}
  {rsp_held*}
}

# First pin, pin pitch and gap between groups. All 348 signal pins share the one 103.6 um edge, so
# they stand four M5 tracks apart, and the first one is set so that the lookup group ends just
# before the clock at mid-width.
set pin_start 9.0
set pin_pitch 0.192
set pin_group_gap 1.2

# Vertical supply straps, as {layer width spacing pitch offset}, VDD then VSS in each pitch. The
# pins on M5 keep three tracks from a strap's edge to their centre: at one track the top's router
# found the pins hemmed in by the strap and its via onto M6.
set supply_straps {
  {M5 0.12 0.072 5.4 0.3}
}
set pin_strap_clearance 0.144

# Keep the abstract's obstructions to the outline and to the supply shapes beyond it, so that the
# top reaches the pins on the south edge from outside.
set abstract_exact_edges 1

# Pad only the hold ends that miss the margin. The repair's default padding of ends that already
# met it put hold buffers on the SRAMs' ce_in pins in release 3.0's bank.
set hold_repair_margin_only 1
