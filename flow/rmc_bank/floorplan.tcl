# Bank partition floorplan

# outline
set width 103.572
set height 105.3
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_platform_tracks

# Find the four SRAMs by their master, one per way, in way order.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}

# Stand the SRAMs in two columns of two against the west edge, mirrored so
# that their pins face the spine side. Way 0 and 1 form the outer column
# and way 2 and 3 the inner one, with a channel between them for the
# outer column's pins. The two SRAMs of a column stand four rows apart,
# since a pin at the foot of the upper one is too close to the lower
# one's obstruction when they abut.
set sram_width 16.72
set sram_height 42.0
set channel 15.12
set stack_gap 1.08
set columns [list 0 [expr {$sram_width + $channel}]]
foreach name $srams way {0 1 2 3} {
  set x [lindex $columns [expr {$way / 2}]]
  set y [expr {($way % 2) * ($sram_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Put every port on the east edge on M4, grouped by interface from south
# to north, five tracks apart, with the clock at mid-height.
set pin_layer M4
set pin_pitch 0.24
set group_gap 1.2
set track_offset 0.012
set track_pitch 0.048

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc on_track {y} {
  set track [expr {round(($y - $::track_offset) / $::track_pitch)}]
  return [expr {$::track_offset + $track * $::track_pitch}]
}

proc place_group {patterns y} {
  foreach name [port_names $patterns] {
    place_pin -pin_name $name -layer $::pin_layer -location [list $::width [on_track $y]] \
      -force_to_die_boundary
    set y [expr {$y + $::pin_pitch}]
  }
  return [expr {$y + $::group_gap}]
}

# south half: updates, fills, lookups
set y 2.0
set y [place_group {upd_valid upd_page* upd_entry* upd_done upd_drop} $y]
set y [place_group {fill_valid fill_page* fill_entry* fill_done fill_drop} $y]
set y [place_group {lkp_valid lkp_port lkp_page* lkp_tag* lkp_opcode*} $y]

# clock at mid-height
set middle [expr {$height / 2}]
if {$y > $middle} {
  error "south pin groups reach [format %.2f $y] um, above the clock"
}
place_pin -pin_name clk -layer $pin_layer -location [list $width [on_track $middle]] \
  -force_to_die_boundary

# north half: results, releases, table requests, status, control, scan
set y [expr {$middle + $group_gap + $pin_pitch}]
set y [place_group {res_valid res_port res_hit res_merge res_tag* res_opcode* res_entry*} $y]
set y [place_group {rel_grant rel_grant_port rel_valid rel_port rel_tag* rel_opcode* rel_entry* rel_pending*} $y]
set y [place_group {treq_grant treq_valid treq_page* treq_pending} $y]
set y [place_group {hold ready idle perr_valid perr_set* perr_way* evt_hit evt_miss evt_merge} $y]
set y [place_group {rst way_mask* sweep_start} $y]
set y [place_group {scan_en scan_in* scan_out*} $y]
if {$y > $height - 1.0} {
  error "north pin groups reach [format %.2f $y] um, past the edge"
}

# refuse a port left out of the groups
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
