# Flat routed timing of a level with its partitions' netlists and parasitics, at one corner in one mode
set top $::env(KSE_FLAT_TOP)
set corner $::env(KSE_CORNER)
set mode $::env(KSE_MODE)
set report $::env(KSE_REPORT)
set verdict "flat timing $top $corner $mode"
set summary [list "Flat timing of $top at the $corner corner in $mode mode"]

proc stop {message} {
  global report summary verdict
  lappend summary "FAIL $verdict: $message"
  set file [open $report w]
  puts $file [join $summary "\n"]
  close $file
  puts "FAIL $verdict: $message"
  exit 1
}

# Warnings that a step printed
proc warnings {script} {
  utl::teeStringBegin
  uplevel 1 $script
  regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]
}

# Side judged at this corner
switch $corner {
  slow { set side max; set check setup }
  fast { set side min; set check hold }
  default { stop "unknown corner $corner" }
}

# Inputs
set spefs [list $top $::env(KSE_SPEF)]
foreach part $::env(KSE_PARTITION_SPEFS) {
  lappend spefs {*}[split $part =]
}
set netlists $::env(KSE_NETLISTS)
if {![llength $netlists]} {
  stop "no netlist given"
}
foreach file [concat $::env(KSE_LIBS) $netlists [dict values $spefs] $::env(KSE_SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Libraries and netlists
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
set found [warnings {
  foreach netlist $netlists {
    read_verilog $netlist
    lappend summary "netlist $netlist"
  }
  set linked [link_design $top]
}]
if {!$linked} {
  stop "cannot link $top"
}

# A module or cell that was never read is linked as an empty box, which no path crosses.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}

# Only the missing LEF is expected, since the timer needs none. A module defined twice, an empty one or an
# undriven net fails.
set found [lsearch -all -inline -not $found "*LPN-0068*"]
if {[llength $found]} {
  stop "the netlists gave [llength $found] warnings such as [lindex $found 0]"
}

# Parasitics
# Each file must name the design of its instance, fit its nets and pins without a warning, and annotate
# drivers that had none. Generated net names such as _00001_ recur in every level, so a file of another
# level can still annotate many drivers.
proc annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> missing partial]} {
    stop "unreadable annotation report: $text"
  }
  list $missing $partial
}

set missing [lindex [annotation] 0]
foreach {instance file} $spefs {
  if {$instance eq $top} {
    set design $top
  } else {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      stop "no instance $instance for $file"
    }
    set design [get_property $cell ref_name]
  }
  set channel [open $file]
  set named ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> named
  }
  close $channel
  if {$named ne $design} {
    stop "$file is for design '$named', not $design in $instance"
  }

  set found [warnings {
    if {$instance eq $top} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }]
  if {[llength $found]} {
    stop "$file does not fit $instance, [llength $found] warnings such as [lindex $found 0]"
  }

  set left [lindex [annotation] 0]
  if {$left >= $missing} {
    stop "$file annotates nothing in $instance"
  }
  lappend summary "parasitics $file in $instance: [expr {$missing - $left}] drivers"
  set missing $left
}

# Drivers left without parasitics must drive nothing, like the unused carry outputs of adders, and no
# driver may have parasitics for only some of its loads.
lassign [annotation] missing partial
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set listed [dict create missing {} partial {}]
set section ""
foreach line [split $text "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers." $line]} {
    set section missing
  } elseif {$section ne "" && [string trim $line] ne ""} {
    dict lappend listed $section [string trim $line]
  }
}
if {[llength [dict get $listed missing]] != $missing || [llength [dict get $listed partial]] != $partial} {
  stop "the annotation report lists other drivers than it counts"
}
set loaded {}
foreach name [dict get $listed missing] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "unannotated driver $name not found"
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
lappend summary "unannotated drivers $missing, of which [llength $loaded] with loads, partly annotated $partial"
if {[llength $loaded]} {
  stop "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
}
if {$partial} {
  stop "$partial drivers are partly annotated, such as [lrange [dict get $listed partial] 0 4]"
}

# Constraints with the tree built
# The SDC's port budgets count from the registers' mean clock arrival, which needs propagated clocks.
set ::clock_tree_built 1
set found [warnings { read_sdc $::env(KSE_SDC) }]
if {[llength $found]} {
  stop "$::env(KSE_SDC) gave [llength $found] warnings such as [lindex $found 0]"
}
set_propagated_clock [all_clocks]
lappend summary "constraints $::env(KSE_SDC)"

# Slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {$worst > 1e9} {
  stop "no $check check was timed"
}
lappend summary [format "worst %s slack %.1f ps" $check $worst]
lappend summary [format "total negative %s slack %.1f ps" $check $total]
if {$worst < 0} {
  set result [format "FAIL %s: worst %s slack %.1f ps" $verdict $check $worst]
} else {
  set result [format "PASS %s: worst %s slack %.1f ps" $verdict $check $worst]
}
lappend summary $result

# Five worst endpoints, a path each
set endpoints {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path_end pin]
  if {$pin ni $endpoints && [llength $endpoints] < 5} {
    lappend endpoints $pin
  }
}
set file [open $report w]
puts $file [join $summary "\n"]
close $file
foreach pin $endpoints {
  report_checks -to $pin -path_delay $side -fields {fanout cap slew} -digits 1 >> $report
}

# Paths between registers
# Port budgets count from the mean clock arrival over every register read, which in a flat read includes the
# partitions' own. These ends are listed apart, for triage only, and do not change the verdict.
set channel [open $report a]
puts $channel "\nRegister to register, five worst ends (not judged apart)"
close $channel
report_checks -path_delay $side -from [all_registers] -to [all_registers] -format end -group_path_count 5 \
  -digits 1 >> $report

puts $result
if {[string match FAIL* $result]} {
  exit 1
}
