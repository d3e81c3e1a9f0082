# Settings of the place and route tool, read by the first hook of every level

# Port buffers
# Every port keeps a buffer of its own beside its pin. Setup repair otherwise removed the buffers of
# partition outputs, and the flops behind them then drove the pins over 28 fF of wire inside the partition,
# so that the top broke the slew limit at these pins whatever it put behind them.
set_opt_config -keep_port_buffers 1
