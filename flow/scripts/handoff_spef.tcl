# Parasitics of a routed level at one corner
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
read_def $::env(KSE_DEF)

# The kit has one set of extraction rules, so every corner takes its model 0.
define_process_corner -ext_model_index 0 $::env(KSE_CORNER)
extract_parasitics -ext_model_file $::env(KSE_RC_RULES)
set spef $::env(KSE_SPEF)
write_spef $spef.new

# Connections kept
# The extractor starts each net from a terminal that its wires touch. Where a partition's abstract has
# its pins elsewhere than the routes that reach them (an abstract of an older outline), the net is
# written with part or all of its *CONN section missing and with only a warning, so compare every
# written net with its terminals in the database and keep no SPEF that lost any.
set terminals {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set terminals [string map {\\ {}} [$net getName]] \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
}

set names {}
set connections {}
set in_map 0
set channel [open $spef.new]
while {[gets $channel line] >= 0} {
  if {[string match {\*NAME_MAP*} $line]} {
    set in_map 1
  } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[string match {\**} $line]} {
    set in_map 0
  }
  if {[regexp {^\*D_NET (\S+)} $line -> key]} {
    set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    dict set connections $net 0
  } elseif {[regexp {^\*[IP] } $line]} {
    dict incr connections $net
  }
}
close $channel

set short 0
dict for {net count} $connections {
  set expected [expr {[dict exists $terminals $net] ? [dict get $terminals $net] : 0}]
  if {$count < $expected} {
    if {[incr short] <= 20} {
      puts "short: $net has $count of its $expected connections"
    }
  }
}
puts "connections: [dict size $connections] nets written, $short with connections missing"
if {$short} {
  file delete $spef.new
  exit 1
}
file rename -force $spef.new $spef
