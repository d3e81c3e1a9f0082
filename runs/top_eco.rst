The top's routed repair
=======================

The top's timing ECO (``make eco-kse_top``, ``tools/eco_timing.tcl``) repairs the routed top in the layout
tool's routed repair. Up to release 1.0 it did not apply the flow's don't-use list and aimed 20 ps above hold.
This record follows the runs that changed it for release 1.1. Cell counts come from
``scripts/eco_cells.py`` on the DEF before and after the repair (fill, tap and decap cells left out), hold
classes from ``make triage-kse_top`` (``scripts/hold_triage.py``), and sign-off figures from
``signoff run signoff/kse_top.toml --only slack,electrical`` unless a whole run is named.

Release 1.0's repair
--------------------

In the clean run of aacbe60 the repair took the top from 19,389 to 24,780 cells. It added 5,391 and resized
977:

.. list-table::
   :header-rows: 1

   * - kind
     - added
     - masters
   * - hold
     - 5,020
     - 4,497 HB1xp67_R, 503 HB2xp67_R, 13 HB3xp67_R, 4 HB4xp67_R
   * - load_slew
     - 282
     - 102 BUFx2_R, 83 HB1xp67_R, 51 HB1xp67_L, 13 BUFx5_R and others
   * - wire
     - 88
     - 43 BUFx12f_R, 35 BUFx5_R and others
   * - max_length
     - 1
     - BUFx10_R

Sign-off then read the top at 24,775 cells and 361.41 mW at TT (352.37 mW of it in the partitions and
macros), setup +0.8 ps at SS and hold +13.8 ps at FF.

Where the hold buffers went
---------------------------

Before the repair, the routed top of that run met hold everywhere. Read with sign-off's kind of extraction
(OpenROAD with the platform's via resistances, ``tools/extract_with_vias.tcl``), its worst hold endpoint at FF
had +4.8 ps. With the test ports free, as the repair reads them, the endpoints under each margin were:

.. list-table::
   :header-rows: 1

   * - class
     - under 0 ps
     - under 8 ps
     - under 11 ps
     - under 20 ps
   * - shift paths (scan inputs)
     - 0
     - 27
     - 345
     - 2,714
   * - top registers
     - 0
     - 0
     - 2
     - 170
   * - partition to partition
     - 0
     - 0
     - 0
     - 6

So 2,675 endpoints lay under the 20 ps that the repair aimed for, nearly all on shift paths, where a
flop's output runs a few microns to the next flop's scan input. None needed a buffer for sign-off.

Why the repair aimed 20 ps above hold
-------------------------------------

Release 1.0 found sign-off's hold between two partitions 11 ps worse than the repair's and set the margin
from that. The difference is in the parasitics. The worst path of that run, ``u_fabric/rev_credit[0]`` to
``u_bank0/rev_credit``, read at FF on the same layout and Liberty:

.. list-table::
   :header-rows: 1

   * - parasitics
     - hold slack
   * - the layout tool's extraction, as the repair reads it
     - +20.9 ps
   * - the layout tool's extraction with cut resistances set on the technology, with or without ``-lef_res``
     - +20.9 / +20.3 ps
   * - OpenROAD's extraction without via resistance
     - +19.9 ps
   * - OpenROAD's extraction with the platform's via resistances
     - +13.9 ps
   * - sign-off's parasitics
     - +13.9 ps

The layout tool's extraction gives vias no resistance, and the technology LEF has none; sign-off gives each
cut the value of the platform's wire file (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8). The layout tool has no way to take them. The capture clock of that path runs from ``clkbuf_1_0_0_clk``
over the partitions to ``clkbuf_2_1_0_clk``, whose input slew is 117 ps by the repair's reading and 130 ps by
sign-off's, so ``u_bank0``'s clock came 7 ps later at sign-off. Over all endpoints under 20 ps, sign-off's
extraction read hold worse by up to 10.6 ps between partitions, 9.0 ps at top registers and 5.3 ps on shift
paths, with medians of -10.6, -0.7 and -0.4 ps.

The cause cannot be mended in the repair's own extraction, so the margin covers it where the repair acts:
only shift paths came under 8 ps in either reading, and they differ by at most 5.3 ps, so the repair now aims
6 ps above hold. The other classes read 12.9 ps or more by sign-off's extraction.

Runs of the repair
------------------

The margin and the cell list alone were not enough. The layout tool's hold repair pads ends that already
meet the margin, unless ``-hold_missed_only`` is given:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - hold endpoints under the margin
     - hold cells
     - result
   * - margin 11 ps, cell list
     - aacbe60
     - 272
     - 1,846 in the first round
     - setup fell to -63 ps in a later round by the repair's reading; stopped
   * - margin 6 ps, cell list
     - aacbe60
     - 7
     - 2,172 at the end (1,959 BUFx2, 213 BUFx4), feeding 1,960 scan inputs
     - stopped
   * - margin 6 ps, cell list, ``-hold_missed_only``, slews with 10% in hand
     - 95d88f9 (every level laid out again with the cell list from the floorplan on)
     - 12
     - 9
     - 144 cells added (78 slew, 57 wire repeaters, 9 hold), 22 resized; sign-off setup +29.5 ps, hold
       +5.2 ps; slew over the limit at 2 pins (``wire5591/A`` 0.332 ns, ``wire5583/A`` 0.321 ns)
   * - as above, slews with 20% in hand
     - 95d88f9
     - 12
     - 9
     - 214 added (105 wire, 99 slew, 9 hold, 1 max_length); setup +17.0 ps, hold +5.2 ps; slew over at 1
       pin (``wire6071/A`` 0.322 ns)
   * - slews with 10% in hand, nets over 100 um kept to M6 and M7 (``set_net_routing``)
     - 95d88f9
     - 12
     - 9
     - 159 added (84 slew, 66 wire, 9 hold), 19 resized, in 18 rounds and 22 minutes; setup +27.1 ps, hold
       +5.2 ps; slew over at 2 pins (``load_slew2633/A`` 0.337 ns, ``load_slew2641/A`` 0.330 ns)
   * - no repair: the routed top as the flow left it
     - 95d88f9
     - \-
     - 0
     - setup +29.8 ps, hold +2.6 ps; slew over at 3 pins (``u_bank2/fwd_flit[140]`` 0.352 ns,
       ``u_fabric/fwd_flit[444]`` 0.352 ns)

Slew on the nets that cross a partition
---------------------------------------

Every slew that sign-off failed after a repair was at the far end of a net that crosses bank S0 between
the west strip and the channel at x = 224 um, 210 um with no row under it for a repeater. ``net5406``
(``wire5554`` to ``load_slew2633``) runs 210 um on M6 and 41 um on M7 with 104 M6-M7 vias, where the router
steps between the two layers round the top's straps. Sign-off's parasitics give it 4.1 kohm and 58.5 fF; the
vias alone are about 850 ohm of it, which the repair's extraction leaves out, so the repair read these pins
about a fifth faster than sign-off. Keeping long nets to M6 and M7 did not change that, since the steps are
between those two layers. The repair therefore keeps a wider slew margin.

Release 1.1's repair
--------------------

At 1aef665 the top's placement repairs slew with 30% in hand (``SLEW_MARGIN`` in
``flow/kse_top/config.mk``), so that the nets that cross a bank are buffered in the strip and the channels
while they still have rows, and the routed repair keeps 20% in hand, the most that changes its choices: 25%
gave the same layout, netlist for netlist. The routed repair then took the top from 19,987 to 20,174 cells:

.. list-table::
   :header-rows: 1

   * - kind
     - added
     - masters
   * - wire
     - 90
     - 75 BUFx12f_R, 5 BUFx3_R, 4 BUFx5_R, 4 BUFx16f_L and others
   * - load_slew
     - 83
     - 59 BUFx2_R, 13 BUFx3_R, 10 BUFx5_R, 1 BUFx12f_R
   * - hold
     - 10
     - 10 BUFx2_R
   * - max_length
     - 4
     - 2 BUFx16f_L, 2 BUFx2_R

and resized 35. No cell of the flow's don't-use list is left in any level (``make layout-checks``). The
placement repair itself inserted 403 buffers in 323 nets for 297 slew violations (the log of stage 3_4).
Sign-off (``--only slack,electrical``) read setup +11.0 ps at SS, hold +4.9 ps at FF and no pin over a limit;
flat timing gave SS setup +5.8 ps and FF hold +4.9 ps.

Hold at FF after this repair, with the test ports free (``make triage-kse_top KSE_TRIAGE_STAGE=eco``):

.. list-table::
   :header-rows: 1

   * - class
     - reading
     - under 0 ps
     - under 6 ps
     - under 11 ps
     - under 20 ps
   * - shift paths
     - repair's / with vias
     - 0 / 0
     - 0 / 1
     - 247 / 301
     - 2,276 / 2,411
   * - top registers
     - repair's / with vias
     - 0 / 0
     - 0 / 0
     - 1 / 0
     - 31 / 26

The differences between the readings stayed within those that set the margin: -4.7 to +3.8 ps on shift paths
and -4.1 to +6.2 ps at top registers. With ten hold cells left, none on a shift path is worth moving into scan
stitching or the clock tree.

The top's setup margin
----------------------

Release 1.0's worst setup path, ``u_intake.unit_first`` to ``u_intake.unit_window[29]`` at +0.8 ps, carried
four delay cells of the hold repair (``hold9883`` HB2xp67, ``hold5095`` HB1xp67, ``hold3607`` and
``hold3608`` HB2xp67, 225 ps together), put there by the 20 ps aim on that flop's hold. The repair's own
reading of the path was +22.6 ps, and the layout tool's timer read +0.5 ps from sign-off's parasitics. With
no padding of ends that meet the margin, no ``unit_window`` flop of the intake comes within 40 ps of setup in
either reading of the triage. The worst setup path of the top is now ``s_axis_tuser[2]`` to ``u_intake.unit_count[0]`` at
+11.0 ps, an input path with four BUFx2 of the hold repair (114 ps) for the port's hold budget; the worst
flat SS path is +5.8 ps. No RTL changed.

The repair on the layouts of 69c8516
------------------------------------

On the layouts of 69c8516 (the bank with the routed repair of its own, and the top's port-register step able
to hang a group on the tree net) the top's routed repair took the top from 20,247 to 20,386 cells:

.. list-table::
   :header-rows: 1

   * - kind
     - added
     - masters
   * - load_slew
     - 74
     - 52 BUFx2_R, 10 BUFx5_R, 9 BUFx3_R, 1 BUFx2_L
   * - wire
     - 39
     - 37 BUFx12f_R, 2 BUFx5_R
   * - hold
     - 25
     - 25 BUFx2_R
   * - rebuffer
     - 1
     - 1 BUFx3_L

and resized 25. The placement repair inserted 350 buffers in 291 nets (the log of stage 3_4). The record run
of these layouts (``make signoff SIGNOFF_FLAGS=--record`` in the working build, from 03:33 UTC on
2026-12-23) read setup +9.9 ps at SS, hold +5.1 ps at FF, no pin over a limit, 368.4 mW at TT and the
port-register window at 37.5 ps of 45.5 ps (FF); flat timing gave SS setup +9.7 ps and FF hold +5.1 ps.
