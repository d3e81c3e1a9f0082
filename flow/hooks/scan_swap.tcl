# Scan flops
# Each rising-edge flop becomes the scan flop of its drive, with its enable on scan_en. Flops with an
# asynchronous reset have no scan twin, and belong only to the synchronizers, which stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flop swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
      puts $report "unscanned [$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}${size}_$flavour] ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SE] connect $scan_enable
  $twin setDoNotTouch $keep
  incr swapped
}

# Clock gates
# Gates that synthesis added have their test enable tied off, so scan_en takes it over.
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend ties [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  puts $report "test enable [$inst getName]"
}
foreach tie $ties {
  odb::dbInst_destroy $tie
}

puts $report "swapped $swapped"
close $report
puts "Scan swap: $swapped flops"
