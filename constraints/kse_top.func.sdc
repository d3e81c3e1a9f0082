# kse_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Scan shifting is off, and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Reads
set_input_delay {*}$core -max 410 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$core -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Scores
set_input_delay {*}$core -max 365 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 365 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# APB
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan
# Scan ports carry data only while shifting, and the shift mode gives them half of its 10 ns cycle on each
# side, so here they keep only 100 ps outside. The last chain holds the APB side's flops and shifts on pclk.
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[37]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[37]}]]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max 100 [get_ports {scan_in[37]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$bus -max 100 [get_ports {scan_out[37]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[37]}]

# With scan_en held at 0 the chains do not shift, and a tester reads scan_out only in the shift mode, which
# times every chain end at 10 ns. The long wires from the north-west bank's chain ends to the west edge are
# therefore not held to a core period here.
set_false_path -setup -to $core_scan_out

# Reset pins
# rst_n and presetn are asserted at any time and have no hold check. rst_n closes both streams at the ports,
# which must happen within one period. It also clears the last stage of its synchronizer, which drives every
# synchronous reset of the core, and those registers take the reset at the first edge it reaches them. The
# specification holds rst_n low for at least four clk periods, so that path is bounded to four.
# presetn holds apb_pready low and is bounded to one APB period, with the APB output delay inside it.
set_max_delay 3636 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration crossing
# clk and pclk are asynchronous. Request, acknowledge and the core's reset state cross through kse_sync,
# and the request and response words are held until the synchronized handshake samples them, so each
# crossing is bounded to one clk period and has no hold check.
set into_core [get_pins u_config.u_request_sync.first_stage*/D]
set into_bus [get_pins {u_apb.u_acknowledge_sync.first_stage*/D u_apb.u_core_state_sync.first_stage*/D}]
set held_request [get_cells {u_apb.request_addr* u_apb.request_wdata* u_apb.request_write*}]
set held_response [get_cells {u_config.response_rdata* u_config.response_error*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $into_bus
set_max_delay 909 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks clk] -to $into_bus
set_false_path -hold -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
