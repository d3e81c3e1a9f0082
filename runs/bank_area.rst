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
417 on global routes against 645). That variant is the bank's setting since a9010f7 (``KSE_SPEND_SLACK`` in
``flow/kse_bank/config.mk``), and the bank that ``make final-kse_bank`` builds from it equals the trial's
netlist (SHA-256 afff9b053db9bc99...).

Not tried: a smaller slew margin on global routes, and a hold margin under 10 ps in the bank, which the flat
timing of the top needs.
