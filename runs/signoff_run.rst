The clean sign-off run
======================

``make signoff`` ran on a fresh clone of commit 052ccb2, with ``build`` a link to an empty folder and the
flow at its default of four threads. It started at 20:50 UTC. The partitions reached GDS side by side in
about ten minutes, and every revision-1 level, its whole sign-off run and the project's own checks were done
at 22:31, one hour and 41 minutes in. The run was then stopped at the start of the revision-2 fabric's whole
run, because the revision-2 flow of 052ccb2 still lacked the frozen lists of the rebuilt fabric and the 5 ps
setup target of its timing round (commit 9ab436c), and because the rest of the session would not have held
both revision-2 runs. The revision-2 layouts themselves were built by that run.

.. table:: Verdicts of the clean run (commit 052ccb2)

   ==============  =============  ==========  ==========  ========  ================================
   level           verdict        setup (ps)  hold (ps)   IR drop   failed or open
   ==============  =============  ==========  ==========  ========  ================================
   ``kse_bank``    SIGNOFF PASS   +28.9       +10.8       0.32%
   ``kse_fabric``  SIGNOFF PASS   +26.7       +8.9        0.30%
   ``kse_top``     SIGNOFF FAIL   +0.7        +12.7       1.89%     electrical, record; ir open
   ==============  =============  ==========  ==========  ========  ================================

Every check of the bank and the fabric passed, DRC and LVS among them. The top passed 26 checks, DRC (the
deck on its sampled windows), LVS, levels, slack, clocks, crossings, gatesim and mutants among them, and
failed two::

   FAIL  electrical   11 of 13 items passed, 206 s
           fail slew/func/SS: 1 pins over; worst load_slew2407/A 0.3408 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew2407/A 0.3408 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1117 s
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38) [open: tool: ...]
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 3741.3, recorded as 3593.2 (within 71.9)
   SIGNOFF FAIL kse_top (not signed off): 26 passed; failed: electrical, record; open: ir

The slew miss is the net of ``test_mode``, from a buffer at the west pins 190 um along the channel between
bank S0 and the fabric, mostly on M2. The timing ECO read the functional SDC, whose case analysis holds
``test_mode`` at 0, and repair passes over the nets of a constant port. The top's recorded figures came from
a run on the layout before the M6 straps went to 2.88 um, whose cell area was 148 um2 smaller. The IR item is
open under its ``tool:`` row, and the project's own analysis of the top's grid stands in for it.

.. table:: The project's own checks in the clean run

   =====================================  =====================================================
   check                                  result
   =====================================  =====================================================
   latency                                12 cycles at worst over 16 sub-banks, limit 14
   four-state reset                       17 control ports known through reset and after
   scan shift                             5, 8 and 38 chains, longest 862 flops, every chain
   flat timing                            SS func setup +0.4 ps, FF hold +9.1 ps, shift met
   top grid IR drop                       0.81% VDD, 0.77% VSS (limit 1%)
   IR drop added per rail                 1.13% VDD, 1.08% VSS (limit 2%)
   outlines, utilization, keep-out, pins  pass at every level (bank 51.6%, fabric 49.4%)
   channels                               3.78 to 11.88 um, limit 12 um
   SLVT                                   0% at every level
   =====================================  =====================================================

The fix
-------

Commit 21bd5ca leaves ``test_mode`` free in the timing ECO, as ``scan_en`` already was. The ECO on the same
routed top then met the slew limit, with ``signoff run signoff/kse_top.toml --only
electrical,slack,clocks`` giving electrical 13 of 13, setup +0.8 ps and hold +13.8 ps. In the same clone,
pulled to 21bd5ca, ``make eco-kse_top`` reran only the top's ECO stage, and the top's whole run followed with
``--record``, which wrote the top's figures to ``runs/signoff.csv``.

.. table:: The top before and after the mended ECO

   ======================================  =================  ====================
   figure                                  clean run          after 21bd5ca
   ======================================  =================  ====================
   verdict                                 SIGNOFF FAIL       SIGNOFF OPEN (ir)
   worst slew at SS                        0.341 ns           within 0.32 ns
   setup at SS (ps)                        +0.7               +0.8
   hold at FF (ps)                         +12.7              +13.8
   port-register window at FF (ps)         44.3               40.1
   cell area (um2)                         3,741.3            3,733.4
   IR drop by sign-off, VSS                1.89%              1.89%
   ======================================  =================  ====================

The rerun took 65 minutes, the ECO included. Its record check wrote the top's 18 figures to
``runs/signoff.csv``. ``make checks layout-checks`` in the same clone at bf3b3dd passed every check on the mended top: flat timing
SS func setup +0.5 ps and FF hold +9.1 ps, the top grid's IR drop 0.81% and 0.77%, scan shift through all 38
chains, latency, four-state reset, channels and SLVT.

Revision 2's fabric
-------------------

In the same clone at bf3b3dd the revision-2 fabric was patched again from the revision-1 fabric of the clean
run (``make eco-rev2-kse_fabric``, with the timing round's 5 ps target) and signed off whole with
``signoff run signoff/kse_fabric-rev2.toml --record``::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS kse_fabric-rev2: 27 passed

Setup is +4.9 ps and hold +9.7 ps, against +26.7 ps and +8.9 ps in revision 1. The patch added 501 cells and
moved 70 (goal at most 200), and the fabric's power is 5.44 mW. The revision-2 top was not signed off then,
because it missed setup by 12.5 ps on the mended revision-1 top and had no timing round yet.

Revision 2's top
----------------

With the revision-2 fabric's views on the mended revision-1 top, ``signoff run signoff/kse_top-rev2.toml
--only slack`` (commit e06c411, the working build, whose layouts equal the clone's) failed one path::

   Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fabric (rising edge-triggered flip-flop clocked by clk)
     0.6788 ^ u_bank1/rev_data[45] (kse_bank)
     0.8094 ^ load_slew4752/Y (HB1xp67_ASAP7_75t_L)
     0.9400 ^ load_slew4876/Y (HB1xp67_ASAP7_75t_L)
     1.0517 ^ load_slew4901/Y (BUFx2_ASAP7_75t_R)
     1.0608 ^ u_fabric/rev_data[109] (kse_fabric)
     1.0482   data required time
    -0.0125   slack (VIOLATED)

The fabric's setup time at ``rev_data[109]`` is 32 ps later in the revision-2 view than in revision 1's
(first table entry -59.7 against -92.0 ps at SS), and its hold time 28 ps earlier. The input's path inside the
fabric gained a buffer, ``eco_rev2_timing_hold12485`` (33.9 ps), from the fabric's timing round; at the fabric
the input keeps 190 ps of setup slack against its budget, so the round had no reason to avoid it. The fabric
met hold before the round (+9.7 ps at FF), and the round's log says why it added hold buffers at all::

   [INFO RSZ-9495] 356 endpoints meet hold too narrowly for coupling and variation. They are padded for up
   to 0.6 % of the area (3 % under skew on purpose); a -hold_margin just under 0 (HOLD_SLACK_MARGIN) leaves
   that out, and lets hold fail by that much
   [INFO RSZ-0032] Inserted 104 hold buffers.

With ``-hold_margin 0`` the repair pads narrow hold paths, ports among them. The revision-2 fabric is left as
it was signed off. On the top's
side the path runs through two HB1xp67 delay cells of the revision-1 timing ECO, 131 ps each, used there as
slew buffers: ``tools/eco_timing.tcl`` does not apply the flow's list of cells not to use, and the revision-1
ECO's netlist holds 6,104 HB cells, none of which the routed top had (its library cells in ``6_final.v`` went
from 19,384 to 24,775). This is left as it is in revision 1, whose layout is signed off.

Commit dde9531 gives the top the revision-2 timing round (``make eco-rev2-kse_top``): the revision-1 top with
the revision-2 fabric's abstract, views and GDS, ``tools/eco_rev2_timing.tcl`` with the flow's list of cells
not to use, flops and clock cells locked, ``scan_en`` and ``test_mode`` free, a 5 ps target and the limit of 200
moved cells, then the finishing stage and GDS. Its report::

   before: setup and hold in ps by corner (slow fast) -22.8 46.9 235.8 20.5
   after: setup and hold in ps by corner (slow fast) 6.2 48.2 235.8 20.5
   cells added by the repair 2
   cells resized 1
   cells removed 0
   cells moved 1

It sized ``load_slew4752`` from HB1xp67 to BUFx2, added two BUFx3 and shifted ``hold3668``, the one cell in
the configuration's ``[frozen]`` except list. In the working build and in the clean clone the stage wrote the
same netlist and DEF. In the clean clone at 29c72e1 (the clean run's revision-1 layouts and the revision-2
fabric of its whole run), ``signoff run signoff/kse_top-rev2.toml --record`` took 51 minutes::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38) [open: tool: ...]
           fail drop/VSS: 1.8894 % (at most 1), 13.2 mV at u_bank1 (294.426, 187.376) [open: tool: ...]
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN kse_top-rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

Setup is +0.8 ps (``u_intake.unit_first`` to ``u_intake.unit_window[29]``, the same top-level path as in
revision 1), hold +13.4 ps, the port-register window 40.2 ps of 45.5 ps at FF, power 361.3 mW, and the bench's
11.39 k-mers a cycle with final k-mers beside a hot bank at most 2 cycles late. Lock is not applicable in
that clone, which has no locked files beside it. The run's 20 figures are in ``runs/signoff.csv``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit ff8d01a, in ``/work/rel1`` beside the
project's locked files, with ``build`` a link to an empty folder, the flow at four threads and an empty
``HOME``. It started at 01:45 UTC and ended at 04:39 UTC, 2 hours and 54 minutes in all. The partitions reached GDS side by
side in 12 minutes. Every layout it built equals the earlier one of the same commit inputs: the revision-1
netlists of the bank, fabric and top (after its ECO) equal those of the clean run at 052ccb2 with the top ECO
of 21bd5ca, and the revision-2 top's netlist and DEF equal those of 29c72e1 (``6_final.v`` digests compared).

.. table:: Verdicts of the release run (commit ff8d01a)

   ===================  =============  ==========  ==========  ================  ==========================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed
   ===================  =============  ==========  ==========  ================  ==========================
   ``kse_bank``         SIGNOFF PASS   +28.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +26.7       +8.9        0.30%
   ``kse_top``          SIGNOFF FAIL   +0.8        +13.8       1.89%             ir
   ``kse_fabric-rev2``  SIGNOFF FAIL   +4.9        +9.7        0.30%             mutants
   ``kse_top-rev2``     SIGNOFF FAIL   +0.8        +13.4       1.89%             ir, levels
   ===================  =============  ==========  ==========  ================  ==========================

Every figure lay within 2% of ``runs/signoff.csv`` (record passes at every level), and lock passed at every
level. The project's own checks (``make checks layout-checks``) passed in full: latency 12 cycles, four-state
reset, scan shift through 5, 8 and 38 chains, flat timing SS func setup +0.5 ps, FF hold +9.1 ps and shift
met, the top grid's IR drop 0.814% and 0.770% with sums of 1.134% and 1.076%, outlines, utilization (bank
51.6%, fabric 49.4% of the core less the keep-out), keep-out, pins, partition orientation, channels 3.78 to
11.88 um, and SLVT 0% at every level.

``kse_top-rev2`` also fails levels, which needs the revision-2 fabric's run to say PASS, and it says FAIL
(below). At the top, the ir check fails; in every plain run it has been open under its ``tool:`` row, since its figure rests on one row of nodes
through each partition's centre (``runs/top_ir.rst``), and an open item fails a release.

The revision-2 fabric fails mutants at the release bars, which count the main bench alone: 25 of 30, against
26 of 30 in its plain run of bf3b3dd, where the fabric's partition bench is added. The five survivors are all
in the update of ``final_pending`` in ``kse_router_input.sv``. Each was run again by hand with the mutant bench
that the run built, on ``+test=hot_bank`` with every read's extra wait printed: with mutants 12, 17, 28 and 29
every read's wait equals that without a mutant, and with mutant 15 one read (bank 2 hot, its third read) waits
one cycle more, 1 against 0. The test's bound is 4 cycles. A wrongly cleared ``final_pending`` makes a final
k-mer wait for a second credit, and the flood of the test returns credits fast enough that this costs at most
a cycle, so the test cannot tell. The next section gives the test that was written for them.

The hand-off views of both revisions were built in the same clone from the run's layouts, ``make
handoff-rev1`` (41 minutes) and ``make handoff-rev2`` (37 minutes), 33 views each, and
``scripts/check_handoff.py`` found every SPEF net with its connections. The pictures in ``doc/`` come from
the same layouts (``make routed-pictures-LEVEL``).

Revision 2 was also timed flat from the whole runs of 29c72e1, whose layouts are these, with ``make
check-flat-timing-rev2``: SS func setup +0.5 ps, FF hold +9.7 ps, shift setup +4,105.5 ps and hold +9.7 ps.

The revision-2 fabric's survivors
---------------------------------

Each of the five survivors of the release run's draw changes ``final_pending`` of one input of one router,
for one output or all four, and mutant 17 only for a flit in one buffer entry:

.. table:: Survivors of the revision-2 fabric's draw

   ======  ======================  ==================================================================
   mutant  place                   change
   ======  ======================  ==================================================================
   12      router 2, input 3       ``|behind[o]`` inverted as the select of ``final_taken``
   15      router 3, input 0       ``written_final[2]`` stuck at 0
   17      router 2, input 0       the final flag of one entry stuck at 0 in ``oldest_final``
   28      router 1, input 1       ``final_taken[1]`` inverted at the ``final_pending`` register
   29      router 0, input 3       ``|behind[o]`` inverted as the select of ``final_taken``
   ======  ======================  ==================================================================

A wrong bit lasts one cycle in four of them, because ``final_pending`` is taken again from the oldest
flit in the next cycle that has no grant. A final k-mer then waits one cycle, or an ordinary flit takes
the last credit once. At the top's ports that is a cycle on one read's result at most, and only when the
credit count is 1 just then. A scratch copy of the engine bench, with a second short read whose final k-mer
meets the first one's at the same stage-one output, was run on the release run's mutated fabric: with 12,
17, 28 and 29 no read's wait changed, and with 15 one read's by one cycle. That bench printed from inside
``dut`` and was not kept.

The fabric's own ports show these cases exactly, so the partition bench of revision 2 now has directed
last-credit cases (``+last_credit``, in ``eco/rev2-bench.patch``; the specification lists them under
Revision 2). They run from reset on each of the 64 pairs of stage-one input and output, with the credit
returns and the lanes driven cycle by cycle, and every flit's departure must come at the cycle that the
first case's latencies give. On the mutated fabric of the release run's draw, built with sign-off's own
commands for the partition bench, the cases failed as follows and passed with no mutant on:

.. table:: First failure of each survivor under ``+last_credit``

   ======  ==============================================================================  ===============
   mutant  case                                                                            result
   ======  ==============================================================================  ===============
   12      router 2 input 3 output 0, final flit behind an ordinary one                    one cycle late
   15      router 3 input 0 output 2, final flit at the last credit                        one cycle late
   17      router 2 input 0 output 0, final flit waiting behind 5 flits for other outputs  never
   28      router 1 input 1 output 1, an ordinary flit took the last credit                assertion fails
   29      router 0 input 3 output 1, final flit behind an ordinary one                    one cycle late
   ======  ==============================================================================  ===============

The run ``signoff run signoff/kse_fabric-rev2.toml --only bench,coverage,mutants`` at e800622 (in the
release run's clone, revision-2 sources rebuilt) then caught all 30 of the draw and all 20 control mutants,
four of them first by the new cases, with 100% of lines and branches covered. Sign-off notes that the main
bench alone catches 83.3% of the draw, which is what a release counts, so the revision-2 fabric still fails
mutants at the release bars: the engine bench cannot drive the fabric's ports, and an extra bench does not
count there.

The clean run of e800622
------------------------

With the new cases in, ``make signoff`` (plain, without ``--release``) ran on a fresh clone of e800622 beside
the locked files, with an empty build folder and an empty home, from 06:21 to 09:02 UTC (2 h 41 min). Every
layout came out equal to the release run's, netlist for netlist (``layout/final.v`` of each level's run,
revision 2 included), and so did every routed figure.

.. table:: Verdicts of the clean run of e800622

   ===================  =============  ==========  ==========  ================  ==========================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     open
   ===================  =============  ==========  ==========  ================  ==========================
   ``kse_bank``         SIGNOFF PASS   +28.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +26.7       +8.9        0.30%
   ``kse_top``          SIGNOFF OPEN   +0.8        +13.8       1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +4.9        +9.7        0.30%
   ``kse_top-rev2``     SIGNOFF OPEN   +0.8        +13.4       1.89%             ir (``tool:`` row)
   ===================  =============  ==========  ==========  ================  ==========================

The revision-2 fabric's mutants check caught 30 of 30 and 20 of 20, and its levels check let the
revision-2 top pass levels. Record and lock passed at every level. The project's own checks passed as in the
release run: latency 12 cycles, four-state reset, scan shift through 5, 8 and 38 chains, flat timing SS func
setup +0.5 ps and FF hold +9.1 ps, the top grid's IR drop 0.814% and 0.770% with sums of 1.134% and 1.076%,
outlines, utilization 51.6% and 49.4%, keep-out, partition orientation, channels 3.78 to 11.88 um, and SLVT
0%. The only item open is the top's ir under its ``tool:`` rows. No run with ``--release`` was made at this
commit, since the release bars would still count the revision-2 fabric's main bench alone (25 of 30).


The clean run of 5a43cdf
------------------------

The machine was replaced, so nothing was built when this run began. ``make signoff`` (plain, without
``--release``) ran on a fresh clone of 5a43cdf beside the locked files, with ``build`` a link to an empty
folder and an empty home, from 14:55 to 16:33 UTC (1 h 37 min). Since e800622, 5a43cdf adds the revision-2 levels to
``make ci`` and keeps the sources of both revisions as they were: f3eca61 bound the last-credit assertion into
the engine bench, and 5a43cdf takes it out again (below).

.. table:: Verdicts of the clean run of 5a43cdf

   ===================  =============  ==========  ==========  ================  ==========================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     open
   ===================  =============  ==========  ==========  ================  ==========================
   ``kse_bank``         SIGNOFF PASS   +28.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +26.7       +8.9        0.30%
   ``kse_top``          SIGNOFF OPEN   +0.8        +13.8       1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +4.9        +9.7        0.30%
   ``kse_top-rev2``     SIGNOFF OPEN   +0.8        +13.4       1.89%             ir (``tool:`` row)
   ===================  =============  ==========  ==========  ================  ==========================

Every routed figure equals that of the clean run of e800622 and the release run: the record check found
every figure within 2% of ``runs/signoff.csv`` at every level, and the figures above, the die areas, the
utilizations and the powers (bank 86.74 mW, fabric 5.40 mW and 5.44 mW in revision 2, top 361.4 mW) are the
same to the digits that the reports give. The netlists of the earlier runs were on the replaced machine and
could not be compared. For the next comparison, the first 16 hex digits of the SHA-256 of each run's
``layout/final.v`` are: ``kse_bank`` 8434a0d0b62cac24, ``kse_fabric`` 127bacbfbcf77d32, ``kse_top``
bf1846ede0a83fc5, ``kse_fabric-rev2`` 1574e04e9b06569e, ``kse_top-rev2`` 4fefc518bb06ee8b.

The own checks (``make checks layout-checks`` within the run) all passed: latency 12 cycles, four-state reset
with 17 control ports, scan shift through 5, 8 and 38 chains, flat timing SS func setup +0.5 ps and FF hold
+9.1 ps (shift +4,105.7 ps setup, +9.1 ps hold), the top grid's IR drop 0.814% on VDD and 0.770% on VSS with
sums of 1.134% and 1.076%, outlines, utilization 51.6% and 49.4% (47.6% of the whole core), keep-out,
partition orientation, channels 3.78 to 11.88 um, and SLVT 0%.

The ``tool:`` rows tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``ir`` ran again with signoff 1.6d on this machine and gave the same figures::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8389 % (at most 1), 12.9 mV at u_bank1 (294.234, 187.38)
           fail drop/VSS: 1.8894 % (at most 1), 13.2 mV at u_bank1 (294.426, 187.376)

Its voltage files still hold one node for each partition, at the centre of its box::

   ir/VDD.voltage.csv:u_bank0,VDD,M1,107.9760,247.3200,0.689547
   ir/VDD.voltage.csv:u_bank1,VDD,M1,294.2340,187.3800,0.687128
   ir/VDD.voltage.csv:u_bank2,VDD,M1,294.2340,58.8600,0.688005
   ir/VDD.voltage.csv:u_bank3,VDD,M1,107.9760,58.8600,0.688537
   ir/VDD.voltage.csv:u_fabric,VDD,M1,107.5680,153.2040,0.699482

So the cause that ``runs/top_ir.rst`` shows still holds, and both ``tool:`` rows stay. ``make check-ir-sum``,
run in the same clone after the top's run, adds sign-off's figure to the bank's and fails as before::

   FAIL IR drop sum VDD: kse_top 1.839 % + kse_bank 0.321 % = 2.159 % (at most 2.0 %)
   FAIL IR drop sum VSS: kse_top 1.889 % + kse_bank 0.307 % = 2.196 % (at most 2.0 %)

The views, one session a corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With several corners loaded in one session, write_timing_model gives the fast view the slow clock-to-output.
``flow/scripts/write_views.tcl`` and ``flow/scripts/handoff_views.tcl`` read only the Liberty files of the
corner they write, one process a corner, as the make rules call them. In this run's bank views the first
clock-to-output table of ``rev_data`` starts at 398.16 ps in ``kse_bank_slow.lib`` and at 212.86 ps in
``kse_bank_fast.lib``.

The last-credit assertion in the engine bench, withdrawn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

f3eca61 bound the revision-2 last-credit assertion (``kse_rev2_reserve_check``) into the engine bench, on
``dut.u_fabric``'s ``fwd_`` ports, so that the main bench would see the five survivors of the revision-2
fabric's draw. ``signoff run signoff/kse_fabric-rev2.toml --only mutants`` in the working build then caught
mutant 28 in ``+test=reuse`` (an ordinary flit took the last credit), 26 of 30 by the main bench alone. The
other four still needed the partition bench. ``make ci`` on a clean clone of 01caf49, which runs the revision-2
levels, then failed both of them::

   FAIL  design       13 of 14 items passed
           fail bench/inside: 5 places where the bench reaches inside the design: build/rev2/src/tb/kse_tb.sv:111 dut.u_fabric, ...
   error run: the bench does not build: %Error: build/rev2/src/tb/kse_tb.sv:111:15: Can't find definition of 'u_fabric' in dotted scope/variable: 'dut.u_fabric'

A bench may not reach inside ``dut`` (``signoff help function``, design), and the top's mutant build is
flattened, so it has no ``u_fabric``. 5a43cdf takes the assertion out of the engine bench again. The
revision-2 fabric's main bench therefore still catches 25 of 30 at the release bars. At the top's ports the
five survivors show at most as one read's result one cycle later (section The revision-2 fabric's survivors),
and no engine test bounds a read's time that closely.

The hand-off views were built again in the same clone after the run, ``make handoff`` from 16:44 to 17:34
UTC, from the run's layouts. ``scripts/check_handoff.py`` found all 11 views of each level of both revisions
and no SPEF net with an empty connection list (``kse_bank`` 25,104 nets, ``kse_fabric`` 35,091 and 35,454 in
revision 2, ``kse_top`` 26,835 and 26,837). The first clock-to-output table of the bank's hand-off Liberty
starts at 387.34 ps at SS and 197.63 ps at FF.

The clean run of aacbe60
------------------------

aacbe60 gives revision 2's engine bench ``+test=drain_timing`` after ``+test=hot_bank`` in one run, so the
revision-2 sources changed and the revision-2 layouts were rebuilt. ``make signoff`` (plain) ran on a fresh
clone of aacbe60 beside the locked files, with an empty build folder and an empty home, from 16:55 to 18:39
UTC (1 h 44 min, with local CI and the hand-off build above running beside it for part of the time).

.. table:: Verdicts of the clean run of aacbe60

   ===================  =============  ==========  ==========  ================  ==========================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     open
   ===================  =============  ==========  ==========  ================  ==========================
   ``kse_bank``         SIGNOFF PASS   +28.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +26.7       +8.9        0.30%
   ``kse_top``          SIGNOFF OPEN   +0.8        +13.8       1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +4.9        +9.7        0.30%
   ``kse_top-rev2``     SIGNOFF OPEN   +0.8        +13.4       1.89%             ir (``tool:`` row)
   ===================  =============  ==========  ==========  ================  ==========================

Every level's ``layout/final.v`` has the same SHA-256 as in the clean run of 5a43cdf, revision 2 included,
so the rebuilt revision-2 layouts are the same, and every own check gave the same figures. The revision-2
top's gatesim passed all 24 items with the joined run, and its mutants check now reads::

   PASS  mutants      2 of 2 items passed
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

against 19 of 20 in control before; the survivor that ``drain_timing`` now catches held ``drain_issue`` of
``kse_subbank_drain.sv`` at 0. The three survivors of the whole draw are the bank's ``cfg_done`` clear test
(proved equivalent for revision 1 in ``tests/cases/mutants``), ``unit_final`` stuck at 1 in lane 10's
``active_final``, and ``written_final[2]`` stuck at 0 at input 1 of fabric router 1, one of the
``final_pending`` mutants that shift one read by at most a cycle. The revision-2 fabric's main bench still
catches 25 of 30 (83.3%), which a release counts alone.

The record run of release 1.1
-----------------------------

Release 1.1 lays every level out again: the don't-use list from the floorplan on, the top's placement with 30%
of slew in hand, and the top's new routed repair. ``make signoff SIGNOFF_FLAGS=--record`` ran in the working
build at 1aef665, from 22:51 to 00:04 UTC (1 h 13 min; the layouts were built before it, in about 15 minutes),
and wrote the figures of every level into ``runs/signoff.csv``.

.. table:: Verdicts of the record run (commit 1aef665)

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed or open
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +25.6       +10.0       0.32%
   ``kse_fabric``       SIGNOFF PASS   +22.0       +8.4        0.28%
   ``kse_top``          SIGNOFF OPEN   +11.0       +4.9        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF FAIL   +9.5        +9.9        0.28%             frozen
   ``kse_top-rev2``     SIGNOFF FAIL   +11.0       +4.9        1.89%             frozen, goals, levels; ir open
   ===================  =============  ==========  ==========  ================  ==================================

The revision-2 fabric's frozen check found 150 changes that its except list did not name and 140 names that
matched no change: the list named the cells that the ECO had moved or removed on release 1.0's fabric. On the
new fabric the ECO moved 78 cells and removed 140 (218 changes); ``eco/rev2_except.py`` now writes the list from
the two layouts (b07d3d5), and ``signoff run signoff/kse_fabric-rev2.toml --only frozen,goals`` then passed
frozen with 218 excepted changes. The revision-2 top's timing round found nothing to repair on the new top, so
its DEF equals revision 1's, and sign-off's frozen check stopped with "frozen.start is the final layout itself";
its ECO goals then had no figures, and levels failed on the fabric's run. Frozen and goals are ``tool:`` rows
since 6368820, with ``scripts/check_same_layout.py`` standing in. The throughput and die-area goals of that
run passed.

The own checks: latency 12 cycles, four-state reset, scan shift through all 5, 8 and 38 chains, flat timing
SS setup +5.8 ps and FF hold +4.9 ps (the revision-2 runs, by ``make check-flat-timing-rev2``: the same), the
top grid's IR drop 0.814% and 0.770% with sums per rail of 1.134% and 1.077%, all passing. ``make
layout-checks`` failed on the bank's utilization, 52.1% against 52%, and stopped there; run again by hand after
826e118, which lets every check run, every other layout check passed: the fabric 48.5% of its core less the
keep-out, outlines, pins, keep-outs, scan chains, channels of 3.78 to 11.88 um, SLVT 0%, no cell of the
don't-use list at any level, and the check's bad case failing as it must.

The release run of release 1.1
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of 0c82f95 beside the locked files, with an empty
build folder, an empty home and a bare environment, from 00:09 to 01:34 UTC on 2026-12-23 (1 h 24 min). While
its sign-off runs went on, ``make routed-pictures-*``, ``make handoff-rev1`` (00:28 to 00:48) and ``make
handoff-rev2`` (00:53 to 01:13) ran in the same clone on its layouts.

.. table:: Verdicts of the release run of release 1.1 (commit 0c82f95), release bars

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +25.6       +10.0       0.32%
   ``kse_fabric``       SIGNOFF PASS   +22.0       +8.4        0.28%
   ``kse_top``          SIGNOFF FAIL   +11.0       +4.9        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +9.5        +9.9        0.28%
   ``kse_top-rev2``     SIGNOFF FAIL   +11.0       +4.9        1.89%             ir, frozen, goals (``tool:`` rows)
   ===================  =============  ==========  ==========  ================  ==================================

Record passed at every level (figures within 2% of ``runs/signoff.csv``), and levels passed at both tops.
The revision-2 top's goals check passed its throughput and die-area goals and could not measure
``cells_moved`` and ``cells_added``; its frozen check stopped with "frozen.start is the final layout itself".
``make layout-checks-rev2`` found the two tops' DEFs equal (``scripts/check_same_layout.py``) and no cell of
the don't-use list in either revision-2 level.

Every level's ``6_final.v`` of both revisions equals, by SHA-256, the one built in the working build for the
record run (first 16 digits: bank 3dec9b405271d435, fabric af8db87bec4a6b84, top
80fc1b8bc3b447f1, revision-2 fabric 4c3b2958764c6594; the revision-2 top's equals revision 1's).

Own checks: latency, four-state reset, scan shift, flat timing (SS setup +5.8 ps, FF hold +4.9 ps), the top
grid's IR drop (0.814% and 0.770%, sums 1.134% and 1.077%), the fabric's and the top's floorplan checks,
channels, SLVT, the don't-use checks and the bad cases passed; the bank's utilization failed at 52.1% against
52%. The hand-off built 33 views of each revision, and no SPEF net lost its ``*CONN``.

The record run of the layouts of 69c8516
----------------------------------------

The bank was laid out again to bring its utilization under 52% (``runs/bank_area.rst``), the fabric's partition
bench gained the checks that catch mutants 22 and 109 (b1c8642), and the top's port-register step was mended
(cd6b5a9). A first record run on the bank that spent slack on area (started 02:23 UTC) was stopped during the
revision-2 top's run: the bank and the fabric passed, but the top failed its port-register window and, on a
name clash of that step, rtl, equiv, structure, crossings, gatesim, power and parasitics. On the layouts of
69c8516, ``make signoff SIGNOFF_FLAGS=--record`` ran in the working build from 03:33 to 05:14 UTC (1 h 41 min,
beside a CI run and scratch sign-off runs) and wrote every level's figures into ``runs/signoff.csv``
(4bff9a0).

.. table:: Verdicts of the record run (layouts of 69c8516)

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed or open
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +20.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +22.0       +8.4        0.27%
   ``kse_top``          SIGNOFF OPEN   +9.9        +5.1        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +9.5        +9.9        0.27%
   ``kse_top-rev2``     SIGNOFF OPEN   +9.9        +5.1        1.89%             frozen, goals, ir (``tool:`` rows)
   ===================  =============  ==========  ==========  ================  ==================================

Both fabric revisions caught 30 of 30 mutants and 20 of 20 in control. The fabric's power on its bench's
``seed=1`` run fell from 12.57 to 11.88 mW, because the run now spends about a fifth of its cycles in the
quiet directed phases. The revision-2 top's timing round again found nothing to repair, and sign-off's frozen
check stopped as before ("frozen.start is the final layout itself"), so the ``tool:`` rows stand. The IR rows
gave 1.8417% and 1.8923%, as before.

Every own check passed: latency 12 cycles, four-state reset, scan shift through all 5, 8 and 38 chains, flat
timing SS setup +9.7 ps and FF hold +5.1 ps (``make check-flat-timing-rev2`` afterwards: the same), the top
grid's IR drop 0.814% and 0.770% with sums per rail of 1.134% and 1.077%, the bank's utilization 51.7% and the
fabric's 48.5% of its core less the keep-out, outlines, pins, keep-outs, scan chains, channels of 3.78 to
11.88 um, SLVT 0%, no cell of the don't-use list at any level of either revision, the same-layout stand-in,
and each bad case failing as it must.

The second release run of release 1.1
-------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of 97cbdfb beside the locked files, with an empty
build folder, an empty home and a bare environment, from 05:14 to 06:47 UTC on 2026-12-23 (1 h 33 min). While its
sign-off runs went on, ``make routed-pictures-*``, ``make handoff-rev1`` (05:25 to 05:46) and ``make
handoff-rev2`` (05:59 to 06:23) ran in the same clone on its layouts.

.. table:: Verdicts of the second release run of release 1.1 (commit 97cbdfb), release bars

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +20.9       +10.8       0.31%
   ``kse_fabric``       SIGNOFF PASS   +22.0       +8.4        0.27%
   ``kse_top``          SIGNOFF FAIL   +9.9        +5.1        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +9.5        +9.9        0.27%
   ``kse_top-rev2``     SIGNOFF FAIL   +9.9        +5.1        1.89%             ir, frozen, goals (``tool:`` rows)
   ===================  =============  ==========  ==========  ================  ==================================

Record passed at every level, and levels passed at both tops. The revision-2 top's frozen check stopped with
"frozen.start is the final layout itself", and its goals check passed its throughput and die-area goals and
could not measure ``cells_moved`` and ``cells_added``. ``make layout-checks-rev2`` found the two tops' DEFs
equal and no cell of the don't-use list in either revision-2 level.

Every level's ``6_final.v`` of both revisions equals, by SHA-256, the one built in the working build for the
record run (first 16 digits: bank 481ce0de9924775d, fabric af8db87bec4a6b84, top 39ef07a28db63af6, revision-2 fabric 4c3b2958764c6594; the revision-2 top's equals revision 1's).

Own checks: latency 12 cycles, four-state reset, scan shift, flat timing (SS setup +9.7 ps, FF hold +5.1 ps),
the top grid's IR drop (0.814% and 0.770%, sums 1.134% and 1.077%), the floorplan checks of every level with
the bank at 51.7% and the fabric at 48.5% of its core less the keep-out, channels, SLVT, the don't-use checks
and the bad cases all passed. The hand-off built 33 views of each revision, and no SPEF net lost its
``*CONN``.

The record run of release 1.2
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build from 08:31 to 09:47 UTC on 2026-12-23 (1 h 16
min), on the layouts with spare cells (``runs/spares.rst``), which were built before it at aee10e9 and which it
did not rebuild. It started on aee10e9 and ended on the files of 2508539, whose commits in between changed the
spare check's report and added the floorplan check of the revision-2 fabric to ``make layout-checks-rev2``. It
rewrote ``runs/signoff.csv`` (98eebc6).

.. table:: Verdicts of the record run of release 1.2

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     open or failed
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +16.8       +11.1       0.32%
   ``kse_fabric``       SIGNOFF PASS   +15.7       +3.5        0.24%
   ``kse_top``          SIGNOFF OPEN   +12.0       +5.2        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +8.2        +8.6        0.24%
   ``kse_top-rev2``     SIGNOFF OPEN   +12.0       +5.2        1.89%             ir (``tool:`` row)
   ===================  =============  ==========  ==========  ================  ==================================

The revision-2 top's frozen check ran on a DEF that differs from revision 1's in the order of pins within some
nets only, found 0 changes and passed, and its goals passed with ``cells_moved`` and ``cells_added`` at 0. The
revision-2 fabric's frozen check passed with the except list of aee10e9, 81 cells moved of at most 200. The
top's IR drop, tried again under its ``tool:`` row with signoff 1.6d, read 1.8414% on VDD and 1.8921% on VSS at
``u_bank1``, as in release 1.1. The own checks all passed: latency 12 cycles, four-state reset, scan shift
through 5, 8 and 38 chains with 13, 24 and 23 spare flops outside them, flat timing (SS setup +13.3 ps, FF hold
+5.3 ps), the top grid's IR drop (0.814% and 0.770%, sums 1.134% and 1.077%), the floorplan checks with the bank
at 51.8% and the fabric at 49.1% (49.5% in revision 2) of its core less the keep-out, channels, SLVT, the
don't-use and spare-cell checks at every level of both revisions, and the bad cases.

The release run of release 1.2
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of 98eebc6 beside the locked files, with an empty
build folder, an empty home and a bare environment, from 09:53 to 11:12 UTC on 2026-12-23 (1 h 19 min). It ended
with exit 2, because both tops fail ir. While its sign-off runs went on, ``make routed-pictures-*`` (10:04 to
10:05), ``make handoff-rev1`` (10:05 to 10:24) and ``make handoff-rev2`` (10:29 to 10:49) ran in the same clone
on its layouts.

.. table:: Verdicts of the release run of release 1.2 (commit 98eebc6), release bars

   ===================  =============  ==========  ==========  ================  ==================================
   level                verdict        setup (ps)  hold (ps)   IR drop (VSS)     failed
   ===================  =============  ==========  ==========  ================  ==================================
   ``kse_bank``         SIGNOFF PASS   +16.8       +11.1       0.32%
   ``kse_fabric``       SIGNOFF PASS   +15.7       +3.5        0.24%
   ``kse_top``          SIGNOFF FAIL   +12.0       +5.2        1.89%             ir (``tool:`` row)
   ``kse_fabric-rev2``  SIGNOFF PASS   +8.2        +8.6        0.24%
   ``kse_top-rev2``     SIGNOFF FAIL   +12.0       +5.2        1.89%             ir (``tool:`` row)
   ===================  =============  ==========  ==========  ================  ==================================

Record passed at every level, levels passed at both tops, and both revision-2 levels passed their frozen checks
and goals. Every level's ``6_final.v`` of both revisions equals, by SHA-256, the one of the record run in the
working build (first 16 digits: bank f32d48ad5d7b0a4d, fabric f391e1b302842bda, top 93c171de80b26803,
revision-2 fabric cc3c9a58ba0b120f; the revision-2 top's netlist equals revision 1's).

Own checks: latency 12 cycles, four-state reset, scan shift through 5, 8 and 38 chains, flat timing (SS setup
+13.3 ps, FF hold +5.3 ps), the top grid's IR drop (0.814% and 0.770%, sums 1.134% and 1.077%), the floorplan
checks with the bank at 51.8% and the fabric at 49.1% (revision 2: 49.5%) of its core less the keep-out,
channels, SLVT, the don't-use and spare-cell checks at every level of both revisions, and the bad cases of both
checks, which failed as they must. The hand-off built the views of both revisions, and no SPEF net lost its
``*CONN``.

