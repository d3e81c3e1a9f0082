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
# The repair keeps to the flow's cell list, as every stage before it does: without it, hold repair took the
# slow HB1xp67 delay cells that the list bars, and some served as slew buffers.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
# Hold margin: this repair's extraction gives vias no resistance, where sign-off's extraction gives each cut
# the platform's value (17.2 ohm on V1 to V3, down to 6.3 on V8 and V9), and clock wires over the partitions
# pass many vias. On the routed top of the clean run of aacbe60, sign-off's extraction read hold at FF up to
# 5.3 ps worse than this repair's on shift paths, 9.0 ps at top registers and 10.6 ps between two partitions
# (runs/top_eco.rst). Only shift paths came under 8 ps in either reading, and the others read 12.9 ps or more
# by sign-off's extraction, so the repair aims 6 ps above hold, which covers the shift paths' difference.
# Ends that already meet that margin get no padding (-hold_missed_only): by default the repair pads narrow
# ends too, which took about 1,000 BUFx2 onto shift paths whatever the margin was.
# Slews are repaired with 20% in hand, the most that changes this repair's choices (25% gave the same layout).
# Sign-off's extraction counts the vias of nets that step between M6 and M7 over the partitions, and read the
# far pins of such nets up to a fifth slower than this repair (runs/top_eco.rst); with 10% in hand two pins
# came out over the limit.
# Setup margin, by level (flow/flow.mk). This session holds both corners, and the SDC's port budgets count
# from the register nearest the mean arrival, which the SDC picks when it is read; sign-off and the triage
# readings time one corner a session. On the routed top with spare cells (make final-kse_top, 2026-12-23)
# this repair read setup at +5.9 ps before it started, while a fresh reading of the same database at SS alone
# read the paths from m_axis_tready into u_result at -17.0 ps with this extraction and -10.9 ps with via
# resistance (make triage-kse_top KSE_TRIAGE_STAGE=base), and sign-off read -11.8 ps after the repair. The
# top's repair therefore aims 25 ps above setup; the bank's aims at 0.
repair_routed_timing -setup_margin $::env(KSE_ECO_SETUP_MARGIN) -hold_margin $::env(KSE_ECO_HOLD_MARGIN) -hold_args -hold_missed_only \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin 20 -cap_margin 10"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
