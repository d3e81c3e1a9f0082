# Registers kept for the revision-2 allocator
# Nothing reads them in this revision, and the floorplan step removes logic that drives nothing.
foreach pattern [expr {[info exists ::env(KSE_KEEP)] ? $::env(KSE_KEEP) : ""}] {
  set cells [get_cells -quiet $pattern]
  puts "keep $pattern: [llength $cells] cells"
  set_dont_touch $cells
}


# Layout tool settings
source $::env(KSE_PNR_SETTINGS)
