# Cell delays of the crossing's netlist at one corner, with pin loads and no wires
foreach library $env(KSE_CELL_LIBS) {
  read_liberty $library
}
read_verilog $env(KSE_APB_NETLIST)
link_design kse_apb_crossing
read_sdc $env(KSE_APB_SDC)

# The asynchronous clear and set are the arcs under test, and the tool times them only when asked
set sta_preset_clear_arcs_enabled 1
write_sdf -digits 4 -compute_unused_arcs $env(KSE_APB_SDF)
