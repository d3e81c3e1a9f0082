# Scan chains by place
# The chains of a clock domain cover it in strips of equal flop count, each strip walked in bands that
# turn at its edges, starting at the end nearer its scan_in pin. Scan flops invert, so a chain of odd
# length shifts its data out inverted.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_limit 1000
set band_height [ord::microns_to_dbu 5.4]
set scan_buffer BUFx4f_ASAP7_75t_R

# Clock source of a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set inst [$load getInst]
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

proc port_bits {block prefix} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# A scan output that the RTL ties low, through any port buffers, is free for a chain of this level.
# The others belong to chains that hardened blocks carry through.
proc tied_off {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  return [$inst getLocation]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells left driving nothing once a tied-off scan_out is cut loose
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} return
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

# Connection that a dont_touch flop would refuse
proc connect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $keep
}

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}
# Domains go in name order, so that each one's chains always take the same scan ports (in the top, the
# last port goes to pclk).
set domains [lsort -stride 2 -index 0 $domains]
set scan_inputs {}
set scan_outputs {}
foreach scan_input [port_bits $block scan_in] scan_output [port_bits $block scan_out] {
  if {[tied_off $scan_output]} {
    lappend scan_inputs $scan_input
    lappend scan_outputs $scan_output
  }
}
set chain_count [llength $scan_inputs]
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains need a chain each, and only $chain_count scan outputs are free."
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}

# Chains by domain
# Each domain gets chains in proportion to its flops, at least one and enough to stay under the limit.
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($flop_count))))}]
  set share [expr {max($share, ([llength $flops] + $chain_limit - 1) / $chain_limit)}]
  dict set shares $domain $share
  incr given $share
}
while {$given > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest -1
  incr given -1
}
while {$given < $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest
  incr given
}

# Chain order
set chains {}
set ports [lsort -integer -index 1 [lmap port $scan_inputs {list $port [lindex [pin_location $port] 0]}]]
set next_port 0
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [location $flop] 0]}]]
  set size [expr {([llength $by_x] + $share - 1) / $share}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lmap entry [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {lindex $entry 0}]
    set bands [dict create]
    foreach flop $members {
      lassign [location $flop] x y
      dict lappend bands [expr {$y / $band_height}] [list $flop $x]
    }
    set order {}
    set turn 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap entry $row {lindex $entry 0}]
      set turn [expr {!$turn}]
    }
    lappend chains [list $domain [lindex $ports $next_port 0] $order]
    incr next_port
  }
}

# Stitching
foreach chain $chains {
  lassign $chain domain scan_input order
  set index [lsearch $scan_inputs $scan_input]
  set scan_output [lindex $scan_outputs $index]
  set start [pin_location $scan_input]
  if {[distance $start [location [lindex $order end]]] < [distance $start [location [lindex $order 0]]]} {
    set order [lreverse $order]
  }

  # A flop that drives a port directly cannot drive scan_out as well.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set output [[[lindex $order $last] findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] == 0} break
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_input getName]]
    $scan_input connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach flop $order {
    connect [$flop findITerm SI] $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName].scan_q]
      connect $output $net
    }
  }

  # scan_out is tied low until now
  set tie [$scan_output getNet]
  if {$tie ne "NULL"} {
    $scan_output disconnect
    remove_dangling $tie
  }

  # Port buffer
  # The last flop's output also drives its own logic, so scan_out gets a buffer of its own at the pin, or the
  # flop would drive the pin over the whole way from wherever the chain ends.
  set name [string map {[ _ ] {}} [$scan_output getName]]
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $scan_buffer] ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_output connect $port_net
  $buffer setLocation {*}[pin_location $scan_output]
  $buffer setPlacementStatus PLACED

  set length [llength $order]
  puts $report "[$scan_input getName] $domain $length [[lindex $order 0] getName] [[lindex $order end] getName]"
  if {$length > $chain_limit} {
    close $report
    error "Scan chain at [$scan_input getName] holds $length flops, over $chain_limit."
  }
}
close $report

# Supplies of the new port buffers
global_connect
puts "Scan stitch: $flop_count flops in $chain_count chains"
