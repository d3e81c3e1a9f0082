# Netlist of a placed level for the equivalence check
# Tap cells and the scan outputs have no counterpart in the RTL.
read_db $::env(KSE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(KSE_NETLIST)
