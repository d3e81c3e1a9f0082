# Memory clocks on the register tree, then timing repair
# Each memory gets a leaf cell of its own beside the nearest ungated leaf, driven from the same net, so
# that it is clocked with the registers around it. The cell copies the tree's root cell, because the wire to
# the memory and its clock pins (25 fF each) load it more than a cluster of registers loads a leaf.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Ungated leaves
# The walk goes down through buffers and inverters only, so no branch behind a clock gate is taken.
set leaves {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "NULL"} continue
    set registers 0
    set buffers 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        incr buffers
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$buffers > 0} {
      lappend pending $output
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaves [list $inst $net]
    }
  }
}
if {[llength $leaves] == 0} {
  error "The clock tree has no ungated leaf for the memories."
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [[$iterm getInst] getMaster]
  }
}

# Memory leaves
set pins_by_macro [dict create]
foreach pin $::macro_clock_pins {
  dict lappend pins_by_macro [lindex $pin 0] [lindex $pin 1]
}
set index 0
dict for {name pin_names} $pins_by_macro {
  set macro [$block findInst $name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  lassign $nearest leaf parent
  set master [$leaf getMaster]
  if {[string range [$root getName] 0 2] eq [string range [$master getName] 0 2]} {
    set master $root
  }
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts "$name: [$master getName] beside [$leaf getName], [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
  incr index
}
global_connect

# Port buffers
# Each port keeps the buffer that placement put on it. Left free, hold repair put its buffers ahead of it at the
# pin, and setup repair at global route then removed both and hung gates and flops on the port itself.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1} continue
  if {[string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

source $::env(KSE_ROOT)/flow/hooks/post_cts.tcl
