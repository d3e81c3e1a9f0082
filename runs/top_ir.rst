IR drop of the top's grid
=========================

The top feeds its four banks and the fabric through its own M6 and M7 straps. Each bank draws
87.04 mW (124.3 mA at 0.7 V) through 42 VDD and 42 VSS stripes on M5, each 0.12 um wide and 119.9 um
long, and the fabric draws 5.54 mW through 15 pairs of M6 straps. The top's share of the 2% per rail is 1%
(``ir_drop_pct`` in ``signoff/kse_top.limits.toml``). The layout below is the routed top of commit 0aec2fc
after its timing ECO, with the partitions of the same commit. Its sign-off run is the whole run of
``signoff run signoff/kse_top.toml`` with the configuration of commit 1d5121b (``runs/signoff.rst``).

Where the sign-off check puts a partition's current
----------------------------------------------------

That run failed ``ir`` with 2.339% on VDD and 2.489% on VSS at the centre of ``u_bank1``. Its power
settings name no sources, so each net is fed over its 45 pin shapes on M7, and each partition counts with
the power of its own run. The voltage file of the run holds a single node for each partition, at the centre
of its box::

   u_bank0,VDD,M1,110.1360,252.7200,0.692322
   u_bank1,VDD,M1,299.8500,193.8600,0.683627
   u_bank2,VDD,M1,299.8500,61.0200,0.684302
   u_bank3,VDD,M1,110.1360,61.0200,0.683983
   u_fabric,VDD,M1,109.5300,157.4280,0.698651

The current file shows where that node meets the grid. On every M5 stripe of a bank, the two segments
that meet at the bank's centre line carry the most current of the stripe, and the node between them has no
via of its own, so the current enters there. The first VDD stripe of ``u_bank1`` (box y from 133.38 to
254.34 um) reads::

   M5,211.2900,192.0840,M5,211.2900,193.8600,1.856e-03
   M5,211.2900,193.8600,M5,211.2900,196.4040,1.387e-03
   M5,211.2900,192.0840,M6,211.2900,192.0840,1.663e-03

The fabric's current enters each M6 pin at its centre column::

   M6,106.9440,157.4280,M6,109.5300,157.4280,3.646e-04
   M6,109.5300,157.4280,M6,115.5840,157.4280,1.629e-04

On VDD the centre line of ``u_bank0`` (y = 252.72 um) falls 0.156 um from the top's M6 strap at
y = 252.564 um, and its current enters at that crossing::

   M5,21.5760,248.2440,M5,21.5760,252.5640,4.017e-04
   M5,21.5760,252.5640,M5,21.5760,256.8840,4.017e-04
   M5,21.5760,252.5640,M6,21.5760,252.5640,3.077e-03

Every partition looks the same. We took, on each pin stripe, the node nearest the centre line and added the
currents of all segments that meet there. Since current only leaves an injection node, that sum is the
current put in. The boxes are those of the top's ``floorplan.json``.

.. table:: Injection nodes in the sign-off run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``

   ============  ==================  =====  =====================  =========================  ==========================
   partition     box (um)            rail   nodes on the line      line and span (um)         current at the nodes (mA)
   ============  ==================  =====  =====================  =========================  ==========================
   ``u_bank0``   19.872, 192.24 to   VDD    42 on M5, at vias      y 252.564, x 21.58-198.70  124.33
                 199.152, 313.2      VSS    42 on M5, no via       y 252.72, x 21.38-198.50   124.34
   ``u_bank1``   210.834, 133.38 to  VDD    42 on M5, no via       y 193.86, x 211.29-388.41  124.34
                 390.114, 254.34     VSS    42 on M5, no via       y 193.86, x 211.48-388.60  124.34
   ``u_bank2``   210.834, 0.54 to    VDD    42 on M5, no via       y 61.02, x 211.29-388.41   124.34
                 390.114, 121.5      VSS    42 on M5, no via       y 61.02, x 211.48-388.60   124.33
   ``u_bank3``   19.872, 0.54 to     VDD    42 on M5, no via       y 61.02, x 21.58-198.70    124.32
                 199.152, 121.5      VSS    42 on M5, no via       y 61.02, x 21.38-198.50    124.34
   ``u_fabric``  19.872, 125.184 to  VDD    15 on M6, no via       x 109.53, y 127.19-187.67  7.91
                 199.152, 188.364    VSS    15 on M6, no via       x 109.51, y 126.80-187.28  7.91
   ============  ==================  =====  =====================  =========================  ==========================

So each bank's 124.3 mA (87.04 mW at 0.7 V) enters on one row of 42 nodes, about 3 mA a node. The
VSS nodes lie at y = 193.853 or 193.86 um (and likewise for the other banks), within 7 nm of the line.

Our own check
-------------

``scripts/top_grid_ir.tcl`` runs OpenROAD's ``analyze_power_grid`` on the routed top, read as DEF with the
partitions' abstracts. Each top cell gets the power that the top's power run gave it
(``power/instances.tsv``, 8.885 mW in all at TT on the workload's activity). Each partition instance gets
power 0, and small tap cells on its supply pins carry its level's power from its own sign-off report (bank
87.036 mW, fabric 5.539 mW, the same figures that the top's run counts). The sources are the top's own M7
pins, as in the sign-off run. The script checks that the M7 pins deliver exactly what the instances draw,
and ``scripts/check_ir_sum.py --top-grid`` judges the top's drop against 1% and the sum per rail against 2%.
``make check-top-grid-ir`` runs both. ``make check-top-grid-ir-case`` gives the bank ten times its power
(``tests/cases/ir_sum/bank_tenfold.json``) and passes only when the top's share fails. The figures below
come from these targets and scripts as of this commit, with ``KSE_TOP_IR_RUNS`` and ``KSE_BUILD`` set to
copies of the sign-off runs and views named above.

Two ways of placing the taps were run:

* by pin length, one tap every 0.54 um along every pin shape, each carrying an equal share of the power
  (9,324 taps a bank and rail, 4,950 on the fabric), and
* by the partition's own draw (the default), one tap on every pin node that drew current in the
  partition's own IR run, each carrying that node's share (7,452 VDD and 7,459 VSS taps a bank, 605 on the
  fabric).

The second is what a bank really does. In its own run, 115.6 mA of the 124.3 mA that leaves its M5 pins
stays on M4, where the SRAMs take their supply, and only 8.7 mA goes down to the cells. The current
therefore enters the top near the pin edge of each SRAM rather than evenly along the stripes.

We first reproduced the sign-off figure. With the same powers on the partition instances and no taps, the
analysis gave 2.34% on VDD, and its voltage and current files equal the sign-off run's within 3 uV and
1 uA on every line. Two things had to be right for that. With the cells' Liberty read, the analysis added
31.2 mA (21.8 mW) to the powers we set, in every variant we tried, even with all but one cell at zero, so
the check reads only the partitions' Liberty, which sets the units. The resistances come from the
platform's ``setRC.tcl``, with which the reproduction matched.

As a cross-check on the cells' power, an OpenROAD session of our own (TT Liberty of the RVT and LVT cells,
the run's TT parasitics, ``constraints/kse_top.func.sdc`` with propagated clocks, the run's activity) gave
8.81 mW against the run's 8.885 mW. With the partitions' Liberty read there, the 271 cells behind partition
outputs got no activity and the total fell to 8.47 mW. The check therefore takes the run's own figures.

On the routed layout, the check reads::

   top grid IR drop VDD: 1.386 % (9.70 mV), worst pin at a supply pin of u_bank0 (60.4560, 271.7310); 518.0 mA drawn, 518.0 mA from the M7 pins
   top grid IR drop VSS: 1.344 % (9.41 mV), worst pin at a supply pin of u_bank0 (60.2640, 276.0370); 518.0 mA drawn, 518.0 mA from the M7 pins
   FAIL top grid IR drop VDD: kse_top 1.386 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.4560, 271.7310)
   FAIL top grid IR drop VSS: kse_top 1.344 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.2640, 276.0370)
   PASS IR drop sum VDD: kse_top 1.386 % + kse_bank 0.429 % = 1.814 % (at most 2.0 %)
   PASS IR drop sum VSS: kse_top 1.344 % + kse_bank 0.359 % = 1.703 % (at most 2.0 %)

The worst pin is on the M5 stripe of ``u_bank0`` at x = 60.456 um, next to an SRAM's pin column. The taps
at the two M6 crossings around it read 0.694087 and 0.693974 V, so about 6 mV is lost from the M7 pins to
the crossings and 3.8 mV more along the 0.12 um stripe between two M6 straps 4.32 um apart. Spread by pin
length, the same layout reads 0.546% on VDD and 0.662% on VSS, with the worst at a top cell in the west
strip (``FILLER_694_315`` beside ``clkbuf_leaf_3_clk``, at 17.55, 188.19 um). Spreading by length hides most
of the drop.

The grid
--------

We tried each candidate in a scratch session of the layout tool, which read the routed DEF, removed the
supply nets' special wiring and pins, ran ``pdngen`` with a changed ``pdn.tcl`` and wrote a DEF for the
check. With ``pdn.tcl`` unchanged, the rebuilt grid equals the routed one except for one M5 stub at
(207.852, 0.8 to 2.1) um, and the check reads the same 1.386% and 1.344%. Only the core grid's M6 and M7
lines were changed. The M6 straps still stop at the fabric's 2 um halo, and the vias from M6 to M7 keep
their cut pitch of 0.078 um. Blocked tracks count the M6 tracks (64 nm pitch) that lie within half the strap
width plus 88 nm of a strap, on a vertical line at x = 300 um, over the die's 4,902 tracks.

.. table:: Top grid drop, spread by the partitions' own draw unless noted

   ==========================================  =========  =========  ===================
   core grid                                   VDD (%)    VSS (%)    M6 tracks blocked
   ==========================================  =========  =========  ===================
   sign-off check (one line a partition)       2.339      2.489      985 (20.1%)
   routed: M6 0.288 at 4.32, M7 0.544 at 8.64  1.386      1.344      985 (20.1%)
   routed, spread by pin length                0.546      0.662      985 (20.1%)
   M7 0.544 at 4.32                            0.998      1.058      985 (20.1%)
   M6 0.576 at 4.32                            1.195      1.159      \-
   M6 0.160 at 2.16                            1.108      1.068      \-
   M6 0.288 at 2.16                            0.579      0.629      1,921 (39.2%)
   M6 0.288 at 2.88 (chosen)                   0.826      0.794      1,417 (28.9%)
   M6 0.288 at 2.88, spread by pin length      0.530      0.642      1,417 (28.9%)
   ==========================================  =========  =========  ===================

A denser M6 helps most, because each crossing is another way into a bank's stripe. Wider or denser M7
alone did too little, and narrow M6 straps lost in their own resistance. 0.576 um is not a legal M6 width
(the layer's width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um), although ``pdngen`` took it.
``pdngen`` also warned 82 times (PDN-0110) at the banks' edges with a pitch of 2.16 um, and not at all with
2.88 um.

The kse_top branch of ``write_pdn`` in ``flow/floorplan/floorplan.py`` now places the M6 straps 0.288 um
wide, 0.096 um apart, at a pitch of 2.88 um from an offset of 1.08 um. M5 and M7 are unchanged (M7 0.544 um
wide, 0.128 um apart, pitch 8.64 um, offset 2.16 um). The ``pdn.tcl`` that ``floorplan.py --level kse_top``
writes equals the one tried. On the rebuilt grid the check reads::

   PASS top grid IR drop VDD: kse_top 0.826 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.4560, 271.1520)
   PASS top grid IR drop VSS: kse_top 0.794 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.2640, 273.6370)
   PASS IR drop sum VDD: kse_top 0.826 % + kse_bank 0.429 % = 1.255 % (at most 2.0 %)
   PASS IR drop sum VSS: kse_top 0.794 % + kse_bank 0.359 % = 1.154 % (at most 2.0 %)

With the bank's report at ten times its power, the same grid fails, as it must::

   FAIL top grid IR drop VDD: kse_top 8.258 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.4560, 271.1520)
   FAIL top grid IR drop VSS: kse_top 7.944 % (at most 1.0 %), worst at a supply pin of u_bank0 (60.2640, 273.6370)

Spread by pin length, the routed layout with the bank at ten times its power read 2.051% on VDD and
2.112% on VSS and failed too.

The straps take 432 more M6 tracks (8.8% of the die's height) wherever they run, over the banks as well,
where the top routes on M6 and M7 only. The rebuilt grid was not routed.

On the rebuilt top
------------------

The top was then rebuilt on the new grid and routed. In the clean run of ``make signoff`` at commit 052ccb2
(``runs/signoff_run.rst``), and on the top after the ECO fix of 21bd5ca, the figures were:

.. table:: The top's drop on the routed top with M6 straps at 2.88 um

   ==============================================  =========  =========
   run                                             VDD (%)    VSS (%)
   ==============================================  =========  =========
   sign-off ``ir``, clean run at 052ccb2           1.839      1.889
   sign-off ``ir``, top after the fix (21bd5ca)    1.839      1.889
   ``make check-top-grid-ir``, clean run           0.81       0.77
   ``make check-top-grid-ir``, after the fix       0.81       0.77
   sum with the bank's own drop, after the fix     1.13       1.08
   ==============================================  =========  =========

Sign-off's figure fell from 2.34% to 1.84% with the denser straps, but still rests on one row of nodes
through each partition's centre, and its worst node is that row in ``u_bank1``.

The row was tried again with sign-off 1.6d on the same layout (the clean clone's top of 21bd5ca, in a run
``signoff run signoff/kse_top.toml --only ir`` of its own): it reads 1.8389% on VDD and 1.8894% on VSS,
12.9 and 13.2 mV at ``u_bank1`` (294.234, 187.38), the same as before. It was tried once more, still with
1.6d, on the release run's top (the clone of ff8d01a, ``--only ir`` in a folder of its own), with the same
1.8389% and 1.8894%. On a new machine, the clean run of 5a43cdf gave the same figures again, with one node a
partition at its centre in the voltage files (``runs/signoff_run.rst``, section The clean run of 5a43cdf).
The ``tool:`` rows ``kse_top*:ir`` and ``ir_sum`` therefore stay in ``signoff/pending``.

What was not run
----------------

* The draw of each partition comes from its own run with ideal pins. The drop along the pins between the
  top's crossings is counted in the top's figure and in no partition's.
* No other placement of a partition's current than the two above (its own draw, and by pin length) was
  tried in the project's check.
