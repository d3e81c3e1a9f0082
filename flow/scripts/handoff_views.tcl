# Timing model of a level at one corner, and its abstract from the SS session
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_db $::env(KSE_DB)

set level $::env(KSE_LEVEL)
set corner $::env(KSE_CORNER)

# Constraints without driving cells
# write_timing_model would count the input ports' driving cell into every arc, and the integrator puts
# its own drivers on these pins.
set source [open $::env(KSE_SDC)]
set undriven $::env(KSE_LOGS)/$level.func.$corner.undriven.sdc
set constraints [open $undriven w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $undriven
read_spef $::env(KSE_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(KSE_LIB)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(KSE_LEF)
}
