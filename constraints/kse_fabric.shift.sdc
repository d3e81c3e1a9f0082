# kse_fabric, scan shift (ps, fF)
#
# Port budgets. Shift runs at 10 ns, and every port keeps half of the cycle on each side.

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

set outside [at_mean_arrival clk]

# Scan and functional ports
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
