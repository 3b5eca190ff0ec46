# Bank paths named in the plan's timing section

set named_paths {
  "worst register to register" {-from [all_registers] -to [all_registers]}
  "SRAM clock gate enable" {-to [get_pins *u_sram.u_clock_gate.u_icg/ENA]}
  "into the SRAM pins (E3 to E4)" {-to [get_cells *u_sram.u_ram]}
  "SRAM read to E5" {-from [get_cells *u_sram.u_ram]}
  "E5 to E6" {-from [get_cells u_lookup.e5_*] -to [all_registers]}
  "input port to register" {-from [all_inputs] -to [all_registers]}
  "register to output port" {-from [all_registers] -to [all_outputs]}
}
