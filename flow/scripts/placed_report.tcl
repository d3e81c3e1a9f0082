# Setup timing, cells and utilization of a placed level at the slow corner, in one mode
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_db $::env(KSE_DB)
read_sdc $::env(KSE_SDC)
if {$::env(KSE_LEVEL) eq "kse_top"} {
  source [file join [file dirname [info script]] top_wire_rc.tcl]
} else {
  source $::env(KSE_PLATFORM)/setRC.tcl
}
estimate_parasitics -placement

set mode $::env(KSE_MODE)
set reports $::env(KSE_OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/placed_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/placed_${mode}_endpoints.rpt

# Cells and area
set block [ord::get_db_block]
set cells 0
set flops 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set summary [open $reports/placed_${mode}.rpt w]
puts $summary "mode $mode"
puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "cells $cells, of which $flops sequential"
puts $summary [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $units}] [expr {$macro_area / $units}] [expr {$core_area / $units}]]
close $summary
