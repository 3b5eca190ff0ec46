# Netlist of a stage for the equivalence check

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::build/$::env(EQUIV_STAGE).odb

# Take the scan outputs off, since the RTL ties them to 0 and the chains
# now drive them; the check holds the scan enable at 0.
set block [ord::get_db_block]
foreach name $::env(SCAN_OUTPUTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no scan output $name"
  }
  odb::dbBTerm_destroy $port
}

write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(EQUIV_NETLIST)
