# Timing repair after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read again with the tree built.
# scan_en is then left free, so that hold repair also covers the shift paths.
set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
