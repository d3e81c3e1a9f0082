# Spare cells
# The clusters that flow/floorplan/floorplan.py plans for this level (spares.tcl in the floorplan folder) go in
# after global placement, each beside its unit: at the median place of the placed cells whose names begin with
# the unit's prefix, laid out in two rows there for detailed placement to legalize. Every input is tied to a
# tie cell of the cluster, and every output is left open. The gates, the ties and the tie nets are dont_touch,
# so that no repair uses or removes them. The flop's clock pin joins the clock that the unit's flops are on,
# so that the tree builder gives it a leaf near the cluster; it is left free here, because the tree builder
# stops on a dont_touch sink, and the step after the tree (flow/hooks/post_cts.tcl) marks it dont_touch.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(KSE_FLOORPLAN_DIR)/spares.tcl
set report [open $::env(REPORTS_DIR)/spares.txt w]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc ::kse_spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Placed cells of each unit: their places and the clock ports of their flops
set units [dict create]
foreach cluster $spare_clusters {
  dict set units [lindex $cluster 1] [dict create xs {} ys {} clocks {}]
}
# The database keeps the bus brackets of names escaped, which the plan's prefixes are not.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $spare_prefix $name] == 0 || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  dict for {unit data} $units {
    if {[string first $unit $name] != 0} continue
    lassign [$inst getLocation] x y
    dict with data {
      lappend xs $x
      lappend ys $y
      set clock_pin [$inst findITerm CLK]
      if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL"} {
        lappend clocks [::kse_spare_clock_port $clock_pin]
      }
    }
    dict set units $unit $data
  }
}

proc ::kse_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set core [$block getCoreArea]
set site_width 54
set row_height 270
set copies [dict create]
set count 0
foreach cluster $spare_clusters {
  lassign $cluster name unit cells
  set data [dict get $units $unit]
  set xs [dict get $data xs]
  if {[llength $xs] == 0} {
    close $report
    error "Spare cluster $name: no placed cell of unit $unit"
  }
  # The unit's clock: the port that most of its flops are on
  set tally [dict create]
  foreach port [dict get $data clocks] {
    if {$port ne ""} {
      dict incr tally $port
    }
  }
  if {[dict size $tally] == 0} {
    close $report
    error "Spare cluster $name: the flops of unit $unit reach no clock port"
  }
  set clock_port [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
  set clock_net [[$block findBTerm $clock_port] getNet]

  # Anchor: the unit's median place, the n-th cluster of a unit stacked above the first
  set copy [expr {[dict exists $copies $unit] ? [dict get $copies $unit] : 0}]
  dict set copies $unit [expr {$copy + 1}]
  set x [::kse_median $xs]
  set y [expr {[::kse_median [dict get $data ys]] + $copy * $spare_stack_y}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set y [expr {min($y, [$core yMax] - 2 * $row_height)}]

  # Ties first, then the cells in two rows of about equal width
  set ties [dict create]
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set offset 0
  set row 0
  foreach cell $cells {
    lassign $cell cell_name master_name role tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $report
      error "Spare cluster $name: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    if {$role eq "tie"} {
      set net [odb::dbNet_create $block ${cell_name}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $tie $net
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {$role eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    if {$row == 0 && 2 * ($offset + [$master getWidth]) > $width} {
      set row 1
      set offset 0
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  dict for {tie net} $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%s %s %d cells of the unit, at (%.3f, %.3f), clock %s" $name $unit [llength $xs] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $clock_port]
}
close $report
global_connect
puts "Spares: $count cells in [llength $spare_clusters] clusters"
