# Static IR drop of the top's own grid, with each partition's power drawn over all of its supply pins
set def $::env(KSE_IR_DEF)
set out $::env(KSE_IR_OUT)
set supply $::env(KSE_IR_SUPPLY)
set pitch $::env(KSE_IR_TAP_PITCH)
set verdict "top grid IR drop"

proc stop {message} {
  global verdict
  puts "FAIL $verdict: $message"
  exit 1
}

# Inputs
set reports [dict create]
foreach entry $::env(KSE_IR_PARTITIONS) {
  lassign [split $entry =] level report
  dict set reports $level $report
}
if {![dict size $reports]} {
  stop "no partition report given"
}
set inputs [concat $::env(KSE_IR_LEFS) $::env(KSE_IR_LIBS) [list $def $::env(KSE_IR_POWER)] [dict values $reports]]
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $out

# Partition power from each partition's own sign-off run
package require json
set level_power [dict create]
dict for {level report} $reports {
  set file [open $report]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
  if {[catch {dict get $figures power_mw} power_mw] || ![string is double -strict $power_mw]} {
    stop "$report has no power_mw figure"
  }
  dict set level_power $level [expr {$power_mw * 1e-3}]
}

# Technology, cells and partitions
foreach lef $::env(KSE_IR_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Tap cells
# One master a supply net and pin layer, with a pin of 10 x 10 nm that the analysis ties to the shape under it.
set tap_layers [dict create]
dict for {level report} $reports {
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    stop "no LEF gives the partition $level"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set tap_layers "[$mterm getName] [[$box getTechLayer] getName]" [$mterm getSigType]
      }
    }
  }
}
set tap_lef $out/taps.lef
set file [open $tap_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
dict for {key use} $tap_layers {
  lassign $key net layer
  set name KSE_IR_TAP_${net}_$layer
  puts $file "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.01 BY 0.01 ;"
  puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 0.01 0.01 ;"
  puts $file "    END\n  END $net\nEND $name\n"
}
puts $file "END LIBRARY"
close $file
read_lef $tap_lef
set tap_half [expr {round(0.005 * $dbu)}]

# Layout and units
read_def $def
foreach library $::env(KSE_IR_LIBS) {
  read_liberty $library
}
source $::env(KSE_IR_RC)
set block [ord::get_db_block]

# Rails
set rails {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend rails [$net getName]
    set_pdnsim_net_voltage -net [$net getName] -voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0}]
  }
}
if {![llength $rails]} {
  stop "$def has no supply net"
}

# Top cells
# Power per instance from the top's power run (OpenROAD at the run's corner, on the workload's activity).
# No cell Liberty is read here, because with it the analysis added about 22 mW of its own to these figures.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set power_of [dict create]
set file [open $::env(KSE_IR_POWER)]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "$::env(KSE_IR_POWER) does not start with the expected header"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    stop "cannot read the power line '$line'"
  }
  if {![dict exists $by_name [lindex $fields 0]]} {
    stop "the power run names [lindex $fields 0], which the layout lacks"
  }
  dict set power_of [[dict get $by_name [lindex $fields 0]] getName] [lindex $fields 5]
}
close $file
foreach inst [$block getInsts] {
  if {![dict exists $power_of [$inst getName]]} {
    stop "the power run gives no figure for [$inst getName]"
  }
}

# Partitions
# The analysis would put a partition's current on its pins along one line through its centre. Each copy
# gets power 0 instead, and tap cells on its supply pins share its level's power. Where the partition's own
# run is given, a tap stands on each pin node that drew current there and takes that node's share. Otherwise
# the taps stand one a pitch along every pin shape and share by length.
set draws [dict create]
foreach entry $::env(KSE_IR_DRAW) {
  lassign [split $entry =] level folder
  dict set draws $level $folder
}
set tap_owner [dict create]
set tap_count [dict create]

proc place_tap {inst rail layer x y power} {
  global block db tap_half power_of tap_owner
  set name "kse_ir_tap_[$inst getName]_${rail}_[dict size $tap_owner]"
  set tap [odb::dbInst_create $block [$db findMaster KSE_IR_TAP_${rail}_$layer] $name]
  $tap setLocation [expr {$x - $tap_half}] [expr {$y - $tap_half}]
  $tap setPlacementStatus PLACED
  [$tap findITerm $rail] connect [$block findNet $rail]
  dict set power_of $name $power
  dict set tap_owner $name [$inst getName]
}

foreach inst [$block getInsts] {
  set level [[$inst getMaster] getName]
  if {![dict exists $level_power $level]} {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      stop "no sign-off report is given for the partition [$inst getName] ($level)"
    }
    continue
  }
  set level_watts [dict get $level_power $level]
  dict set power_of [$inst getName] 0
  foreach rail $rails {
    set shapes {}
    set length 0
    foreach pair [[$inst findITerm $rail] getGeometries] {
      lassign $pair layer rect
      set width [expr {[$rect xMax] - [$rect xMin]}]
      set height [expr {[$rect yMax] - [$rect yMin]}]
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] $width $height]
      set length [expr {$length + max($width, $height)}]
    }
    if {!$length} {
      stop "[$inst getName] has no $rail pin shape"
    }
    set before [dict size $tap_owner]

    if {![dict exists $draws $level]} {
      foreach shape $shapes {
        lassign $shape layer x y width height
        set along [expr {max($width, $height)}]
        set count [expr {max(1, round($along / ($pitch * $dbu)))}]
        for {set i 0} {$i < $count} {incr i} {
          set offset [expr {round(($i + 0.5) * $along / $count)}]
          if {$width < $height} {
            place_tap $inst $rail $layer [expr {$x + $width / 2}] [expr {$y + $offset}] \
              [expr {$level_watts * $along / $length / $count}]
          } else {
            place_tap $inst $rail $layer [expr {$x + $offset}] [expr {$y + $height / 2}] \
              [expr {$level_watts * $along / $length / $count}]
          }
        }
      }
      dict set tap_count [$inst getName] $rail [expr {[dict size $tap_owner] - $before}]
      continue
    }

    # Current into each pin node from below, in the partition's own run
    set pin_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set draw_file [dict get $draws $level]/$rail.current.csv
    if {[catch {open $draw_file} file]} {
      stop "cannot read $draw_file"
    }
    gets $file
    set draw [dict create]
    set total 0.0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
        stop "cannot read the current line '$line' of $draw_file"
      }
      lassign $fields layer0 x0 y0 layer1 x1 y1 current
      if {($layer0 in $pin_layers) == ($layer1 in $pin_layers)} {
        continue
      }
      set node [expr {$layer1 in $pin_layers ? [list $layer1 $x1 $y1] : [list $layer0 $x0 $y0]}]
      dict incr draw $node 0
      dict set draw $node [expr {[dict get $draw $node] + $current}]
      set total [expr {$total + $current}]
    }
    close $file
    if {$total <= 0} {
      stop "$draw_file shows no current into the pins of $level"
    }

    # Partition coordinates to the top's
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      stop "[$inst getName] has the orientation $orient"
    }
    dict for {node current} $draw {
      lassign $node layer x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set x [expr {$orient in {MY R180} ? $origin_x + $width - $x : $origin_x + $x}]
      set y [expr {$orient in {MX R180} ? $origin_y + $height - $y : $origin_y + $y}]
      set inside 0
      foreach shape $shapes {
        lassign $shape shape_layer left bottom shape_width shape_height
        if {$shape_layer eq $layer && $x >= $left && $x <= $left + $shape_width && $y >= $bottom
            && $y <= $bottom + $shape_height} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        stop "the node ($x, $y) of $draw_file lies on no $rail pin of [$inst getName]"
      }
      place_tap $inst $rail $layer $x $y [expr {$level_watts * $current / $total}]
    }
    dict set tap_count [$inst getName] $rail [expr {[dict size $tap_owner] - $before}]
  }
}
dict for {name power} $power_of {
  set_pdnsim_inst_power -inst $name -power $power
}

# Analysis per rail
set results [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  set power_rail [expr {[$net getSigType] eq "POWER"}]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    dict set loads [[$iterm getInst] getName] 1
  }
  set drawn 0.0
  foreach name [dict keys $loads] {
    set drawn [expr {$drawn + [dict get $power_of $name] / $supply}]
  }
  set pin_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {!$pin_level} {
    stop "$rail has no block pin"
  }
  set pin_layer [[[$db getTech] findRoutingLayer $pin_level] getName]

  set voltage_file $out/$rail.voltage.csv
  set current_file $out/$rail.current.csv
  file delete $voltage_file $current_file
  utl::teeStringBegin
  set failed [catch {
    analyze_power_grid -net $rail -voltage_file $voltage_file -enable_em -em_outfile $current_file
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    stop "the analysis of $rail stopped: $message"
  }
  if {![regexp {Worstcase IR drop: *(\S+) V} $log -> worst]} {
    stop "the analysis of $rail printed no worst drop"
  }

  # Worst pin
  set file [open $voltage_file]
  gets $file
  set pin_drop -1
  set partition_drop [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      stop "cannot read the voltage line '$line'"
    }
    set drop [expr {$power_rail ? $supply - $volts : $volts}]
    if {[dict exists $tap_owner $name]} {
      set owner [dict get $tap_owner $name]
      if {![dict exists $partition_drop $owner] || $drop > [dict get $partition_drop $owner]} {
        dict set partition_drop $owner $drop
      }
    }
    if {$drop > $pin_drop} {
      set pin_drop $drop
      set where [expr {[dict exists $tap_owner $name] ? "a supply pin of [dict get $tap_owner $name]" : $name}]
      set where "$where ($x, $y)"
    }
  }
  close $file
  if {$pin_drop < 0} {
    stop "$voltage_file holds no pin"
  }
  # The printed worst has three digits, the voltage file six.
  if {abs($pin_drop - $worst) > 0.01 * $worst + 1e-6} {
    stop "$rail: the worst drop $worst V lies on no pin, whose worst is $pin_drop V"
  }
  set worst $pin_drop

  # Supply current
  # Every shape on the pin layer is a source, so the current through the resistors that leave that layer is
  # all that the grid delivers. It must equal what the instances draw.
  set file [open $current_file]
  gets $file
  set delivered 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      stop "cannot read the current line '$line'"
    }
    if {([lindex $fields 0] eq $pin_layer) != ([lindex $fields 3] eq $pin_layer)} {
      set delivered [expr {$delivered + [lindex $fields 6]}]
    }
  }
  close $file
  if {abs($delivered - $drawn) > 0.01 * $drawn} {
    stop "$rail: the pins on $pin_layer deliver [format %.2f [expr {$delivered * 1e3}]] mA, but the instances draw\
      [format %.2f [expr {$drawn * 1e3}]] mA"
  }

  set pct [expr {100.0 * $worst / $supply}]
  dict set results $rail [list $pct [expr {$worst * 1e3}] $where [expr {$drawn * 1e3}] [expr {$delivered * 1e3}]]
  puts [format "%s %s: %.3f %% (%.2f mV), worst pin at %s; %.1f mA drawn, %.1f mA from the %s pins" \
    $verdict $rail $pct [expr {$worst * 1e3}] $where [expr {$drawn * 1e3}] [expr {$delivered * 1e3}] $pin_layer]
  dict for {owner drop} $partition_drop {
    puts [format "  %s on the supply pins of %s: %.3f %% (%.2f mV)" $rail $owner [expr {100.0 * $drop / $supply}] \
      [expr {$drop * 1e3}]]
  }
}

# Result for the sum per rail
set file [open $out/drops.json w]
set rows {}
dict for {rail values} $results {
  lassign $values pct mv where drawn delivered
  lappend rows [format {    "%s": {"drop_pct": %.4f, "drop_mv": %.3f, "at": "%s", "drawn_ma": %.2f, "delivered_ma": %.2f}} \
    $rail $pct $mv [string map {\\ \\\\ \" \\\"} $where] $drawn $delivered]
}
set parts {}
dict for {level power} $level_power {
  lappend parts [format {    "%s": %.4f} $level [expr {$power * 1e3}]]
}
set spread [expr {[dict size $draws] ? "partition runs" : "pin length, one tap each $pitch um"}]
puts $file "{\n  \"name\": \"[$block getName]\",\n  \"layout\": \"$def\",\n  \"spread\": \"$spread\","
puts $file "  \"partition_power_mw\": {\n[join $parts ",\n"]\n  },\n  \"rails\": {\n[join $rows ",\n"]\n  }\n}"
close $file
dict for {name counts} $tap_count {
  puts "taps on $name: [join [lmap {rail count} $counts {format "%d on %s" $count $rail}] {, }]"
}
