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
# The SDC's port budgets count from the register nearest its clock's mean arrival, which needs propagated
# clocks. Read flat, the helper takes that mean over the partitions' registers too, while sign-off sees the
# partitions as macros and takes it over the top's own registers only. We therefore replace the reference
# pin of every port delay with the pick over the top's own registers of the same clock.
set ::clock_tree_built 1
set partitions [lrange [dict keys $spefs] 1 end]
set latencies {}
set references {}
set flat_picks {}

# Clock arrival at a register, midway between early and late, after the clock's rising edge
proc latency {clock_pin clock} {
  global latencies
  if {![dict exists $latencies $clock_pin]} {
    with_output_to_variable text [list report_arrival -digits 6 $clock_pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      stop "no arrival of $clock at [get_full_name $clock_pin] in: $text"
    }
    set rise [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    dict set latencies $clock_pin [expr {($early + $late) / 2 - $rise}]
  }
  dict get $latencies $clock_pin
}

# Reference of a clock
# The registers are those the helper counts, clocked on the clock's rising edge, with no macros, clock
# gates or dividers, and none inside a partition. A clock is measured before its first port delay is set,
# because every delay set afterwards makes the next arrival query time the design again.
proc clock_reference {clock} {
  global partitions references top
  if {[dict exists $references $clock]} {
    return [lindex [dict get $references $clock] 0]
  }
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set times {}
  foreach clock_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$clock_pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set name [get_full_name $cell]
    if {1 in [lmap partition $partitions { expr {[string first $partition/ $name] == 0} }]} continue
    dict set times $clock_pin [latency $clock_pin $clock]
  }
  if {![dict size $times]} {
    stop "$clock clocks no register of $top outside the partitions"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {clock_pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $clock_pin] $clock_pin }]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  dict set references $clock [list $reference [dict size $times] $mean]
  return $reference
}

# Port delays with the top's reference
proc delay_with_reference {command words} {
  global flat_picks
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set clock_at [lsearch -exact $words -clock]
    if {$clock_at < 0} {
      stop "a port delay names a reference pin but no clock: $words"
    }
    set clock [get_name [sta::get_clock_error clock [lindex $words $clock_at+1]]]
    dict set flat_picks $clock [sta::get_port_pin_error pin [lindex $words $at+1]] 1
    lset words $at+1 [clock_reference $clock]
  }
  $command {*}$words
}

rename set_input_delay timer_set_input_delay
rename set_output_delay timer_set_output_delay
proc set_input_delay {args} { delay_with_reference timer_set_input_delay $args }
proc set_output_delay {args} { delay_with_reference timer_set_output_delay $args }
set found [warnings { read_sdc $::env(KSE_SDC) }]
rename set_input_delay {}
rename set_output_delay {}
rename timer_set_input_delay set_input_delay
rename timer_set_output_delay set_output_delay
if {[llength $found]} {
  stop "$::env(KSE_SDC) gave [llength $found] warnings such as [lindex $found 0]"
}
set_propagated_clock [all_clocks]
lappend summary "constraints $::env(KSE_SDC)"
dict for {clock entry} $references {
  lassign $entry reference count mean
  lappend summary [format "%s: port budgets count from %s at %.1f ps, nearest the mean %.1f ps of %d registers of %s" \
    $clock [get_full_name $reference] [latency $reference $clock] $mean $count $top]
  foreach pin [dict keys [dict get $flat_picks $clock]] {
    lappend summary [format "%s: the flat read of the SDC chose %s at %.1f ps" $clock [get_full_name $pin] [latency $pin $clock]]
  }
}

# Slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {$worst > 1e9} {
  stop "no $check check was timed"
}
lappend summary [format "worst %s slack %.1f ps" $check $worst]
lappend summary [format "total negative %s slack %.1f ps" $check $total]

# Worst slack of each kind of path, for triage
proc worst_slack {args} {
  global side
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  format "%.1f ps" $worst
}
lappend summary "worst $check slack between registers [worst_slack -from [all_registers] -to [all_registers]]"
lappend summary "worst $check slack from input ports [worst_slack -from [all_inputs]]"
lappend summary "worst $check slack to output ports [worst_slack -to [all_outputs]]"

# Five worst endpoints, a path each
set endpoints {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path_end pin]
  if {$pin ni $endpoints && [llength $endpoints] < 5} {
    lappend endpoints $pin
  }
}
set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
lappend summary "worst $check path from [get_full_name [get_property $path_end startpoint]] to [get_full_name [$path_end pin]]"
if {$worst < 0} {
  set result [format "FAIL %s: worst %s slack %.1f ps" $verdict $check $worst]
} else {
  set result [format "PASS %s: worst %s slack %.1f ps" $verdict $check $worst]
}
lappend summary $result
set file [open $report w]
puts $file [join $summary "\n"]
close $file
foreach pin $endpoints {
  report_checks -to $pin -path_delay $side -fields {fanout cap slew} -digits 1 >> $report
}

# Paths between registers, listed apart for triage
set channel [open $report a]
puts $channel "\nRegister to register, five worst ends (not judged apart)"
close $channel
report_checks -path_delay $side -from [all_registers] -to [all_registers] -format end -group_path_count 5 \
  -digits 1 >> $report

puts $result
if {[string match FAIL* $result]} {
  exit 1
}
