# Stand-alone SDC of one mode at one corner, with every port budget resolved to a number
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_def $::env(KSE_DEF)
read_spef $::env(KSE_SPEF)

set level $::env(KSE_LEVEL)
set mode $::env(KSE_MODE)
set corner $::env(KSE_CORNER)
set stem $::env(KSE_LOGS)/$level.$mode.$corner

# Budgets against the built tree, as sign-off reads them
# The parasitics are read again after the SDC, because OpenSTA times a load set after them wrongly
# until they are read again.
set ::clock_tree_built 1
read_sdc $::env(KSE_SDC)
read_spef $::env(KSE_SPEF)

# Timing to match
# The port slacks and the design's worst and total slacks, which the resolved SDC must give again.
set record [open $stem.ports.tsv w]
set design [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
  [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]]
puts $record [join [list design {*}[lmap value $design {sta::time_sta_ui $value}]] "\t"]
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend rows [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
foreach row [lsort -index 0 $rows] {
  puts $record [join $row "\t"]
}
close $record

write_sdc -digits 4 $stem.raw.sdc

# Reference arrivals
# OpenSTA counts a budget with a reference pin from that register's clock arrival, the late one in setup
# and the early one in hold on inputs and outputs alike, and takes it as clock latency, which
# set_max_delay -ignore_clock_latency leaves out. The resolved SDC keeps both by moving each clock's port
# delays onto two virtual clocks that carry the arrival as latency. A capture clock's -min latency
# counts in setup, so the outputs' clock carries the two values the other way round.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

# Clock names in every [get_clocks {...}] of a line, each with its virtual clocks behind it
proc with_virtual {line references} {
  set result ""
  while {[regexp -indices {\[get_clocks \{([^\}]*)\}\]} $line whole inside]} {
    set names {}
    foreach name [string range $line {*}$inside] {
      lappend names $name
      if {[dict exists $references $name]} {
        lappend names ${name}_inputs ${name}_outputs
      }
    }
    append result [string range $line 0 [expr {[lindex $whole 0] - 1}]] "\[get_clocks {$names}\]"
    set line [string range $line [expr {[lindex $whole 1] + 1}] end]
  }
  return $result$line
}

set source [open $stem.raw.sdc]
set raw [split [string trimright [read $source] "\n"] "\n"]
close $source

set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set references {}
set waveforms {}
set uncertainties {}
foreach line $raw {
  if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{([^\}]*)\})?} $line -> clock period waveform]} {
    dict set waveforms $clock [expr {$waveform eq "" ? [list 0 [expr {$period / 2.0}]] : $waveform}]
    dict set periods $clock $period
  }
  if {[regexp {^set_clock_uncertainty (-(?:setup|hold) \S+) (\S+)$} $line -> options clock]} {
    dict lappend uncertainties $clock $options
  }
  if {![string match "*-reference_pin*" $line]} {
    continue
  }
  if {![regexp $pattern $line -> command budget clock options pin ports]} {
    error "unread reference: $line"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "$clock has budgets against two reference registers"
  }
  dict set references $clock $pin
}

set lines {}
set exception 0
foreach line $raw {
  if {[regexp $pattern $line -> command budget clock options pin ports]} {
    set virtual [expr {$command eq "set_input_delay" ? "${clock}_inputs" : "${clock}_outputs"}]
    lappend lines "$command $budget -clock \[get_clocks {$virtual}\] $options$ports"
    continue
  }
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)} $line]} {
    set exception 1
  } elseif {![string match " *" $line]} {
    set exception 0
  }
  lappend lines [expr {$exception ? [with_virtual $line $references] : $line}]

  # Virtual clocks behind their clock
  if {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock] && [dict exists $references $clock]} {
    lassign [rise_arrival [dict get $references $clock] $clock] early late
    foreach {virtual max min} [list ${clock}_inputs $late $early ${clock}_outputs $early $late] {
      lappend lines "create_clock -name $virtual -period [dict get $periods $clock] -waveform {[dict get $waveforms $clock]}"
      lappend lines [format "set_clock_latency -max %.4f \[get_clocks {%s}\]" $max $virtual]
      lappend lines [format "set_clock_latency -min %.4f \[get_clocks {%s}\]" $min $virtual]
      foreach options [dict get $uncertainties $clock] {
        lappend lines "set_clock_uncertainty $options $virtual"
      }
    }
    dict set arrivals $clock [list $early $late]
  }
}

# Resolved SDC
set sdc [open $::env(KSE_OUT) w]
puts $sdc "# $level, $mode mode at $corner, from [file tail $::env(KSE_SDC)] on the routed layout (ps, fF)"
puts $sdc "# Port budgets count from the clock arrival at a reference register, early in hold and late in setup,"
puts $sdc "# which the virtual clocks CLOCK_inputs and CLOCK_outputs carry as latency:"
dict for {clock pin} $references {
  puts $sdc [format "#   %s at %s: %.3f and %.3f" $clock $pin {*}[dict get $arrivals $clock]]
}
puts $sdc [join $lines "\n"]
close $sdc
