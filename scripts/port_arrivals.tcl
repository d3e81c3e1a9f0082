# Clock arrivals at the top's port registers against the mean of the clock's registers, one corner a session

namespace eval ::port_arrivals {}

# Mean of early and late arrival of the rising source edge, or "" where the edge arrives inverted
proc ::port_arrivals::arrival {clock pin {scene ""}} {
  set command [list report_arrival -digits 3]
  if {$scene ne ""} {
    lappend command -scene $scene
  }
  # The timer runs the command outside the caller's frame, so it gets the words, not variables.
  with_output_to_variable text [concat $command [list $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc ::port_arrivals::db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc ::port_arrivals::pin_inst {pin_name} {
  db_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# {pin arrival} of the clock's rising-edge registers, without macros and clock gates, as the mean counts them
proc ::port_arrivals::sinks {clock {scene ""}} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [pin_inst [get_full_name $pin]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set time [arrival $clock $pin $scene]
    if {$time ne ""} {
      dict set found [get_full_name $pin] $time
      set ::port_arrivals::pin([get_full_name $pin]) $pin
    }
  }
  return $found
}

proc ::port_arrivals::mean {sinks} {
  expr {[tcl::mathop::+ {*}[dict values $sinks]] / double([dict size $sinks])}
}

# {pin input|output|both} of the sinks that capture from an input or launch to an output on a path timed
# for setup. The reset pins (bounded by set_max_delay), the test pins and asynchronous pins are left out,
# and so are outputs whose setup is a false path (the core's scan_out in the functional SDC).
proc ::port_arrivals::timed {port} {
  set slack [get_property $port slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc ::port_arrivals::registers {sinks} {
  set skipped [get_ports -quiet {rst_n presetn scan_en test_mode}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $skipped $port] < 0 && [timed $port]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[timed $port]} {
      lappend outputs $port
    }
  }
  set async {}
  foreach pin [all_registers -async_pins] {
    dict set async [get_full_name $pin] 1
  }
  set clock_pins {}
  dict for {pin time} $sinks {
    dict set clock_pins [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
  }

  set ports {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $async $name]} continue
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $clock_pins $cell]} {
      dict set ports [dict get $clock_pins $cell] input
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} continue
    if {[dict exists $ports $name]} {
      dict set ports $name both
    } else {
      dict set ports $name output
    }
  }
  return $ports
}

# Driver of a net, or NULL
proc ::port_arrivals::driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# {leaf_net leaf_driver depth gate} of a clock pin, walking up through buffers, inverters and clock gates
proc ::port_arrivals::clock_path {pin_name} {
  set inst [pin_inst $pin_name]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  set leaf_net $net
  set leaf_driver NULL
  set depth 0
  set gate NULL
  while {$net ne "NULL"} {
    set cell [driver $net]
    if {$cell eq "NULL"} break
    if {$leaf_driver eq "NULL"} {
      set leaf_driver $cell
    }
    incr depth
    if {$gate eq "NULL" && [string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
    }
    set net NULL
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set net [$pin getNet]
      }
    }
  }
  list $leaf_net $leaf_driver $depth $gate
}

proc ::port_arrivals::place_um {inst} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x y
  list [format %.1f [expr {$x / $micron}]] [format %.1f [expr {$y / $micron}]]
}

proc ::port_arrivals::report {clock file {header {}}} {
  set sinks [sinks $clock]
  set mean [mean $sinks]
  set rows {}
  dict for {pin side} [registers $sinks] {
    set time [dict get $sinks $pin]
    lassign [clock_path $pin] leaf_net leaf_driver depth gate
    lassign [place_um [pin_inst $pin]] x y
    lassign [place_um $leaf_driver] leaf_x leaf_y
    set reach [format %.1f [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    lappend rows [list [expr {$time - $mean}] $pin $side [format %.1f $time] $x $y [$leaf_net getName] \
      [$leaf_driver getName] [[$leaf_driver getMaster] getName] $leaf_x $leaf_y $reach $depth \
      [expr {$gate eq "NULL" ? "-" : [$gate getName]}]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set times [lmap row $rows { lindex $row 3 }]
  set offsets [lmap row $rows { expr {abs([lindex $row 0])} }]

  set out [open $file w]
  foreach line $header {
    puts $out $line
  }
  puts $out "clock $clock, period [format %.1f [get_property [get_clocks $clock] period]]"
  puts $out "registers [dict size $sinks], mean arrival [format %.1f $mean]"
  puts $out [format "port registers %d, arrivals %.1f to %.1f, spread %.1f, largest offset from the mean %.1f" \
    [llength $rows] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [tcl::mathfunc::max {*}$offsets]]
  puts $out ""
  puts $out [join {offset register side arrival x y leaf_net leaf_driver leaf_cell leaf_x leaf_y reach depth gate} \t]
  foreach row $rows {
    puts $out [join [lreplace $row 0 0 [format %+.1f [lindex $row 0]]] \t]
  }

  # Leaves of the port registers
  puts $out ""
  puts $out [join {leaf_net port_registers mean_arrival loads} \t]
  set by_leaf {}
  foreach row $rows {
    dict lappend by_leaf [lindex $row 6] [lindex $row 3]
  }
  dict for {leaf values} $by_leaf {
    set loads [llength [lmap pin [[[ord::get_db_block] findNet $leaf] getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]]
    puts $out [join [list $leaf [llength $values] \
      [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] $loads] \t]
  }
  close $out
  return [llength $rows]
}

# Report
# Run on its own in the layout tool (the flow's odb), or in the tool that draws the pictures (a DEF, or an odb
# that it wrote):
#   KSE_DB, or KSE_DEF with KSE_LEFS; KSE_LIBS, the corner's Liberty with the partitions' views;
#   KSE_SPEF, else wires from the placement after KSE_WIRE_RC; KSE_SDC; KSE_CLOCK (clk); KSE_ARRIVAL_REPORT.
if {[info exists ::env(KSE_ARRIVAL_REPORT)]} {
  suppress_message STA 1212
  foreach library $::env(KSE_LIBS) {
    read_liberty $library
  }
  if {[info exists ::env(KSE_DB)] && $::env(KSE_DB) ne ""} {
    read_db $::env(KSE_DB)
    set layout $::env(KSE_DB)
  } else {
    foreach lef $::env(KSE_LEFS) {
      read_lef $lef
    }
    read_def $::env(KSE_DEF)
    set layout $::env(KSE_DEF)
  }

  # The SDC names its helper and files from the project's root.
  set ::clock_tree_built 1
  set here [pwd]
  cd [file dirname [file dirname [file normalize [info script]]]]
  read_sdc $::env(KSE_SDC)
  cd $here
  set_propagated_clock [all_clocks]
  if {[info exists ::env(KSE_SPEF)] && $::env(KSE_SPEF) ne ""} {
    read_spef $::env(KSE_SPEF)
    set wires "SPEF $::env(KSE_SPEF)"
  } else {
    if {[info exists ::env(KSE_WIRE_RC)] && $::env(KSE_WIRE_RC) ne ""} {
      source $::env(KSE_WIRE_RC)
    }
    estimate_parasitics -placement
    set wires "placement estimate"
  }

  set clock [expr {[info exists ::env(KSE_CLOCK)] ? $::env(KSE_CLOCK) : "clk"}]
  set count [::port_arrivals::report $clock $::env(KSE_ARRIVAL_REPORT) [list "layout $layout" "wires $wires"]]
  puts "port_arrivals: $count port registers of $clock, report $::env(KSE_ARRIVAL_REPORT)"
}
