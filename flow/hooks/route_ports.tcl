# Port budgets on global routes
# The SDC takes its port budgets from the register nearest the mean clock arrival, picked after the tree on
# placement wires. On global routes that register's trunk came out 90 ps slower, which moved every budget
# with it: repair padded the credit outputs for hold that signoff does not see and left input hold misses
# unseen. The nets are routed once here so that the SDC picks its register on these wires.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports scan_en]

# Setup repair options on global routes
# The stock step calls repair_timing through repair_timing_helper, which takes no further options, so a level
# that sets KSE_GRT_REPAIR_ARGS gets them added here.
if {[info exists ::env(KSE_GRT_REPAIR_ARGS)]} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args {*}$::env(KSE_GRT_REPAIR_ARGS)
  }
}
