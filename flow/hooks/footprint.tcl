# Keep-out and pins
# The floorplan script's procedures read its variables as globals, and the flow sources hooks inside a
# procedure, so the script runs at global level.
uplevel #0 [list source $::env(KSE_FLOORPLAN_DIR)/footprint.tcl]
