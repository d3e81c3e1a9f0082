# Timing endpoints of the routed top at one corner, by the layout tool's own extraction or from a SPEF file,
# with the constraints that the top's routed repair reads (test ports free): endpoint, startpoint and slack
# in ps, one line each, for scripts/hold_triage.py.
#   KSE_LIBS (the corner's Liberty with the partitions' views), KSE_DB, KSE_SPEF (a file, or empty for the
#   layout tool's extraction), KSE_PLATFORM, KSE_RC_RULES, KSE_SDC, KSE_DELAY (min or max), KSE_SLACK_MAX (ps),
#   KSE_ENDPOINTS (output)
suppress_message STA 1212
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_db $::env(KSE_DB)
if {$::env(KSE_SPEF) eq ""} {
  source $::env(KSE_ROOT)/flow/scripts/top_wire_rc.tcl
  extract_parasitics -ext_model_file $::env(KSE_RC_RULES) -for_timing
} else {
  read_spef $::env(KSE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

set channel [open $::env(KSE_ENDPOINTS) w]
set count 0
foreach path_end [find_timing_paths -path_delay $::env(KSE_DELAY) -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(KSE_SLACK_MAX)] {
  puts $channel [join [list [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]] \t]
  incr count
}
close $channel
puts "$count endpoints under $::env(KSE_SLACK_MAX) ps written to $::env(KSE_ENDPOINTS)"
