Area of the bank
================

In release 1.1 (commit 0c82f95) the routed bank filled 52.1% of its core, against the specification's 52%
(``make layout-checks``: cells 3,677 um2, taps 91 um2, macros 6,742 um2 over a core of 20,168 um2). To meet
it with the outline unchanged, the cells had to lose at least 23 um2. The outline could not grow instead,
because a bank two rows taller breaks the die goal of 20,550 um2.

Where the area went
-------------------

The movable area after each step of that layout, from the detailed placer's lines in its logs:

.. table:: Movable area of the release-1.1 bank by step

   ===================================  ==========
   step                                 area (um2)
   ===================================  ==========
   placement                            3,293
   clock tree                           3,353
   timing repair after the tree         3,506
   slew repair on global routes         3,545
   timing repair on global routes       3,677
   ===================================  ==========

The largest step is the last. Setup repair on global routes found 29 ends missing by up to 51.9 ps, and
sized all cells together: 3,124 resized (2,146 up), 864 buffers added and 299 removed. The hold repair
after it added 645 buffers. The routed bank then met setup by 25.6 ps at sign-off, so most of that sizing
bought slack that was not needed.

Trials
------

Three variants of the bank were laid out in scratch builds from 2e7cb14, and sign-off's slack and electrical
checks were run on each (``signoff run signoff/kse_bank.toml --only slack,electrical``).

.. table:: Trials on the bank (sign-off figures at SS setup and FF hold)

   =========================================  ==========  ===========  ==========  ==========  ===========
   variant                                    cells um2   utilization  setup (ps)  hold (ps)   electrical
   =========================================  ==========  ===========  ==========  ==========  ===========
   release 1.1                                3,677       52.1%        +25.6       +10.0       pass
   ``-few_cells`` on global routes            3,603       51.7%        +20.9       -12.0       pass
   ``set_opt_config -spend_slack 1``          3,594       51.7%        +25.6       +10.3       pass
   both                                       3,609       51.7%        +21.5       +10.0       fail
   =========================================  ==========  ===========  ==========  ==========  ===========

With ``-few_cells`` the setup repair on global routes changed only the cells of failing paths (69 resized),
but one net, ``table_wdata[42]`` behind a setup buffer, then drove five macro data pins directly with
63.5 fF. The stage's estimate gave it +10.2 ps of hold at FF, and the routed layout gave -11.7 ps in the
flow's own report and -12.0 ps at sign-off (into ``u_ways_high`` of sub-bank 2). Release 1.1's bank had a hold
buffer in front of that pin. Combined with ``-spend_slack``, one pin (``rebuffer1626/A``) came out at
0.348 ns of slew against 0.32 ns.

``set_opt_config -spend_slack 1`` from the floorplan on lets placement and every setup repair give the slack
beyond their target to area. It needed fewer hold buffers as well (1,407 after the tree against 1,710, and
417 on global routes against 645).

The bank's views and the top
----------------------------

The ``-spend_slack`` bank was landed first (a9010f7), and every level was laid out again on it. In the record
run that followed (``make signoff SIGNOFF_FLAGS=--record``, started 02:23 UTC on 2026-12-23) the bank and the
fabric gave SIGNOFF PASS, but the top failed two ways:

- Its port-register window: the 65 output registers behind ``u_result.u_output_gate`` came 51.5 ps after the
  mean at TT and 55.0 ps at FF, against 45.5 ps. The new bank's tree was 32 ps shorter (the clock path of
  its slow view from 225 to 193 ps), and the top's tree, balanced against it, came out with latencies of
  115 to 427 ps against 280 to 573 ps before. The step after the tree that moves late port registers to an
  earlier tap (``flow/hooks/post_cts.tcl``) found no tap within 60 um that brought the group nearer.
- rtl, equiv, structure, crossings, gatesim and power stopped in sign-off's netlist reader, and parasitics
  failed, on ``port_clock_0_0``: that step named each of its buffers and the net behind it alike, and this
  was the first layout on which it acted since it was written.

The step now names its nets apart and may hang a group on the tap net without a buffer (cd6b5a9); that
brought the gated group from 53.0 to 33.0 ps off on the placement estimate, and sign-off's clocks check
passed on that top. The same top, though, failed hold by 1.6 ps on three paths from the fabric to bank S0
(``u_fabric/fwd_flit[497]`` to ``u_bank3/fwd_flit[41]``), slew at ``load_slew7725/A`` (0.359 ns) and clock
slew at one synchronizer (60.08 ps against 60). Rather than chase a top whose tree follows every change in
the bank's clock path, the bank was given a change that leaves its placement and tree as they were.

The bank since 69c8516
----------------------

Setup repair on global routes runs with ``-few_cells`` (``KSE_GRT_REPAIR_ARGS`` in
``flow/kse_bank/config.mk``), and the bank then takes the routed timing ECO that the top uses
(``tools/eco_timing.tcl``). The ECO inserted two hold buffers in front of ``wd_in[42]`` of sub-bank 2's
upper ways and resized one cell, which took the miss from -11.8 ps to +10.4 ps in the layout tool, and
sign-off's slack, electrical and clocks checks passed on the result. The bank's views, the tops' GDS lists
and the bank's sign-off read the ECO's layout. The bank's placement and tree are those of release 1.1, and
the clock path of its slow view moved by 0.3 ps (224.99 to 224.71 ps).

.. table:: The bank before and after (scratch trial and the working build at 69c8516)

   ===============================  =============  ==============
   figure                           release 1.1    since 69c8516
   ===============================  =============  ==============
   cells (um2)                      3,677          3,603
   utilization                      52.1%          51.7%
   cells added by the routed ECO    none           2 hold buffers
   ===============================  =============  ==============

Not tried: a smaller slew margin on global routes, and a hold margin under 10 ps in the bank, which the flat
timing of the top needs.
