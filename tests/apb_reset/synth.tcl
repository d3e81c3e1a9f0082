# Gate netlist of the configuration crossing for the reset-timing simulation
set out $env(KSE_APB_DIR)
file mkdir $out

foreach library $env(KSE_CELL_LIBS) {
  read_liberty $library
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top kse_apb_crossing -ignore_assertions $env(KSE_APB_RTL)

# Registers as in the levels' synthesis. No clock gates, because the simulation has an ideal clock and no
# tree would balance a gated branch.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}
read_sdc $env(KSE_APB_SDC)

synthesize
write_netlist $out/kse_apb_crossing.v
report_cell_usage > $out/cells.txt
