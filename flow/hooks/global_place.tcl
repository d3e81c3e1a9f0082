# After global placement: the scan chains by place, then the spare clusters beside their units. The spares
# go in after the chains, so that they stand outside them.
source $::env(KSE_ROOT)/flow/hooks/scan_stitch.tcl
source $::env(KSE_ROOT)/flow/hooks/spares.tcl
