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

# Take the spare groups out, joining each spare flop's chain neighbours, since with the scan
# enable held at 0 nothing reads them; left in, the checker found no partner for the spare
# flops and gave no answer within its budget. The sign-off command's own equivalence checks
# read the netlist with them.
set spares 0
foreach net [$block getNets] {
  if {[string match spare*_tie_lo [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
    set previous [$scan_in getNet]
    set next [$scan_out getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$next getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr spares
}
foreach net [$block getNets] {
  if {[string match spare*_tie_lo [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "equivalence netlist: $spares spare cells taken out"

write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(EQUIV_NETLIST)
