Sign-off runs
=============

Each level's layout was built by the flow at commit 0aec2fc, the top with its timing ECO, and signed off
whole with ``signoff run signoff/LEVEL.toml --record``. The bank and the fabric were run with the
configuration of commit 0aec2fc, the top with that of commit 1d5121b. ``runs/signoff.csv`` holds the
recorded figures. These are short excerpts of the runs' output.

Bank
----

::

   PASS  slack        36 of 36 items passed
           output_setup/func/SS: 0.038851 ns (at least 0), u_router.g_input[1].u_input.in_credit$_SDFF_PP0_/QN to fwd_credit
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.42871 % (at most 1), 3 mV at clkbuf_4_8__f_clk (153.684, 36.99)
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
           note: 17052 markers lie in 10 rules that stock blocks break too, and are not judged
   figures: synth_cells=19288 die_area_um2=21686 setup_slack_ns=0.038851 hold_slack_ns=0.009846 power_mw=87.036
   SIGNOFF PASS kse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Fabric
------

::

   PASS  slack        30 of 30 items passed
           setup/func/SS: 0.024596 ns (at least 0), lane_flit[78] to g_router[0].u_router.g_input[2].u_input.final_pending
   PASS  ir           2 of 2 items passed
           drop/VSS: 0.23871 % (at most 1), 1.67 mV at clkbuf_2_2_0_clk (99.252, 32.4)
   PASS  mutants      2 of 2 items passed
           all: 100 % (at least 85), 30 of 30 caught
   PASS  drc          3 of 3 items passed
           note: 17710 markers lie in 10 rules that stock blocks break too, and are not judged
   figures: synth_cells=25235 die_area_um2=11327 setup_slack_ns=0.024596 hold_slack_ns=0.003431 power_mw=5.539
   SIGNOFF PASS kse_fabric: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

The top's whole run at commit 1d5121b ended open, with every failure on the pending list::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
           note: each kse_bank counts with the 87.04 mW of its own run
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 256 of the die's 1280 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           drop/VDD: 2.339 % (at most 1), 16.4 mV at u_bank1 (299.85, 193.86)
           drop/VSS: 2.4886 % (at most 1), 17.4 mV at u_bank1 (300.042, 193.856)
   figures: synth_cells=16048 placed_cells=23985 setup_slack_ns=0.005232 hold_slack_ns=0.008668 power_mw=362.57
   SIGNOFF OPEN kse_top (not signed off): 26 passed; open: crossings, ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

In the same run the port skew at FF and the reset synchronizer's structure failed as in the runs before it::

   fail port_skew/func/FF/clk: 0.049021 ns (at most 0.04545), u_config.cfg_addr[6]$_SDFFE_PP0P_/CLK at 0.2907, mean 0.2417; 2 of 210 port registers over
   fail reset/rst_n: rst_n to u_core_reset_sync.u_sync.first_stage: stage 2 of 3 (u_core_reset_sync.u_sync.q) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.distributed[0], u_core_reset_sync.distributed[1], u_core_reset_sync.distributed[2] and 3 more
