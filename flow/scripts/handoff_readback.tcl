# A stand-alone SDC read back on the hand-off netlist in a plain STA session
# The kit's Liberty puts timing groups on output pins, which every read reports (1212); the platform's
# own scripts suppress that message, and so does this one.
sta::suppress_msg 1212
foreach library $::env(KSE_LIBS) {
  read_liberty $library
}
read_verilog $::env(KSE_NETLIST)
link_design $::env(KSE_LEVEL)
read_sdc $::env(KSE_SDC)
read_spef $::env(KSE_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "readback: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
