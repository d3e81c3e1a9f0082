# Abstract and timing view of a partition at one corner
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_db $::env(KSE_DB)

set level $::env(KSE_LEVEL)
set corner $::env(KSE_CORNER)
set views $::env(KSE_VIEWS)
file mkdir $views

# Constraints without driving cells
# write_timing_model would count the input ports' driving cell into every arc, and the top puts its own
# drivers on these pins, so the view is written from a copy of the SDC without set_driving_cell.
set source [open $::env(KSE_SDC)]
set constraints [open $views/${level}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/${level}_$corner.sdc

# Routed parasitics
# The clock is propagated, so each arc carries the partition's own insertion delay.
read_spef $::env(KSE_SPEF)

# Views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
