# Timing repair after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read again with the tree built.
# scan_en is then left free, so that hold repair also covers the shift paths.
set ::clock_tree_built 1

# Spare flops were left free for the tree builder; from here on the repairs leave them as they are
source $::env(KSE_FLOORPLAN_DIR)/spares.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    $inst setDoNotTouch 1
  }
}
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Port registers off the mean arrival
# The tree builder has no rows over the partitions, so a branch may run over a bank and back. Such wires keep
# their delay at FF, where the cells get faster, and at the top they put the configuration registers in the
# east channel 49 ps after the mean. Where a level sets KSE_PORT_ARRIVAL_PS, each group of port registers
# further than that from the mean at either corner gets a leaf of its own. The leaf is a chain of up to six
# copies of the group's leaf cell, fed from the tree net within 60 um that brings the group nearest the mean
# at both corners. With no copy the group hangs on that net itself, which a late group behind a clock gate may
# need. A group is the port registers of one leaf net, or the clock gate above gated ones.
proc ::kse_tree_nets {clock_net} {
  set found {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found [list [$pin getNet] $inst $pin]
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $found
}

proc ::kse_group_offset {clock pins means} {
  set worst 0.0
  dict for {scene mean} $means {
    foreach pin $pins {
      set time [::port_arrivals::arrival $clock $::port_arrivals::pin($pin) $scene]
      if {$time eq ""} {
        return 1e9
      }
      set worst [expr {max($worst, abs($time - $mean))}]
    }
  }
  return $worst
}

# Chain of cells at one place between a net and the loads, returning the chain's first input
proc ::kse_build_leaf {name master x y source loads cells} {
  set block [ord::get_db_block]
  set input $source
  set head NULL
  for {set step 0} {$step < $cells} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$step]
    $output setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $output
      } elseif {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "A"} {
        $pin connect $input
        if {$head eq "NULL"} {
          set head $pin
        }
      }
    }
    set input $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  return $head
}

proc ::kse_remove_leaf {name cells loads nets} {
  set block [ord::get_db_block]
  foreach load $loads net $nets {
    $load disconnect
    $load connect $net
  }
  for {set step 0} {$step < $cells} {incr step} {
    odb::dbInst_destroy [$block findInst ${name}_$step]
    odb::dbNet_destroy [$block findNet ${name}_net_$step]
  }
}

proc ::kse_port_leaves {clock limit} {
  set block [ord::get_db_block]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]

  set means {}
  set offsets {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set sinks [::port_arrivals::sinks $clock $scene]
    set mean [::port_arrivals::mean $sinks]
    dict set means $scene $mean
    dict for {pin time} $sinks {
      dict lappend offsets $pin [expr {abs($time - $mean)}]
    }
  }
  puts "Port registers: mean clock arrival [join [lmap {scene mean} $means { format "%.1f at %s" $mean $scene }] {, }]"

  # Groups
  set groups {}
  dict for {pin side} [::port_arrivals::registers $sinks] {
    if {[tcl::mathfunc::max {*}[dict get $offsets $pin]] <= $limit} continue
    lassign [::port_arrivals::clock_path $pin] leaf_net leaf_driver depth gate
    dict lappend groups [expr {$gate eq "NULL" ? [$leaf_net getName] : [$gate getName]}] $pin
  }
  if {[dict size $groups] == 0} {
    puts "Port registers: all within $limit ps of the mean"
    return
  }

  set taps [::kse_tree_nets [[$block findBTerm $clock] getNet]]
  set index 0
  dict for {group pins} $groups {
    set gate [$block findInst $group]
    if {$gate ne "NULL"} {
      set loads [list [$gate findITerm CLK]]
    } else {
      set loads [lmap pin $pins { [::port_arrivals::pin_inst $pin] findITerm [file tail $pin] }]
    }
    set nets [lmap load $loads { $load getNet }]
    set master [[::port_arrivals::driver [lindex $nets 0]] getMaster]
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    # Taps nearby that carry the rising edge
    set candidates {}
    foreach tap $taps {
      lassign $tap net cell pin
      lassign [$cell getLocation] tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
      set output [get_pins [$cell getName]/[[$pin getMTerm] getName]]
      if {[::port_arrivals::arrival $clock $output [lindex $means 0]] eq ""} continue
      lappend candidates $net
    }

    # Tries
    set before [::kse_group_offset $clock $pins $means]
    set best [list $before 0 NULL]
    set name port_clock_$index
    for {set cells 0} {$cells <= 6} {incr cells} {
      foreach net $candidates {
        ::kse_build_leaf $name $master $x $y $net $loads $cells
        estimate_parasitics -placement
        set offset [::kse_group_offset $clock $pins $means]
        if {$offset < [lindex $best 0]} {
          set best [list $offset $cells $net]
        }
        ::kse_remove_leaf $name $cells $loads $nets
      }
    }

    # Best try, where it beats the tree
    lassign $best offset cells net
    if {$net eq "NULL"} {
      puts [format "Port registers: %s (%d) stays %.1f ps off, no tap comes nearer" $group [llength $pins] $before]
    } else {
      ::kse_build_leaf $name $master $x $y $net $loads $cells
      for {set step 0} {$step < $cells} {incr step} {
        [$block findInst ${name}_$step] setDoNotTouch 1
      }
      estimate_parasitics -placement
      puts [format "Port registers: %s (%d) from %.1f to %.1f ps off, fed from %s through %d %s" \
        $group [llength $pins] $before [::kse_group_offset $clock $pins $means] [$net getName] $cells [$master getName]]
    }
    incr index
  }
}

if {[info exists ::env(KSE_PORT_ARRIVAL_PS)] && $::env(KSE_PORT_ARRIVAL_PS) ne ""} {
  source $::env(KSE_ROOT)/scripts/port_arrivals.tcl
  ::kse_port_leaves clk $::env(KSE_PORT_ARRIVAL_PS)
}

repair_timing_helper
detailed_placement
