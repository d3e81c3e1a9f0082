# Timing of a resolved SDC against the budgets it was resolved from
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_def $::env(KSE_DEF)
read_sdc $::env(KSE_SDC)
read_spef $::env(KSE_SPEF)

# Unconstrained ports give INF on both sides, which Tcl cannot subtract.
proc same {recorded now} {
  if {$recorded eq $now} {
    return 1
  }
  if {[string is double -strict $recorded] && [string is double -strict $now]} {
    return [expr {abs($recorded - $now) <= 0.01}]
  }
  return 0
}

set record [open $::env(KSE_RECORD)]
set compared 0
set differ 0
foreach line [split [string trim [read $record]] "\n"] {
  set recorded [lassign [split $line "\t"] name]
  if {$name eq "design"} {
    set design [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
      [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]]
    set now [lmap value $design {sta::time_sta_ui $value}]
  } else {
    set port [get_ports $name]
    set now [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach a $recorded b $now {
    if {![same $a $b]} {
      puts "differs: $name, $recorded as resolved from the budgets, $now here"
      incr differ
      break
    }
  }
  incr compared
}
close $record

puts "compare: $compared rows, $differ differ by more than 0.01 ps"
if {$differ || !$compared} {
  exit 1
}
