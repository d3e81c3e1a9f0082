# Timing ECO on the routed database, in the place and route tool's own routed repair
# The last setup and hold misses are repaired on extracted parasitics at both corners, and only the nets
# that changed are routed again. The result goes in as the finishing stage's input, so that the stock
# report, netlist, parasitics and GDS follow from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc

# Constraints with the tree built
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read,
# so the layout is extracted first. Picked on estimated wires, that register was 53 ps off sign-off's at the
# top, and the repair met input paths that sign-off then failed by 29 ps. scan_en is left free, so that hold
# repair also covers the shift paths. test_mode is left free too, because repair passes over the nets of a
# constant port: its net ran 190 um on M2 along a channel and sign-off read 0.341 ns of slew against 0.32.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair
remove_fillers
# Slews are repaired with 10% in hand, since sign-off's own extraction read two pins 1 to 2% over the limit
# that this repair had just met.
repair_routed_timing -setup_margin 0 -hold_margin $::env(KSE_ECO_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin 10 -cap_margin 10"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
