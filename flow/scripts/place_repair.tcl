# Setup repair after placement
# The top's west strip fans the intake out to sixteen lanes over the height of the die, and the placer's own
# repair sizes those nets for slew alone. Repairing setup here buffers them for timing before the tree is
# built, with the clocks still ideal. The stage's own copy of the constraints has lost the bounds of the APB
# crossing, so the SDC is read again, which also sets the test pins' case analysis again.
read_sdc $::env(KSE_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
