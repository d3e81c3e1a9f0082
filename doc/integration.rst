=================
Integration guide
=================

The k-mer search engine reaches the chip as one hard macro, ``kse_top``, of
383.184 x 306.180 um in ASAP7. Inside it sit one fabric partition and four bank
partitions, each a hardened block of its own, and the top's own logic in two
strips beside them. The block routes on M1 to M7, so the chip can route over it
on M8 and M9. It runs on the core clock ``clk`` at 1.1 GHz and the APB clock
``pclk`` at 100 MHz, and it meets the chip through the read stream
``s_axis_``, the result stream ``m_axis_`` and an APB3 port. The ports,
registers and transfer rules are in the Port and register interface, and the
design is in the Specification of the k-mer search engine.

Two revisions ship. Revision 1 is the design as built. Revision 2 is a
functional ECO of the fabric, with a timing round at the top that may size
cells and add buffers, described at the end of this guide. Both have the same
outline, pins, supplies, clocks, resets and budgets.

Hand-off views
==============

``make handoff-rev1`` and ``make handoff-rev2`` build each revision's views
into ``build/handoff/REV/LEVEL/`` for all three levels. An integrator needs
only the ``kse_top`` folder. The partitions' folders serve a flat analysis of
the block and the record.

.. table:: Views of one level (``kse_top`` shown)

   =================  ==========================================  =========================  ==============================================
   View               Files                                       Corners                    Made from
   =================  ==========================================  =========================  ==============================================
   Layout             ``kse_top.gds``                             none                       the routed layout after the timing ECO, with
                                                                                             the partitions' GDS merged in
   Abstract           ``kse_top.lef``                             none                       ``write_abstract_lef`` on the routed database
   Netlist            ``kse_top.v``                               none                       the final netlist, with the partitions as
                                                                                             instances of ``kse_bank`` and ``kse_fabric``
   Timing model       ``kse_top_SS.lib``, ``kse_top_FF.lib``      SS, FF                     ``write_timing_model``, one session a corner
   Parasitics         ``kse_top_SS.spef``, ``kse_top_FF.spef``    SS, FF                     extraction with the kit's rules
   Constraints        ``kse_top.func.SS.sdc``,                    one file a mode and        ``constraints/kse_top.MODE.sdc`` with every
                      ``kse_top.func.FF.sdc``,                    corner                     port budget resolved to a number
                      ``kse_top.shift.SS.sdc``,
                      ``kse_top.shift.FF.sdc``
   =================  ==========================================  =========================  ==============================================

SS is the kit's 0.63 V, 100 C library and FF its 0.77 V, 0 C library. The
specification budgets setup at SS and hold at FF. The kit has one set of
extraction rules, so the SS and FF parasitics are the same, and the corner lies
in the cell libraries alone. They are extracted from the routed layout with
OpenROAD, and the timing models and SDCs are made from them.

The top is extracted with its partitions read as their hand-off abstracts, so
those abstracts must come from the same partition layouts that the top was
routed against. Where a partition pin has moved, the extractor cannot start a
net at a pin that its routes no longer touch, and it writes that net with part
or all of its ``*CONN`` section missing and only a warning (``ODB-0395``).
OpenSTA stops on a net whose ``*CONN`` section is empty (``STA-1670``, a
syntax error). Two guards prevent this:

* Each level's views depend on a digest of the routed files they come from
  (``logs/source.sha``), so a new layout or results folder rebuilds the views
  even where the old views are newer than the layout.
* After writing a SPEF, ``handoff_spef.tcl`` compares the connections of every
  net with its terminals in the database, and keeps no SPEF in which a net
  has fewer.

The timing models are written in the functional mode from the resolved
functional SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would otherwise count the driving cell into every arc
and the chip puts its own drivers on these pins. Scan shift is not in the
models. It is timed from the netlist, the parasitics and the shift SDCs.

There is one SDC for each mode and corner, because the budgets count from the
clock's arrival at the block's registers, and that arrival differs between
corners (see Port budgets). Each SDC stands alone. It sources no file, and
every name in it is a port, pin or cell of the hand-off netlist, a cell of the
libraries, or a clock that it creates.

The target takes each level's routed results from
``KSE_RESULTS_REV_LEVEL``. For revision 1 these default to the flow's own
results (``build/LEVEL/results/asap7/LEVEL/eco`` where the timing ECO ran,
else ``.../base``). For revision 2 they default to ``build/rev2/LEVEL`` laid
out the same way, except for the bank, which comes from revision 1. Before the
target ends, ``scripts/check_handoff.py`` checks that every file of every
level is there and not empty, that no SDC sources a file or keeps an
unresolved reference, that no net in a SPEF has an empty ``*CONN`` section,
and that each SDC passed the two checks under Port budgets.

Outline and pins
================

.. table:: Outline of ``kse_top`` (um, origin at the south-west corner)

   =====================  ================================
   Item                   Value
   =====================  ================================
   Die                    (0, 0) to (383.184, 306.180)
   Core                   (0.432, 0.540) to (382.752, 305.640)
   Die area               117,323 um2
   Layers used            M1 to M7
   Free for the chip      M8 and M9 over the whole block
   =====================  ================================

All 302 signal pins lie on two edges. The west edge holds 235 pins on M4, one
on every eighth track (0.384 um apart), about the die's midline and listed
below from north to south. The north edge holds the 67 result pins on
M5, one on every sixth track (0.288 um apart), above the east column, listed
from west to east. A bus runs from bit 0 in that order. Every pin is 0.300 um
deep and as wide as its layer's wire (24 nm on M4 and M5). The positions were
read from the routed top's DEF
(``build/kse_top/results/asap7/kse_top/eco/6_final.def``), whose floorplan
equals the one that ``flow/floorplan/floorplan.py --level kse_top`` writes at
commit 21bd5ca.

.. table:: West edge, M4 (y of the pin centres, um)

   =================  ====  ==================
   Ports              Pins  y
   =================  ====  ==================
   ``apb_psel``       1     198.204
   ``apb_penable``    1     197.820
   ``apb_pwrite``     1     197.436
   ``apb_paddr``      12    197.052 to 192.828
   ``apb_pwdata``     32    192.444 to 180.540
   ``apb_prdata``     32    180.156 to 168.252
   ``apb_pready``     1     167.868
   ``apb_pslverr``    1     167.484
   ``s_axis_tvalid``  1     167.100
   ``s_axis_tready``  1     166.716
   ``s_axis_tdata``   64    166.332 to 142.140
   ``s_axis_tlast``   1     141.756
   ``s_axis_tuser``   5     141.372 to 139.836
   ``clk``            1     139.452
   ``rst_n``          1     139.068
   ``pclk``           1     138.684
   ``presetn``        1     138.300
   ``test_mode``      1     137.916
   ``scan_en``        1     137.532
   ``scan_in``        38    137.148 to 122.940
   ``scan_out``       38    122.556 to 108.348
   =================  ====  ==================

.. table:: North edge, M5 (x of the pin centres, um)

   =================  ====  ==================
   Ports              Pins  x
   =================  ====  ==================
   ``m_axis_tvalid``  1     285.036
   ``m_axis_tready``  1     285.324
   ``m_axis_tdata``   64    285.612 to 303.756
   ``m_axis_tlast``   1     304.044
   =================  ====  ==================

The reads and the APB port enter on the west edge because the intake, the
lanes and the APB side sit in the west strip, and the scores leave on the
north edge from the result output in the north strip. The partitions' places
inside the block are given in the Specification, section Floorplan.

Keep-out
========

The block leaves a square of 20 x 20 um free of cells and of M1 to M5 for the
chip's process and voltage monitor, at (117.710, 143.090) to (137.710,
163.090). It is centred at one third of the die's width and half its height,
snapped to the placement site, and lies inside the fabric, which carries the
same square as a placement and routing blockage in its own layout. Wires and
straps of the block on M6 and M7 may cross it.

The abstract is written with every layer that the block uses blocked over the
whole outline (``write_abstract_lef -bloat_occupied_layers``), so the square
does not show in the LEF. The monitor must be placed from the coordinates
above, and its fit to the chip's monitor grid is settled at integration.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
its M7 straps, which come in pairs of one ``VDD`` and one ``VSS`` strap. The
chip joins them from M8. Below M7 the top's grid reaches its own cells,
the banks' M5 pins from M6 and the fabric's M6 pins from M7.

.. table:: Grid of ``kse_top`` (um)

   =====  ==========  =====  =======  =====  ======  ==========================
   Layer  Direction   Width  Spacing  Pitch  Offset  Use
   =====  ==========  =====  =======  =====  ======  ==========================
   M1     horizontal  0.018           0.54   0       cell rails
   M2     horizontal  0.018           0.54   0       cell rails
   M5     vertical    0.120  0.072    4.32   1.08    outside the partitions
   M6     horizontal  0.288  0.096    2.88   1.08    joins the banks' M5 pins
   M7     vertical    0.544  0.128    8.64   2.16    supply pins, joins the
                                                     fabric's M6 pins
   =====  ==========  =====  =======  =====  ======  ==========================

The grid is the one that ``flow/floorplan/floorplan.py --level kse_top``
writes. An offset counts from the core's edge to the centre of the layer's
first strap, and the spacing is the gap between the two straps of a pair. The
abstract holds the M7 supply pins with their exact shapes, and the GDS every
strap.

The specification allows 2% static IR drop per rail inside the block. A cell
in a partition draws its current through the top's grid and then through its
partition's, so the two drops add, and we share the 2% as 1% for the top's
grid and 1% inside each partition.

.. table:: IR drop by level, worse rail

   ==============  ===========  ================
   Grid            Share of 2%  Drop
   ==============  ===========  ================
   ``kse_top``     1%           1.893% (13.2 mV)
   ``kse_bank``    1%           0.321% (2.24 mV)
   ``kse_fabric``  1%           0.277% (1.94 mV)
   ==============  ===========  ================

.. table:: Power at the typical corner (mW)

   ===========  ======
   Part         Power
   ===========  ======
   each bank    86.87
   fabric       11.88
   whole block  368.38
   ===========  ======

The drops and powers are the figures ``ir_drop_pct``, ``ir_drop_mv`` and
``power_mw`` of each level's sign-off run in the second release run of release
1.1, ``make signoff SIGNOFF_FLAGS=--release`` at commit 97cbdfb. A bank's and the
block's power are those of the engine bench's workload run; the fabric's is
that of its partition bench's random-traffic run (``seed=1``), which drives it
at full rate, and was 5.40 mW on the engine bench's workload in release 1.0.
Each bank's power includes 80.91 mW of SRAM (``macro_power_mw`` of the
same run), which is the macros' own Liberty power plus the 32 mW that the
specification adds for its eight ``fakeram_256x64`` (2.5 mW each) and four
``fakeregfile_128x64`` (3 mW each). The block's power counts each partition
at its own run's figure (4 x 86.87 + 11.88 = 359.36 mW of the 368.38 mW;
368.18 mW in revision 2, with the fabric at 11.86 mW).

Sign-off's check of the top feeds each partition's whole power into the top's
grid on one row of the partition's pin nodes through its centre, while a
bank's SRAMs draw most of its current near their own pins (run record on the
top's IR drop). Its figure for ``kse_top`` is therefore pessimistic. It fails
the 1% (1.842% on VDD and 1.893% on VSS, both in ``u_bank1``), and the
project's own check of the top's grid (``make check-top-grid-ir``), which puts
each partition's current where the partition draws it, stands in for it on
the pending list. In the same release run that check
read 0.814% on VDD and 0.770% on VSS on the routed top, worst at a supply pin
of ``u_bank0`` (``build/checks/top_grid_ir/grid.log``).

Clocks
======

.. table:: Clocks

   ========  ========  ===================  =======  ===============  =============
   Clock     Port      Period, func         Period,  Uncertainty,     Relation
                                            shift    setup and hold
   ========  ========  ===================  =======  ===============  =============
   ``clk``   ``clk``   909 ps (1.1 GHz)     10 ns    25 ps, 8 ps      asynchronous
   ``pclk``  ``pclk``  10 ns (100 MHz)      10 ns    25 ps, 8 ps      to each other
   ========  ========  ===================  =======  ===============  =============

The block's ``clk`` tree drives its own registers and the partitions' ``clk``
pins, balanced with the partitions' insertion delays from their timing views.
``pclk`` clocks only the APB side in the west strip. The only data crossing
between the two is the APB handshake, which the block synchronizes itself.

We give a clock's insertion delay as its arrival at the reference register,
the block's register nearest the mean arrival over all of them, early and
late. The port budgets count from it, and each hand-off SDC lists its
reference registers with their arrivals in its first lines.

.. table:: Insertion delay in the functional mode, early and late (ps)

   ======================  ================  ================
   Clock                   SS                FF
   ======================  ================  ================
   ``clk`` of the block    423.0 and 491.5   220.9 and 254.8
   ``pclk`` of the block   221.3 and 253.6   129.0 and 146.7
   ``clk`` of a bank       234.9 and 282.2   128.6 and 149.8
   ``clk`` of the fabric   242.1 and 292.0   134.8 and 160.3
   ======================  ================  ================

The delays are those that the functional SDCs of ``make handoff-rev1`` list,
run in the clone of the second release run of release 1.1 (commit 97cbdfb) with the
extraction guards described under Hand-off views. The shift SDCs name reference
registers of their own, whose arrivals differ from these by up to 7.4 ps (the
fabric's ``clk`` at SS).

Every register on a port path is clocked within 5% of the period of the mean
arrival, at every corner. That is 45.45 ps for ``clk`` in the functional mode
and 500 ps for ``pclk`` and for both clocks in shift. The top's sign-off run
in the second release run of release 1.1 gives 37.5 ps for ``clk`` at FF as its
largest offset, in both revisions. A chip whose tree meets the block's insertion delay therefore
sees each port register within that window of it.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
asserted asynchronously and released through ``kse_reset_sync``, which has
three synchronizer stages and, behind the third stage, one distribution flop
for each part of the reset tree, all of them cleared by the pin. The core has
six distribution flops, one for the top's own logic and one for each
partition's synchronous ``rst_n``, and they all load the third stage on the
same edge, so every core domain leaves reset together. Because the pin clears
them, the reset tree is asserted as soon as the pin falls, before any clock
edge.

.. table:: Core reset, counted in rising ``clk`` edges

   ======================================  ==============================================
   Event                                   Effect
   ======================================  ==============================================
   ``rst_n`` falls                         the reset tree is asserted, and
                                           ``s_axis_tready`` and ``m_axis_tvalid`` are 0
                                           at once, forced by the pin itself
   first edge that the tree reaches        every core register takes the reset
   ``rst_n`` rises, edges 1 to 3           the three synchronizer stages load 1 in turn
   edge 4                                  the distribution flops load 1, and every core
                                           domain leaves reset
   edge 5                                  first normal edge
   ======================================  ==============================================

For example, if ``rst_n`` rises between edges 10 and 11, the core leaves
reset on edge 14 and edge 15 is its first normal edge. A rise close to an edge
may be taken one edge later by the first stage, so a testbench must not depend
on the exact edge. ``rst_n`` must stay low for at least four ``clk`` periods.
After the reset ``CTRL.run`` is 0, so no read is taken until software sets it.

The APB side follows the same sequence on ``pclk``, and ``apb_pready`` is held
0 by the ``presetn`` pin from the moment it falls. ``presetn`` must stay low
for at least one ``pclk`` period. An APB access whose setup phase falls on
one of the first five ``pclk`` edges after ``rst_n`` rises may end with
``apb_pslverr``. In the shift mode (``test_mode`` = 1) the pins bypass the
synchronizers and drive the reset trees directly.

The SDCs bound the reset pins instead of timing them against a clock edge.
``rst_n`` reaches every core register within 3,636 ps (four periods) and the
two stream ports within 909 ps, and ``presetn`` reaches the APB side within
10 ns. Neither pin has a hold check.

Port budgets
============

.. table:: Port budgets of ``kse_top`` (ps, before resolution)

   =============================================  =====  =================  =================
   Ports                                          Clock  Input delay,       Output delay,
                                                         max and min        max and min
   =============================================  =====  =================  =================
   ``s_axis_tvalid``, ``tdata``, ``tlast``,       clk    410, 0
   ``tuser``
   ``s_axis_tready``                              clk                       410, 0
   ``m_axis_tready``                              clk    365, 0
   ``m_axis_tvalid``, ``tdata``, ``tlast``        clk                       365, 0
   APB inputs                                     pclk   4,000, 0
   APB outputs                                    pclk                      4,000, 0
   ``scan_in`` and ``scan_out`` bits 0 to 36,     clk    100, 0             100, 0
   func
   ``scan_in[37]`` and ``scan_out[37]``, func     pclk   100, 0             100, 0
   every port in shift                            clk,   5,000, 0           5,000, 0
                                                  pclk
   =============================================  =====  =================  =================

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
4 fF. The last scan chain holds the APB side's flops and shifts on ``pclk``,
which is why bit 37 is on that clock. Scan ports carry data only while
shifting, so in the functional mode they keep only 100 ps outside, and a
false path cuts the setup check to the ``clk`` scan outputs in that mode.

An input delay of 410 ps lets the chip's side of a read path take 410 ps from
its launching edge to the block's pin, and the block keeps the other
909 - 25 - 410 = 474 ps of the cycle, including its capture flop's setup. A
score output leaves the block 909 - 25 - 365 = 519 ps, and an APB path has
10 - 4 = 6 ns on the block's side less uncertainty. The partitions' own
budgets are derived in the Specification, section Partition port budgets.

Each budget counts from the clock's arrival at the block's registers, not from
the clock pin. Our own SDCs name a reference register for that, the one that
the sign-off helper finds nearest the mean arrival, and OpenSTA takes its late
arrival in setup and its early arrival in hold. The hand-off SDCs carry these
arrivals as the latency of two virtual clocks for each clock (``clk_inputs``
and ``clk_outputs``, ``pclk_inputs`` and ``pclk_outputs``), and every port
delay keeps its budget against one of them. OpenSTA takes a capture clock's
``-min`` latency in setup, so the outputs' clock carries the late arrival as
``-min`` and the early one as ``-max``. For example, with a reference arrival
of 250 ps early and 300 ps late, a read input arrives 410 ps after 300 ps in
setup, at 710 ps, and 0 ps after 250 ps in hold. An exception that names a
clock names its virtual clocks as well, and the ``set_max_delay
-ignore_clock_latency`` bounds on the reset pins leave the latency out, as
they did with the reference register. The real clocks stay propagated, and
the virtual clocks must stay ideal, or their latency is lost.

The hand-off target checks every resolved SDC twice. In OpenROAD, on the same
layout and parasitics, it must give the slack of every port and the design's
worst and total slacks as the budgets did, to 0.01 ps. In a plain OpenSTA
session it must read on the hand-off netlist and parasitics with no warning.

Corners and estimates
=====================

The cell libraries exist at every corner, but the two SRAMs of the banks have
only a typical Liberty (0.7 V, 25 C). Every corner reads that view, with its
cell delays derated by 10% early and late instead of the 5% of the cells. The
following figures therefore rest on typical-only SRAM models and are
estimates:

* the banks' setup and hold slack at the SRAM pins, which includes the
  bucket compare and the counter loop,
* the banks' power, through the SRAMs' typical Liberty power and the 32 mW
  added to each bank,
* every IR drop figure, since each level's drop follows from those currents,
* the block's total power.

Every bank port is driven and captured by a flop, so no arc of a bank's
timing model, nor of the block's, passes through an SRAM.

Spare cells
===========

Every level of both revisions holds spare cells for a metal-only change: 13
clusters in each bank, 24 in the fabric and 23 in the top's strips, each
beside the logic it is most likely to serve (the Specification, section ECO
provisions, gives the plan and the reasons). A cluster holds two ``BUFx2``,
two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``XOR2x1`` and ``AO22x1``, one scan flop ``SDFHx1``, and its
own ``TIELOx1`` and ``TIEHIx1``, all RVT.

* Names: ``spare_bank_``, ``spare_fabric_`` and ``spare_top_``, then the
  cluster and the cell, such as ``spare_fabric_r2_alloc_a_nand20``; inside
  the top a bank's spares are ``u_bank0/spare_bank_*`` and so on.
* Every spare input is on one of its cluster's two tie nets
  (``..._tielo_net``, ``..._tiehi_net``), and every output is open. A change
  that uses a spare takes its inputs off the tie net and routes its output.
* The spare flop's clock pin is on a leaf of the clock tree of its unit
  (``pclk`` beside the APB side, ``clk`` elsewhere), and its D, SI and SE pins
  are on the low tie. It is on no scan chain; a change that uses it can
  thread it into the chain beside it.
* In the routed databases the spares are dont_touch, so that no repair
  touches them. A change made with them unmarks the cells it uses.
* The spares are in the GDS, the netlists and the parasitics of the hand-off
  views, and they add their leakage and their flops' clock pins to the power
  figures. The partitions' abstracts and timing models are unchanged by them,
  since no spare reaches a port.

What differs between the revisions
==================================

In revision 2 a stage-one router in the fabric keeps the last credit of every
output for a read's final k-mer, so that a short read does not wait behind a
hot bank. A request of input i for output o is qualified when the output holds
two or more credits, or exactly one and ``final_pending[4i+o]`` is 1. Revision
1 already computes ``final_pending`` and carries the final flag in every flit,
so the change needs no new flop. In synthesis it adds 83 cells to the fabric
(25,318 against 25,235, as the Specification, section Revision 2, reports),
and it is patched into the routed fabric with its
clock tree and placement frozen. The bank's stage-two router counts no credits,
because its sub-bank takes a k-mer in every cycle it does not block, so there
is no last credit to reserve, and ``kse_bank`` is the same master in both
revisions.

.. table:: Views by revision

   ==============  ======================================  ======================================
   Level           Revision 1                              Revision 2
   ==============  ======================================  ======================================
   ``kse_bank``    as built, with its timing ECO           the same master, from revision 1's
                                                           results
   ``kse_fabric``  as built                                the ECO of the stage-one allocators,
                                                           with the same outline, pins and grid
   ``kse_top``     as built, with its timing ECO           revision 1's top layout with the
                                                           revision-2 fabric and a timing round
                                                           of its own, which changed no cell on
                                                           the layouts of release 1.2
   ==============  ======================================  ======================================

The outline, pins, keep-out, supplies, clocks, resets and budgets of
``kse_top`` are the same in both revisions, and so are the registers and the
transfer rules at its ports. Software sees no difference. Each read still gets
exactly one result, and results still leave in intake order. What changes is
the order in which the fabric grants k-mers, and with it the throughput. At
``BUFFER_DEPTH`` 6 the model gives 11.60 k-mers a cycle for revision 1 and
11.57 for revision 2 (``make throughput``, as the Specification, section
Buffer depth, reports), against the 11 required. The revision-2 views of the
fabric and the top are built by ``make handoff-rev2`` from the revision-2
layouts.
