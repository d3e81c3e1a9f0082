# kse_fabric, functional mode (ps, fF)
#
# Port budgets. Every fabric port runs flop to flop against the top or a bank. The sending side needs its
# flop, a port buffer and up to the length of its partition in wire, and a receiving router decodes the
# route before its buffer flop. An output delay of 500 leaves the sender 909 - 500 - 25 = 384 ps, an input
# delay of 450 leaves the receiver 434 ps, and 909 - 25 - 384 - 434 = 66 ps remain for the wire in the
# channel between two partitions. The lanes come from the top's lane registers beside the fabric's
# west edge, with no channel to cross, so lane inputs arrive at 400 and the routers keep 484 ps for
# their route decode.
# fwd_credit is the exception. The allocators use it in the cycle it arrives, so it gets the bank's
# 130 ps from its clock to its port and 40 ps of wire, an input delay of 170 that leaves the allocator
# 909 - 170 - 25 = 714 ps.
# lane_credit is the same kind of input on the top's side, where each lane uses it in the cycle it arrives.
# Its output delay of 754 holds the fabric to 130 ps from its clock to its port, as the bank is held for
# fwd_credit.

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

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives the top's wire to a neighbour, up to 29 fF in the first routed top (95% under 24),
# so outputs carry 20 fF.
set_load 20 $outputs
# lane_credit goes straight across the west edge to the top's lanes, at most 15.2 fF in that top.
set_load 16 [get_ports lane_credit*]

set outside [at_mean_arrival clk]

# Reset, configuration, reverse and score credit inputs
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_in* cfg_p1* rev_valid* rev_data* score_credit}]
set_input_delay {*}$outside -min 0 $inputs

# Lanes
set_input_delay {*}$outside -max 400 [get_ports {lane_valid* lane_flit*}]

# Credits from the banks' input buffers
set_input_delay {*}$outside -max 170 [get_ports fwd_credit*]

# Forward flits, reverse credits and scores
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Credits to the top's lanes
set_output_delay {*}$outside -max 754 [get_ports lane_credit*]
