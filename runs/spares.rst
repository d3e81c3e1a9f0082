Spare cells
===========

Release 1.2 puts spare clusters into every level (specification, section ECO provisions). This record
follows the runs that decided the plan and the flow around it, on the working build, from the layouts of
release 1.1 (make signoff SIGNOFF_FLAGS=--release at 97cbdfb, figures in ``runs/signoff.csv`` before this
release). Spare counts and areas come from ``scripts/check_spares.py``, utilization from
``scripts/check_floorplan.py``, routed-repair cells from ``scripts/eco_cells.py``, and sign-off figures
from ``signoff run`` on the level named, with a whole run unless ``--only`` is given.

The first plan
--------------

The first plan put 13 clusters into the bank and 40 into the fabric (two beside each of the 16 input
buffers). Both partitions were laid out again (``make final-kse_bank final-kse_fabric``, 07:33 to 07:39 UTC on
2026-12-23). Two flow faults were found on the way and mended before that run: the database keeps the bus
brackets of instance names escaped, so the first query found no cell of any unit, and a tie net marked
dont_touch before its loads were connected refused them (``ODB-0373``).

.. table:: Partitions with the first plan

   ============  ========  ================  ================  ====================  ======================
   level         clusters  spares (um2)      logic (um2)       utilization           flow's report, SS
                                                                                     setup / FF hold (ps)
   ============  ========  ================  ================  ====================  ======================
   kse_bank      13        20.85             3,598.3           51.8% (limit 52%)     +2.2 / +10.4 (routed
                                                                                     repair's reading)
   kse_fabric    40        64.15             5,163.7           49.6% (limit 50%)     +8.7 / +8.0
   ============  ========  ================  ================  ====================  ======================

The fabric's logic cells grew by 51 um2 against release 1.1 (5,114.5 um2 of cells in its sign-off, 48.5% of
its core less the keep-out). Revision 2's patch adds about 40 um2 to the fabric, so the revision-2 fabric
would have stood at about 50.0%. The plan was cut to 24 clusters, two beside each allocator and one beside
each input buffer, and the fabric's reserve now holds the patch, this growth and 25 um2 for the spread
(``flow/floorplan/floorplan.py``). The bank's room under 52% fits its 13 clusters and no more.

.. table:: The fabric with 24 clusters (make final-kse_fabric, 07:50 UTC)

   ===============  ===================================================
   spares           360 cells, 38.49 um2
   utilization      49.1% of the core less the keep-out (cells 5,179
                    um2, taps 38)
   flow's report    SS setup +7.1 ps, FF hold +5.8 ps
   ===============  ===================================================

The bank with spares
--------------------

The bank's routed repair found nothing to mend (0 cells added or resized). Its whole sign-off run
(``signoff run signoff/kse_bank.toml``, working build, 07:42 UTC) gave SIGNOFF PASS, with setup +16.8 ps at SS
and hold +11.1 ps at FF against +20.9 and +10.8 ps in release 1.1, and sign-off's structure, equiv, rtl,
gatesim, lvs and constrained checks needed no entry for the spares. Its cell area went from 3,603.4 to
3,619.1 um2, of which 20.85 um2 are spares.

The continuous-integration flow of the bank (``make ci-flow ci-floorplan``) passed with the spares placed: the
placed netlist proved equal to the RTL, and the scan check counted 13 spare flops outside the chains.

The top's setup at its input ports
----------------------------------

The top with 23 clusters was laid out and given its routed repair (``make final-kse_top eco-kse_top``). The
repair read setup at +5.9 ps before it started and +5.4 ps when it ended, but sign-off (``--only
slack,electrical,clocks``) read -11.8 ps at SS on 36 endpoints, all from ``m_axis_tready`` into
``u_result.output_data``, 0.346 ns in all. Hold was +5.2 ps at FF, and clocks and electrical passed.

``make triage-kse_top`` reads each corner in a session of its own, once with the layout tool's extraction and
once with via resistance:

.. table:: Worst setup at SS by reading (ps)

   =================================  ===================  =================  ===========
   layout                             repair's own         fresh, own         fresh, with
                                      session              extraction         via resistance
   =================================  ===================  =================  ===========
   repair input (``base``)            +5.9                 -17.0              -10.9
   repair output (``eco``), target 0  +5.4                 -18.0              -11.8
   repair output, target 25 ps        +26.2                +4.3               +13.3
   =================================  ===================  =================  ===========

The repair's session holds both corners, where sign-off and the triage readings time one corner a session,
and the SDC's port budgets count from the register nearest the mean arrival, which the SDC picks when it is
read. On these paths the repair's own reading was the better by 23 ps. The same paths led in release 1.1,
at +9.9 ps, with three hold buffers on them; here they carry four. The top's repair now aims 25 ps above
setup (``KSE_ECO_SETUP_MARGIN_kse_top`` in ``flow/flow.mk``, ``tools/eco_timing.tcl``), and the bank's still
aims at 0. On the top so repaired sign-off read setup +12.0 ps and hold +5.2 ps, with clocks and electrical
passing. The repair added 340 cells (252 slew buffers, 78 wire repeaters, 4 hold buffers, 4 on long wires, 2
rebuffers) and resized 38, against 139 and 25 in release 1.1.

Revision 2
----------

The patch's cone tool matched the routed fabric's registers against the new synthesis and stopped on the 24
spare flops ("registers differ: 24 only old"). It now leaves every spare cell out of its model
(``eco/rev2_cones.py --spares``), so the patch neither matches nor uses them, and the spare check passes on
the patched fabric. The revision-2 fabric's whole sign-off run failed only on record (its power, 12.21 mW
against 11.86 mW), with setup +8.2 ps and hold +8.6 ps; its frozen check passed with the except list written
for the new layouts (215 start cells moved, turned or removed).

The revision-2 top's timing round read setup at -1.4 ps at SS in its own reading, ran three rounds that
changed no cell, and left a DEF that differs from revision 1's only in the order of pins within some nets
(components, pin sets and routes equal). Sign-off's frozen check then measures the revision-2 top and passes
(``--only slack,electrical,frozen``: setup +12.0 ps, hold +5.2 ps), so the ``tool:`` rows on its frozen and
goals checks were removed, and the same-layout stand-in left ``make layout-checks-rev2``.

The layouts of release 1.2
--------------------------

These are the layouts of the record run (``make signoff SIGNOFF_FLAGS=--record`` in the working build, 08:31
to 09:47 UTC). It started on aee10e9, whose layout inputs the later commits leave unchanged; the spare check's
cluster lines and the floorplan check in ``make layout-checks-rev2`` came in while it ran (f201abf, 2508539),
and it ended on the files of 2508539. Every level holds its
planned clusters, and ``scripts/check_spares.py`` passed on all five final layouts in ``make layout-checks``
and ``make layout-checks-rev2``.

.. table:: Spares by master and level

   =======================  =========  ========  ==========  =======
   master                   a cluster  kse_bank  kse_fabric  kse_top
   =======================  =========  ========  ==========  =======
   ``BUFx2_ASAP7_75t_R``    2          26        48          46
   ``INVx2_ASAP7_75t_R``    2          26        48          46
   ``NAND2x1_ASAP7_75t_R``  2          26        48          46
   ``NOR2x1_ASAP7_75t_R``   2          26        48          46
   ``AOI21x1_ASAP7_75t_R``  1          13        24          23
   ``OAI21x1_ASAP7_75t_R``  1          13        24          23
   ``XOR2x1_ASAP7_75t_R``   1          13        24          23
   ``AO22x1_ASAP7_75t_R``   1          13        24          23
   ``SDFHx1_ASAP7_75t_R``   1          13        24          23
   ``TIELOx1_ASAP7_75t_R``  1          13        24          23
   ``TIEHIx1_ASAP7_75t_R``  1          13        24          23
   cells                    15         195       360         345
   area (um2)               1.604      20.85     38.49       36.89
   =======================  =========  ========  ==========  =======

The check's count lines (spares and the logic cells apart, fill, tap and decap cells left out):

.. code-block:: text

   kse_bank:   PASS count: 195 spare cells (20.85 um2) and 24330 logic cells (3598.29 um2)
   kse_fabric: PASS count: 360 spare cells (38.49 um2) and 32809 logic cells (5140.85 um2)
   kse_top:    PASS count: 345 spare cells (36.89 um2) and 19794 logic cells (3445.92 um2)

Where each cluster stands, by the check (um, die frame of the level):

.. code-block:: text

   cluster sb0_lookup beside g_subbank[0].u_subbank.u_lookup: 15 cells in (88.668, 12.150) to (92.124, 12.960)
   cluster sb0_counter beside g_subbank[0].u_subbank.u_counter: 15 cells in (39.474, 42.930) to (41.904, 44.280)
   cluster sb1_lookup beside g_subbank[1].u_subbank.u_lookup: 15 cells in (88.074, 15.930) to (92.772, 17.280)
   cluster sb1_counter beside g_subbank[1].u_subbank.u_counter: 15 cells in (72.414, 59.670) to (75.816, 61.290)
   cluster sb2_lookup beside g_subbank[2].u_subbank.u_lookup: 15 cells in (102.060, 12.960) to (105.786, 14.040)
   cluster sb2_counter beside g_subbank[2].u_subbank.u_counter: 15 cells in (115.614, 82.890) to (119.394, 83.970)
   cluster sb3_lookup beside g_subbank[3].u_subbank.u_lookup: 15 cells in (115.992, 22.950) to (119.988, 24.300)
   cluster sb3_counter beside g_subbank[3].u_subbank.u_counter: 15 cells in (159.084, 61.830) to (163.080, 63.450)
   cluster router_alloc beside u_router.u_allocator: 15 cells in (120.528, 19.440) to (124.200, 20.520)
   cluster router_in0 beside u_router.g_input[0]: 15 cells in (165.132, 16.200) to (167.994, 17.550)
   cluster router_in1 beside u_router.g_input[1]: 15 cells in (133.218, 3.510) to (136.836, 4.320)
   cluster router_in2 beside u_router.g_input[2]: 15 cells in (154.656, 18.630) to (158.382, 19.710)
   cluster router_in3 beside u_router.g_input[3]: 15 cells in (133.164, 21.330) to (136.890, 22.410)

.. code-block:: text

   cluster r0_alloc_a beside g_router[0].u_router.u_allocator: 15 cells in (55.404, 50.490) to (58.266, 51.840)
   cluster r0_alloc_b beside g_router[0].u_router.u_allocator: 15 cells in (55.674, 54.540) to (59.508, 55.620)
   cluster r1_alloc_a beside g_router[1].u_router.u_allocator: 15 cells in (129.060, 8.100) to (133.164, 9.720)
   cluster r1_alloc_b beside g_router[1].u_router.u_allocator: 15 cells in (128.628, 13.230) to (132.678, 14.040)
   cluster r2_alloc_a beside g_router[2].u_router.u_allocator: 15 cells in (55.458, 12.150) to (58.968, 13.230)
   cluster r2_alloc_b beside g_router[2].u_router.u_allocator: 15 cells in (54.540, 16.470) to (58.752, 17.550)
   cluster r3_alloc_a beside g_router[3].u_router.u_allocator: 15 cells in (35.802, 45.900) to (38.502, 47.250)
   cluster r3_alloc_b beside g_router[3].u_router.u_allocator: 15 cells in (36.504, 50.490) to (38.718, 51.840)
   cluster r0_in0 beside g_router[0].u_router.g_input[0]: 15 cells in (79.542, 52.650) to (83.214, 54.000)
   cluster r0_in1 beside g_router[0].u_router.g_input[1]: 15 cells in (79.758, 46.170) to (83.106, 47.250)
   cluster r0_in2 beside g_router[0].u_router.g_input[2]: 15 cells in (79.272, 38.070) to (82.890, 40.230)
   cluster r0_in3 beside g_router[0].u_router.g_input[3]: 15 cells in (79.542, 59.670) to (82.458, 61.560)
   cluster r1_in0 beside g_router[1].u_router.g_input[0]: 15 cells in (136.026, 29.700) to (139.482, 31.050)
   cluster r1_in1 beside g_router[1].u_router.g_input[1]: 15 cells in (134.784, 35.640) to (138.348, 36.720)
   cluster r1_in2 beside g_router[1].u_router.g_input[2]: 15 cells in (128.466, 28.890) to (131.814, 29.970)
   cluster r1_in3 beside g_router[1].u_router.g_input[3]: 15 cells in (136.620, 28.620) to (140.292, 29.160)
   cluster r2_in0 beside g_router[2].u_router.g_input[0]: 15 cells in (78.678, 17.820) to (82.458, 19.710)
   cluster r2_in1 beside g_router[2].u_router.g_input[1]: 15 cells in (77.706, 30.240) to (81.810, 31.320)
   cluster r2_in2 beside g_router[2].u_router.g_input[2]: 15 cells in (77.058, 9.180) to (79.380, 10.800)
   cluster r2_in3 beside g_router[2].u_router.g_input[3]: 15 cells in (77.004, 13.230) to (80.460, 14.850)
   cluster r3_in0 beside g_router[3].u_router.g_input[0]: 15 cells in (20.844, 22.950) to (24.408, 24.030)
   cluster r3_in1 beside g_router[3].u_router.g_input[1]: 15 cells in (27.540, 22.950) to (30.834, 24.570)
   cluster r3_in2 beside g_router[3].u_router.g_input[2]: 15 cells in (26.136, 23.490) to (29.484, 25.110)
   cluster r3_in3 beside g_router[3].u_router.g_input[3]: 15 cells in (33.696, 24.030) to (36.072, 25.380)

.. code-block:: text

   cluster intake beside u_intake: 15 cells in (5.238, 193.860) to (8.532, 195.480)
   cluster lane00 beside g_lane[0].u_lane: 15 cells in (10.854, 175.230) to (14.688, 177.120)
   cluster lane01 beside g_lane[1].u_lane: 15 cells in (10.908, 175.500) to (14.634, 176.040)
   cluster lane02 beside g_lane[2].u_lane: 15 cells in (4.212, 173.070) to (8.910, 174.150)
   cluster lane03 beside g_lane[3].u_lane: 15 cells in (10.260, 165.240) to (14.202, 166.320)
   cluster lane04 beside g_lane[4].u_lane: 15 cells in (10.098, 159.570) to (13.392, 160.920)
   cluster lane05 beside g_lane[5].u_lane: 15 cells in (4.266, 163.350) to (7.722, 164.160)
   cluster lane06 beside g_lane[6].u_lane: 15 cells in (7.074, 153.900) to (10.260, 154.980)
   cluster lane07 beside g_lane[7].u_lane: 15 cells in (5.346, 150.660) to (8.532, 151.470)
   cluster lane08 beside g_lane[8].u_lane: 15 cells in (5.724, 145.530) to (8.640, 146.880)
   cluster lane09 beside g_lane[9].u_lane: 15 cells in (7.830, 143.640) to (11.880, 144.990)
   cluster lane10 beside g_lane[10].u_lane: 15 cells in (5.670, 140.130) to (9.234, 140.940)
   cluster lane11 beside g_lane[11].u_lane: 15 cells in (9.828, 135.270) to (13.500, 136.620)
   cluster lane12 beside g_lane[12].u_lane: 15 cells in (3.132, 132.840) to (5.994, 134.190)
   cluster lane13 beside g_lane[13].u_lane: 15 cells in (9.936, 131.490) to (13.176, 132.840)
   cluster lane14 beside g_lane[14].u_lane: 15 cells in (10.422, 128.250) to (14.310, 130.140)
   cluster lane15 beside g_lane[15].u_lane: 15 cells in (11.826, 127.980) to (15.876, 129.330)
   cluster apb beside u_apb: 15 cells in (205.416, 247.860) to (214.488, 249.480)
   cluster config beside u_config: 15 cells in (216.000, 119.880) to (223.614, 125.010)
   cluster tags_a beside u_tag_tracker: 15 cells in (221.130, 275.130) to (224.802, 275.670)
   cluster tags_b beside u_tag_tracker: 15 cells in (221.238, 279.180) to (224.478, 280.530)
   cluster result_a beside u_result: 15 cells in (279.612, 297.540) to (282.528, 298.350)
   cluster result_b beside u_result: 15 cells in (278.964, 301.590) to (282.420, 302.940)

The APB side's cluster was placed at its unit's median place in the gap between the columns, whose blockage
holds it to 20% density, and detailed placement moved it north to the strip's edge, still within its unit's
reach.

.. table:: Utilization before and after (``scripts/check_floorplan.py``; release 1.1 from its release run)

   ====================  ============================  ============================
   level                 release 1.1                   release 1.2
   ====================  ============================  ============================
   ``kse_bank``          51.7% (cells 3,603 um2)       51.8% (cells 3,619 um2, 20.85
                                                       of them spares)
   ``kse_fabric``        48.5% of the core less the    49.1% (cells 5,179 um2, 38.49
                         keep-out                      of them spares)
   ``kse_fabric``, rev2  about 48.9% (cells 5,155 um2  49.5% (cells 5,219 um2)
                         by sign-off)
   ``kse_top``           no limit; 3,497.7 um2 of      no limit; 3,482.8 um2 by
                         cells by sign-off             sign-off
   ====================  ============================  ============================

.. table:: Sign-off's figures before and after (``runs/signoff.csv``: release 1.1, then the record run)

   ===================  =================  =================  ================  ================
   level                setup (ps)         hold (ps)          power (mW)        cell area (um2)
   ===================  =================  =================  ================  ================
   ``kse_bank``         +20.9 to +16.8     +10.8 to +11.1     86.87 to 86.86    3,603.4 to 3,619.1
   ``kse_fabric``       +22.0 to +15.7     +8.4 to +3.5       11.88 to 12.22    5,114.5 to 5,179.3
   ``kse_fabric-rev2``  +9.5 to +8.2       +9.9 to +8.6       11.86 to 12.20    5,154.8 to 5,219.4
   ``kse_top``          +9.9 to +12.0      +5.1 to +5.2       368.38 to 368.62  3,497.7 to 3,482.8
   ``kse_top-rev2``     +9.9 to +12.0      +5.1 to +5.2       368.18 to 368.43  3,497.7 to 3,482.8
   ===================  =================  =================  ================  ================

The lines of the record run's reports behind them:

.. code-block:: text

   SIGNOFF PASS kse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kse_fabric: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kse_fabric-rev2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kse_top-rev2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   PASS flat timing kse_top slow func: worst setup slack 13.3 ps
   PASS flat timing kse_top fast func: worst hold slack 5.3 ps

The fabric lost 6.3 ps of setup and 4.9 ps of hold, the most of any level: its worst hold is now +3.5 ps at FF.
Its power rose by 0.34 mW (2.9%), in both revisions; the 24 spare flops' clock pins and leaves are part of
it, and the run does not split the rest out. The top gained setup from its repair's new target.
