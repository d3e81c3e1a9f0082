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
