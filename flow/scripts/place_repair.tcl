# Setup repair after placement
# The top's west strip fans the intake out to sixteen lanes over the height of the die, and the placer's own
# repair sizes those nets for slew alone. Repairing setup here buffers them for timing before the tree is
# built, with the clocks still ideal.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
