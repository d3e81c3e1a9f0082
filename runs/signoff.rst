Sign-off runs
=============

These are short excerpts of the whole runs of the clean ``make signoff`` at commit 052ccb2 (run record
``runs/signoff_run.rst``), from each run's ``report.json``. ``runs/signoff.csv`` holds the recorded figures.

Bank
----

::

   PASS  slack        36 of 36 items passed
           pass setup/func/SS: 0.0289 ns (at least 0), fwd_flit[138] to u_router.g_input[3].u_input.final_pending[3]$_SDFF_PP0_/D
           pass output_setup/func/SS: 0.037473 ns (at least 0), u_router.g_input[2].u_input.in_credit$_SDFF_PP0_/QN to fwd_credit[2]
           pass hold/func/FF: 0.010789 ns (at least 0), g_subbank[1].u_subbank.u_counter.last_data[41]$_DFF_P_/QN to g_subbank[1].u_subbank.u_counter.
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.32057 % (at most 1), 2.24 mV at g_subbank[0].u_subbank.u_counter.u_counter_ram.u_macro (39.442, 74.208)
           pass drop/VSS: 0.30686 % (at most 1), 2.15 mV at g_subbank[0].u_subbank.u_counter.u_counter_ram.u_macro (39.442, 73.824)
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  goals        1 of 1 items passed
   PASS  drc          3 of 3 items passed
           pass deck: ran 258 rules
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
           pass port_skew/func/FF/clk: 0.014781 ns (at most 0.04545), g_subbank[3].u_subbank.u_counter.touched[92]$_SDFFE_PP0P_/CLK at 0.1532, mean 0.1384; 0 o
   SIGNOFF PASS kse_bank

Fabric
------

::

   PASS  slack        30 of 30 items passed
           pass setup/func/SS: 0.026733 ns (at least 0), lane_flit[322] to g_router[2].u_router.g_input[0].u_input.final_pending[0]$_SDFF_PP0_/D
           pass output_setup/func/SS: 0.040518 ns (at least 0), g_router[0].u_router.g_input[1].u_input.in_credit$_SDFF_PP0_/QN to lane_credit[1]
           pass hold/func/FF: 0.008866 ns (at least 0), scan_in[0] to g_router[2].u_router.g_input[1].u_input.entry_route[2][0]$_SDFF_PP0_/SI
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.269 % (at most 1), 1.88 mV at _33235_ (51.759, 40.23)
           pass drop/VSS: 0.29657 % (at most 1), 2.08 mV at clkbuf_2_2__f_clk (81.324, 15.12)
   PASS  mutants      2 of 2 items passed
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  goals        1 of 1 items passed
   PASS  drc          3 of 3 items passed
           pass deck: ran 258 rules
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
           pass port_skew/func/FF/clk: 0.010905 ns (at most 0.04545), g_router[0].u_router.g_input[2].u_input.g_age_row[0].g_age_pair[4].lower_older$_DFFE_PP_/
   SIGNOFF PASS kse_fabric

Top
---

::

   PASS  slack        42 of 42 items passed
           pass output_setup/func/SS: 0.066739 ns (at least 0), rst_n to s_axis_tready
           pass setup/func/SS: 0.000689 ns (at least 0), u_intake.unit_first$_DFF_P_/QN to u_intake.unit_window[5]$_DFF_P_/D
           pass hold/func/FF: 0.012747 ns (at least 0), u_fabric/rev_credit[0] to u_bank0/rev_credit
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38)
           fail drop/VSS: 1.8894 % (at most 1), 13.2 mV at u_bank1 (294.426, 187.376)
   PASS  mutants      2 of 2 items passed
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed
           pass deck: ran 258 rules
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew2407/A 0.3408 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew2407/A 0.3408 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
           pass port_skew/func/FF/clk: 0.044331 ns (at most 0.04545), u_config.cfg_valid[2]$_SDFF_PP0_/CLK at 0.2853, mean 0.241; 0 of 210 port registers over
   SIGNOFF FAIL kse_top

