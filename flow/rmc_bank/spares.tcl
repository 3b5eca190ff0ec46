# Bank spare groups

# Where a fix most likely lands: the miss buffer's page match, the lookup's four-way compare and
# way select, the two service queues, and the rows along the spine-side pins.
set page_match [with_fanin [cells_matching {^u_miss_buffer\.(lookup_match|svc_match|svc_page|svc_entry)}] 3]
set way_select [with_fanin [cells_matching {^u_lookup\.(e4_|e5_|res_|way_)}] 3]
set service [with_fanin [cells_matching {^u_miss_buffer\.u_(update|fill)_queue\.}] 2]
set pin_rows [cells_by_pin_edge 6.0]

insert_spare_groups [list \
  "page match" 10 $page_match \
  "way compare and select" 10 $way_select \
  "service queues" 6 $service \
  "spine-side pin rows" 8 $pin_rows] $::env(SPARE_SHARE) $::env(SPARE_COVER_UM)
