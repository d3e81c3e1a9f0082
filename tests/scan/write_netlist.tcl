# Placed netlist of a level for the shift simulation
read_db $::env(KSE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(KSE_NETLIST)
