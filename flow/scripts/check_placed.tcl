# Constraints, macros and supplies of a placed level
# Each check prints PASS or FAIL with its count. The log of this run is searched afterwards for
# constraints that named nothing, since the timer only warns of them.
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_db $::env(KSE_DB)
read_sdc $::env(KSE_SDC)
set block [ord::get_db_block]
set failed 0

proc verdict {name faults} {
  global failed
  if {[llength $faults] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name: [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  set failed 1
}

# Unconstrained endpoints, unclocked registers, loops
set report $::env(KSE_OUT)/check_setup.rpt
if {[check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report]} {
  verdict constraints {}
} else {
  set file [open $report]
  verdict constraints [lsearch -all -inline [split [read $file] "\n"] Warning*]
  close $file
}

# Macros
# A macro must be placed, lie inside the core on the manufacturing grid, and overlap no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict "macros ([llength $macros])" $faults

# Supplies
# Every supply pin of every cell and macro is on a supply net, and each supply net's grid is in one piece.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend faults "[$net getName]: $message"
  }
}
verdict supplies $faults

if {$failed} {
  exit 1
}
