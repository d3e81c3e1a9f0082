# Settings of the place and route tool, read by the first hook of every level

# Port buffers
# Every port keeps a buffer of its own beside its pin. Setup repair otherwise removed the buffers of
# partition outputs, and the flops behind them then drove the pins over 28 fF of wire inside the partition,
# so that the top broke the slew limit at these pins whatever it put behind them.
set_opt_config -keep_port_buffers 1

# Cell list
# The stock floorplan step repairs setup before any later stage applies the flow's don't-use list, and it left
# about 900 cells a partition at the barred xp33 and xp67 sizes, so the list is applied here, in the first hook.
set_dont_use $::env(DONT_USE_CELLS)
