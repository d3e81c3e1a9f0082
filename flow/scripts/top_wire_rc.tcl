# Wire values of the top
# Over the banks only M6 and M7 stay open to the top, and over the fabric only M7, so its long nets run
# there. The platform's signal value is a mean of the lower layers, with 2.6 times their resistance, and
# made every net that crosses a partition look far slower than it will route.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : $::env(KSE_PLATFORM)}]
source $platform/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
