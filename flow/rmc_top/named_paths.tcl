# Top level paths named in the plan's timing section

set named_paths {
  "rsp0_ready into the response egress" {-from [get_ports rsp0_ready]}
  "rsp1_ready into the response egress" {-from [get_ports rsp1_ready]}
  "request ports into the skid buffers" {-from [get_ports {req0_* req1_*}]}
  "response ports out of the egress" {-to [get_ports {rsp0_* rsp1_*}]}
  "tbl_req_ready into the table port" {-from [get_ports tbl_req_ready]}
  "update port inputs" {-from [get_ports upd_*]}
  "core reset's lead gate" {-through [get_pins -of_objects [get_cells u_core_reset.g_lead.u_lead_gate] -filter "direction == output"]}
  "rst_n to upd_ready" {-from [get_ports rst_n] -to [get_ports upd_ready]}
  "page match in the dispatch" {-from [get_cells {u_ingress*.head_q* u_ingress*.second_q*}]}
  "E1 to E2 at row 3" {-to [get_cells u_row3/bank_lkp_*]}
  "update hold up the spine" {-to [get_cells u_row*/upd_hold_out*]}
  "update hold into upd_ready" {-from [get_cells u_row3/upd_hold_out*]}
  "E7 to E8, the spine return" {-from [get_cells {u_row*/ret_answer* u_row*/ret_hit* u_row*/ret_rel_answer*}]}
  "E7 to E8 from row 3" {-from [get_cells {u_row3/ret_answer* u_row3/ret_hit* u_row3/ret_rel_answer*}]}
  "worst register to register" {-from [all_registers] -to [all_registers]}
}
