# Bank paths named in the plan's timing section

set named_paths {
  "worst register to register" {-from [all_registers] -to [all_registers]}
  "SRAM read to E5" {-from [get_cells *u_sram.u_ram]}
  "input port to register" {-from [all_inputs] -to [all_registers]}
  "register to output port" {-from [all_registers] -to [all_outputs]}
}
