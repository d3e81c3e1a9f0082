# Revision-2 allocator patch on the routed revision-1 fabric
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco_patch.txt w]

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Frozen placement
# Every cell that is placed now is locked while the new cells are legalized, and placed again after.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
set start_locations {}
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Patch
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc eco_release {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master anchor connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setLocation {*}[[$block findInst $anchor] getLocation]
  $inst setPlacementStatus PLACED
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

source $::env(KSE_REV2_PATCH)
global_connect

# Nets left with no pin go with their wires
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Legalize the new cells
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    puts $report "moved $name"
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# Route the changed nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 {*}$route_args

# Antennas on the rerouted nets
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -verbose 1 {*}$route_args
  incr antenna_rounds
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report "nets rerouted [dict size $touched]"
puts $report "nets removed $emptied"
puts $report "cells moved $moved"
puts $report "antenna rounds $antenna_rounds"
close $report
puts "ECO: [dict size $touched] nets rerouted, $moved cells moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
