# kse_bank, functional mode (ps, fF)
#
# Port budgets. Every bank port runs flop to flop against the fabric or the top. The sending side needs its
# flop, a port buffer and up to the length of its partition in wire, and a receiving router decodes the
# route before its buffer flop. An output delay of 500 leaves the sender 909 - 500 - 25 = 384 ps, an input
# delay of 450 leaves the receiver 434 ps, and 909 - 25 - 384 - 434 = 66 ps remain for the wire in the
# channel between two partitions.
# fwd_credit is the exception. The fabric's allocators use it in the cycle it arrives, with an input
# delay of 170 ps there, so the bank must drive it within 909 - 754 - 25 = 130 ps of its clock, which
# leaves 40 ps for the wire.

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives the top's wire to a neighbour, up to 29 fF in the first routed top (95% under 24),
# so outputs carry 20 fF.
set_load 20 $outputs

set outside [at_mean_arrival clk]

# Reset, configuration, forward and drain inputs
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Results, completions and table responses
set_output_delay {*}$outside -max 500 [get_ports {cfg_done cfg_rdata* rev_valid rev_data* cmp_valid* cmp_tag* scan_out*}]
set_output_delay {*}$outside -min 0 $outputs

# Credits to the fabric's allocators
set_output_delay {*}$outside -max 754 [get_ports fwd_credit*]
