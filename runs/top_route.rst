Routing of the top
==================

The top was taken from placement to GDS with the partitions read as their routed abstracts and views.
Each run below is ``make final-kse_top KSE_THREADS=4`` at the commit named, and sign-off figures come from
``signoff run signoff/kse_top.toml --only slack,electrical``.

Global route
------------

The first run (commit aa9057e) built the tree with the partitions' insertion delays from their views, so
the partitions' clock pins were clocked from 169.9 ps and the top's registers up to 484.7 ps. Global routing
converged to an overflow of 135 tracks on 134 gcell edges, all with free tracks. The stock repair after
global routing then inserted 11,805 buffers and resized 7,623 cells, nearly all for slew on nets that run
over the partitions, where no row can take a buffer. They went into the west strip and the channels, and
the incremental route failed::

    [WARNING GRT-1285] 3640 nets must cross the edge of the area from (0.0, 91.2) to (19.9, 140.2) um,
    but at these settings the router counts 2082 tracks across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

The top's timing is repaired after the tree, so the top now skips that repair (``SKIP_INCREMENTAL_REPAIR``
in ``flow/kse_top/config.mk``). Global routing then only routes.

Detailed route
--------------

The router then left 41 markers, all on M4 to M6 at x = 19.7 um, the fabric's west edge between y = 139 and
174 um. They were shorts and spacing faults between the lane nets and VSS. The lane pins on the fabric's
west edge share their tracks with the top's M6 straps, which ran to 0.104 um from the edge, so no wire
could reach a pin on M6. The fabric's macro grid now has a 2 um halo on its west side, where the rows stop
too (commit 550ac99), and the router leaves no marker.

Slew at partition pins
----------------------

Sign-off of the routed top at 550ac99 met setup by 38.0 ps but missed hold by 7.9 ps on two scan inputs of
the intake, and found 79 pins over the 320 ps slew limit at SS:

=========================================  ==========  ===============================================================
pins                                       slew (ps)   cause
=========================================  ==========  ===============================================================
``u_fabric/fwd_flit[433]`` and 45 more     up to 443   the fabric's flops drove its pins over 28 to 36 fF of its own
                                                       wire, because setup repair had removed the output buffers
``u_fabric/scan_out[6]``, bank scan_out    up to 600   the same, on scan outputs
``_17963_/B1`` and 8 more                  up to 811   ``test_mode``, whose case analysis kept repair off its net
=========================================  ==========  ===============================================================

A trial ECO on that layout cured hold but left 68 pins over the limit, since a top can buffer nothing at a
partition's pin that the partition drives badly. Four changes followed (commits 590a105, 5511047, 6639790 and
0aec2fc). Every port keeps its buffer, and stitching puts a buffer at each scan output, whose net the chain's
last flop shared with its own logic (bank 0's ``scan_out[4]`` was driven from 190 um away). The partitions'
outputs are loaded with 20 fF, which is what the top's nets on them carried (up to 29 fF, 95% under 24), and
``lane_credit`` with 16 fF. The top's placement repair lifts case analysis on ``scan_en`` and ``test_mode``.
The timing ECO (``make eco-kse_top``) then repairs the routed top with 10% of slew in hand.

Timing ECO
----------

The first ECO met its own timing, but sign-off then failed setup by 29 ps on 42 paths from ``s_axis_tvalid``
to ``u_tag_tracker.allocated``. Port budgets count from the register nearest the mean clock arrival, which
the SDC picks when it is read. The ECO had read it on estimated wires and picked a register 53 ps earlier than
sign-off's (``g_lane[15].u_lane.active_final``, clocked at 531 ps). The ECO now extracts the layout first. The
path itself crossed the die in one cycle, because the placer had put the tracker's own copy of
``tag_allocate`` in the north strip. The tracker now takes ``accepted & unit_first`` from the intake's
registers, which equals that copy in every cycle (commit 9c03658). Hold between two partitions
(``u_fabric/fwd_flit[24]`` to ``u_bank0``) came out 11 ps worse at sign-off than in the repair, so the ECO
aims 20 ps above hold.

Results
-------

=========================================================  ===========  ===========  ===============  =====
layout                                                     setup (SS)   hold (FF)    pins over slew   DRC
=========================================================  ===========  ===========  ===============  =====
550ac99, routed                                            +38.0 ps     -7.9 ps      79               0
6639790, partitions with 20 fF loads, after the ECO        +9.1 ps      +9.2 ps      2 (1.4% over)    \-
0788f2e, tag allocation from the intake, after the ECO     +30.8 ps     +3.1 ps      3 (7.1% over)    \-
0aec2fc, scan outputs buffered, after the ECO              +5.2 ps      +8.7 ps      0                @DRC@
=========================================================  ===========  ===========  ===============  =====

The last row is from ``signoff run signoff/kse_top.toml --only slack,electrical``; the whole sign-off run
of that layout is summarized in the README.

Not checked
-----------

Each row is one run. The top's placement moves by tens of picoseconds from run to run, so a single row does
not separate a change's effect from that of a new placement.
