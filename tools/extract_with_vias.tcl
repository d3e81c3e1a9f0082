# Parasitics of a routed level with via resistance, in OpenROAD, for comparison with the layout tool's own
# extraction, which gives vias no resistance. The technology LEF has none either, so each cut layer takes the
# value that the platform's wire file gives it for estimates (set_layer_rc -via, in kohm).
#   KSE_LEFS, KSE_DEF, KSE_RC (the platform's setRC.tcl), KSE_RC_RULES, KSE_SPEF
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
read_def $::env(KSE_DEF)

set tech [ord::get_db_tech]
set channel [open $::env(KSE_RC)]
set cuts 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "Error: the wire file names cut layer $name, which the technology lacks"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts "cut $name: [format %.1f [expr {$kohm * 1000.0}]] ohm"
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  puts "Error: no via resistance in $::env(KSE_RC)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KSE_RC_RULES)
write_spef $::env(KSE_SPEF)
