# kse_top, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Every scan flop takes its scan input, and the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Ports
# Shift runs at 10 ns on both clocks, and every port keeps half of the cycle on each side. The last scan
# chain holds the APB side's flops and shifts on pclk. The reset pins stay asynchronous, as below.
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[37]}]
set bus_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[37]}]
set core_inputs [delete_from_list $inputs [concat $bus_inputs [get_ports {rst_n presetn}]]]
set core_outputs [delete_from_list $outputs $bus_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max 5000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 5000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Reset pins
# rst_n and presetn are asserted at any time. They clear the synchronizers directly, and rst_n also
# closes both streams at the ports within the cycle, so these paths are bounded to one clk period
# and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration crossing
# clk and pclk are asynchronous. Request, acknowledge and the core's reset state cross through kse_sync,
# and the request and response words are held until the synchronized handshake samples them, so each
# crossing is bounded to one clk period and has no hold check.
set into_core [get_pins u_config.u_request_sync.first_stage*/D]
set into_bus [get_pins {u_apb.u_acknowledge_sync.first_stage*/D u_apb.u_core_state_sync.first_stage*/D}]
set held_request [get_cells {u_apb.request_addr* u_apb.request_wdata* u_apb.request_write*}]
set held_response [get_cells {u_config.response_rdata* u_config.response_error*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $into_bus
set_max_delay 10000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks clk] -to $into_bus
set_false_path -hold -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
