# Global-route timing by corner
# Detailed routing is only worth its run time once these figures are near sign-off's limits.
set report [open $::env(REPORTS_DIR)/5_1_timing.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup worst %.1f ps, total %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%s hold worst %.1f ps, total %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_hold.rpt
