# Clocks of the configuration crossing
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_load 4 [all_outputs]
