# Routed timing by corner
# The flow reads its SPEF once for every corner, which left fast-corner hold a few ps away from
# sign-off's, so each corner reads it on its own. The functional SDC is read again with the tree built,
# so scan_en is held at 0 as in sign-off's func mode.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup worst %.1f ps, total %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%s hold worst %.1f ps, total %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report

foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/6_hold_$corner.rpt
}
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/6_clock_skew.rpt
