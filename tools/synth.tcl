# Synthesis of one level, driven by tools/kse.mk
set top $env(KSE_TOP)
set out $env(KSE_SYNTH_DIR)
file mkdir $out
set_thread_count $env(KSE_THREADS)

# Libraries
# The first library sets the units, so the cells (ps, fF) go ahead of the macros (ns, pF).
foreach library $env(KSE_CELL_LIBS) {
  read_liberty $library
}
foreach library $env(KSE_MACRO_LIBS) {
  read_liberty $library
}
read_lef $env(KSE_LEFS)
flow_source $env(KSE_PLATFORM)/setRC.tcl

# Cells
# Flops with a Q pin have no scan twin, the latches have no place in this design, and the thin cells
# crowd the pins as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources
foreach box $env(KSE_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -include $env(KSE_RTL_DIR) -ignore_assertions $env(KSE_RTL)

# Registers
# Registers pair by name with the RTL and store the RTL's value, so the checks that compare them stay
# simple. The revision-2 allocator reads the final flags, which nothing reads in this revision.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(KSE_RESETS)
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_sdc -read_dir $env(KSE_SIGNOFF_DIR) $env(KSE_SDC)

# Port budgets count from the registers' mean clock arrival, so the depth of the tree must not
# count at the ports.
set_layout_estimate -figures {latency 0}
foreach pattern $env(KSE_KEEP) {
  set_dont_touch [get_cells $pattern]
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
