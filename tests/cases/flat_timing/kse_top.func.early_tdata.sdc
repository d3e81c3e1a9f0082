# kse_top, functional mode, with the hold budget of s_axis_tdata[27] moved 100 ps early (ps)

source [file join [file dirname [info script]] ../../../constraints/kse_top.func.sdc]

set_input_delay {*}$core -min -100 [get_ports {s_axis_tdata[27]}]
