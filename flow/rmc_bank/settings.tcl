# Bank partition floorplan settings

# outline
set bank_width 103.572
set bank_height 105.3

# SRAM sizes and channels
set sram_width 16.72
set sram_height 42.0
set sram_channel 15.12
set sram_stack_gap 1.08

# SRAM places, way 0 to 3 as {x y orientation}
# Two columns of two against the west edge, mirrored so that the pins face the spine side. Ways 0
# and 1 form the outer column and ways 2 and 3 the inner one, with a channel between them for the
# outer column's pins. The two SRAMs of a column stand four rows apart, since a pin at the foot of
# the upper one is too close to the lower one's obstruction when they abut.
set sram_places {}
foreach way {0 1 2 3} {
  set x [expr {$way / 2 ? $sram_width + $sram_channel : 0}]
  set y [expr {($way % 2) * ($sram_height + $sram_stack_gap)}]
  lappend sram_places [list $x $y MY]
}

# pin edge and layer, with the layer's tracks along the edge
set pin_edge east
set pin_layer M4
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Pin groups by interface, in order along the edge from its start (south on an east or west
# edge, west on a north or south edge): those before the clock, then those after it.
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

# first pin, pin pitch and gap between groups; the clock stands at the middle of the edge
set pin_start 2.0
set pin_pitch 0.24
set pin_group_gap 1.2

# Vertical supply straps, as {layer width spacing pitch offset}, VDD then VSS in each pitch. Pins
# on a strap's layer keep clear of it.
set supply_straps {
  {M5 0.12 0.072 5.4 0.3}
}
