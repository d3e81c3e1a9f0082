# Timing round after the revision-2 allocator patch, in the place and route tool's own routed repair
# It runs on the patched fabric, and on the top once the revision-2 fabric's views replace the first, and
# only where the level misses setup or hold at a corner. Flops and the clock tree stay as
# they are, other cells may be sized or buffered, no cell is removed, and legalization may shift no more
# start cells than the ECO's move limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco_timing.txt w]

# Slack as the finishing stage reads it
# Right after extraction the timer reads setup and hold some tens of ps away from the finishing stage's
# report, so the slack that decides on the repair comes from written parasitics, read for each corner.
set spef $::env(OBJECTS_DIR)/6_0_eco_timing.spef
set ::clock_tree_built 1

proc worst_slacks {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(KSE_SDC)
  set slacks {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $slacks
}

set before [worst_slacks $spef]
puts $report "before: setup and hold in ps by corner ($::env(CORNERS)) $before"
set missed 0
foreach slack $before {
  if {$slack < 0} {
    set missed 1
  }
}
if {!$missed} {
  puts $report "no repair"
  close $report
  exit
}

# Constraints with the tree built
# As in the top's timing ECO, the layout is extracted before the SDC picks its port reference register,
# and the test ports (scan_en, and test_mode at the top) are left free, so that hold repair also covers
# the shift paths and repair does not pass over their nets.
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(KSE_SDC)
unset_case_analysis [get_ports $::env(KSE_REV2_FREE_PORTS)]

# Start cells
# Flops, clock gates and every cell on a clock net are left untouched and locked in place, so that the clock
# tree keeps its cells, places and sinks. The others may change size or threshold voltage.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set start_cells {}
set clocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(KSE_REV2_PREFIX)* $name] || [[$inst getMaster] isFiller]} continue
  dict set start_cells $name [list [$inst isDoNotTouch] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
  set on_clock [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [$inst getPlacementStatus] ne "PLACED"} {
    dict set clocked $name 1
  }
}

# Cells that may change
# With a room in sites, a start cell may be sized only where that much free row lies to its right, so that
# it grows in place. With a room of 0 every start cell may change, and with a negative one only those that
# lie on that many failing paths or more, the trunk of the late cones. Cells held back are locked, which
# keeps them as they are.
proc hold_cells {room} {
  global block start_cells clocked
  set trunk {}
  if {$room < 0} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(KSE_REV2_SETUP_MARGIN) \
      -group_path_count 5000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL"} {
          dict incr trunk [[$term getInst] getName]
        }
      }
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $cells $k] x0 x1 inst
      set name [$inst getName]
      if {![dict exists $start_cells $name]} continue
      if {[dict exists $clocked $name]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
        continue
      }
      set next [expr {$k + 1 < $count ? [lindex $cells [expr {$k + 1}] 0] : $x1 + $room * $site}]
      if {$room > 0 && $next - $x1 < $room * $site} {
        $inst setPlacementStatus LOCKED
      } elseif {$room < 0 && (![dict exists $trunk $name] || [dict get $trunk $name] < -$room)} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
}

proc release_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] keep master location status
      $inst setDoNotTouch $keep
      $inst setPlacementStatus $status
    }
  }
}

proc moved_cells {} {
  global block start_cells
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

proc setup_slack {} {
  set slack {}
  foreach corner $::env(CORNERS) {
    lappend slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  }
  return [tcl::mathfunc::min {*}$slack]
}

proc repair {moves rounds} {
  hold_cells_for $moves
  repair_routed_timing -all_gains -rounds $rounds -setup_margin $::env(KSE_REV2_SETUP_MARGIN) -hold_margin 0 \
    -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -repair_args [lindex $moves 1] \
    -design_args "-slew_margin 10 -cap_margin 10"
  release_cells
}

proc hold_cells_for {moves} {
  hold_cells [lindex $moves 0]
}

# Repair passes
# Removing buffers or rebuilding logic would take cells out of the start, so both are off, and so are moves
# along late paths. A round is kept for any gain, because the first rounds start far from the target. The
# first passes size only cells with room to grow in place, and swap threshold voltage, which keeps every
# width. Then single rounds may size the trunk cells of the late paths, each one kept only while the cells
# that legalization has shifted stay within the limit.
set in_place "-skip_remap -skip_buffer_removal -skip_cell_moves"
repair [list 2 $in_place] 3
repair [list 0 "-sequence vt_swap"] 3
set rounds 0
set paths 3
while {[setup_slack] < $::env(KSE_REV2_SETUP_MARGIN) && $rounds < 8 && $paths > 0} {
  set slack [setup_slack]
  begin_trial
  repair [list -$paths $in_place] 1
  set moved [moved_cells]
  if {$moved > $::env(KSE_REV2_MOVE_LIMIT)} {
    end_trial -undo
    puts $report "round on cells of $paths failing paths undone: $moved cells moved"
    break
  }
  end_trial -keep
  incr rounds
  puts $report "round on cells of $paths failing paths kept: [format %.1f [setup_slack]] ps, $moved cells moved"
  # A round that gains under 0.5 ps opens the next one to cells on fewer failing paths.
  if {[setup_slack] < $slack + 0.5} {
    incr paths -1
  }
}
repair [list 2 $in_place] 3

# Start cells back as they were, and the repair's own cells under the patch's prefix
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] keep master location status
    if {$location ne [$inst getLocation]} {
      puts $report "moved $name"
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      puts $report "resized $name $master [[$inst getMaster] getName]"
      incr resized
    }
  } elseif {![string match $::env(KSE_REV2_PREFIX)* $name] && ![[$inst getMaster] isFiller]} {
    $inst rename $::env(KSE_REV2_PREFIX)timing_$name
    incr added
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set after [worst_slacks $spef]
puts $report "after: setup and hold in ps by corner ($::env(CORNERS)) $after"
puts $report "cells added by the repair $added"
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed $name"
    incr removed
  }
}
puts $report "cells resized $resized"
puts $report "cells removed $removed"
puts $report "cells moved $moved"
close $report
if {$moved > $::env(KSE_REV2_MOVE_LIMIT)} {
  error "the timing round moved $moved cells, over the limit of $::env(KSE_REV2_MOVE_LIMIT)"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
