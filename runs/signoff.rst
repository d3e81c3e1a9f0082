Sign-off runs
=============

These are short excerpts of the whole runs of the release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit ff8d01a (run record ``runs/signoff_run.rst``, section The release run), from each run's
``report.json``. Each run applied the release bars, under which an open item fails and only the main bench
counts for coverage and mutants. ``runs/signoff.csv`` holds the recorded figures, which every run's record
check found within 2%.

Bank
----

::

   PASS  slack        36 of 36 items passed
           pass setup/func/SS: 0.0289 ns (at least 0), fwd_flit[138] to u_router.g_input[3].u_input.final_pending[3]$_SDFF_PP0_/D
           pass output_setup/func/SS: 0.037473 ns (at least 0), u_router.g_input[2].u_input.in_credit$_SDFF_PP0_/QN to fwd_credit[2]
           pass hold/func/FF: 0.010789 ns (at least 0), g_subbank[1].u_subbank.u_counter.last_data[41]$_DFF_P_/QN to ...last_data[44]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.32057 % (at most 1), 2.24 mV at g_subbank[0].u_subbank.u_counter.u_counter_ram.u_macro (39.442, 74.208)
           pass drop/VSS: 0.30686 % (at most 1), 2.15 mV at g_subbank[0].u_subbank.u_counter.u_counter_ram.u_macro (39.442, 73.824)
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  goals        1 of 1 items passed
           pass die_area_um2: 20458 (at most 20550)
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
           pass port_skew/func/FF/clk: 0.014781 ns (at most 0.04545), g_subbank[3].u_subbank.u_counter.touched[92]$_SDFFE_PP0P_/CLK at 0.1532, mean 0.1384
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Fabric, revision 1
------------------

::

   PASS  slack        30 of 30 items passed
           pass setup/func/SS: 0.026733 ns (at least 0), lane_flit[322] to g_router[2].u_router.g_input[0].u_input.final_pending[0]$_SDFF_PP0_/D
           pass hold/func/FF: 0.008866 ns (at least 0), scan_in[0] to g_router[2].u_router.g_input[1].u_input.entry_route[2][0]$_SDFF_PP0_/SI
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.269 % (at most 1), 1.88 mV at _33235_ (51.759, 40.23)
           pass drop/VSS: 0.29657 % (at most 1), 2.08 mV at clkbuf_2_2__f_clk (81.324, 15.12)
   PASS  mutants      2 of 2 items passed
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  goals        1 of 1 items passed
           pass die_area_um2: 11271 (at most 11330)
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kse_fabric: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, revision 1
---------------

::

   PASS  slack        42 of 42 items passed
           pass setup/func/SS: 0.000753 ns (at least 0), u_intake.unit_first$_DFF_P_/QN to u_intake.unit_window[29]$_DFF_P_/D
           pass output_setup/func/SS: 0.067355 ns (at least 0), rst_n to s_axis_tready
           pass hold/func/FF: 0.013795 ns (at least 0), u_fabric/rev_credit[0] to u_bank0/rev_credit
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38)
           fail drop/VSS: 1.8894 % (at most 1), 13.2 mV at u_bank1 (294.426, 187.376)
   PASS  mutants      2 of 2 items passed
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed
           pass bench_kmers_per_cycle: 11.58 (at least 11)
           pass die_area_um2: 1.1732e+05 (at most 1.185e+05)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 242 of the die's 1209 windows
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
           pass port_skew/func/FF/clk: 0.040131 ns (at most 0.04545), u_config.cfg_valid[2]$_SDFF_PP0_/CLK at 0.2806, mean 0.2404; 0 of 210 port registers over
   PASS  levels       2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL kse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Fabric, revision 2
------------------

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
           pass setup/func/SS: 0.004869 ns (at least 0), lane_flit[46] to g_router[0].u_router.g_input[1].u_input.final_pending[3]$_SDFF_PP0_/D
           pass hold/func/FF: 0.009718 ns (at least 0), g_router[3].u_router.g_input[0].u_input.g_age_row[0].g_age_pair[5].lower_older$_DFFE_PP_/QN to ...
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.23786 % (at most 1), 1.66 mV at clkbuf_2_2__f_clk (81.324, 14.85)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 12 (all): kse_router_input.sv:133: '|behind[o]' inverted as the condition of '|behind[o] ? second_final[o] : written_final[o]'
           note: survivor 15 (all): kse_router_input.sv:129: g_router[3].u_router.g_input[0].u_input.written_final[2] stuck at 0
           note: survivor 17 (all): kse_router_input.sv:126: bit 37 of 'entry_flit[e]' stuck at 0, in the logic of ...oldest_final
           note: survivor 28 (all): kse_router_input.sv:144: ...final_taken[1] inverted in 'grant[o] ? final_taken[o] : final_kept[o]'
           note: survivor 29 (all): kse_router_input.sv:133: '|behind[o]' inverted, in the logic of ...final_taken
   PASS  goals        2 of 2 items passed
           pass cells_moved: 70 (at most 200)
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL kse_fabric-rev2 (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults

Top, revision 2
---------------

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
           pass setup/func/SS: 0.000753 ns (at least 0), u_intake.unit_first$_DFF_P_/QN to u_intake.unit_window[29]$_DFF_P_/D
           pass hold/func/FF: 0.013417 ns (at least 0), u_fabric/rev_credit[0] to u_bank0/rev_credit
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38)
           fail drop/VSS: 1.8894 % (at most 1), 13.2 mV at u_bank1 (294.426, 187.376)
   PASS  mutants      2 of 2 items passed
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  clocks       16 of 16 items passed
           pass port_skew/func/FF/clk: 0.040159 ns (at most 0.04545), u_config.cfg_valid[2]$_SDFF_PP0_/CLK at 0.2806, mean 0.2404; 0 of 210 port registers over
   FAIL  levels       1 of 2 items passed
           pass kse_bank: build/signoff/kse_bank/report.json says PASS
           fail kse_fabric: build/signoff/kse_fabric-rev2/report.json says FAIL
   PASS  goals        3 of 3 items passed
           pass cells_moved: 1 (at most 200)
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL kse_top-rev2 (not signed off): 29 passed; failed: ir, levels; not applicable: antenna, rebuilt, faults
