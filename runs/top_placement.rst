Placement of the top
====================

The top was placed at commit 52f7c42 by ``make place-kse_top KSE_THREADS=4``, with the banks and the fabric
read as their placed abstracts and slow and fast views. Its worst setup slack at SS in ``func`` mode was
-689.7 ps against the target of -45 ps. The worst paths were short loops of the intake whose nets had grown
to 45 to 56 fF with 700 ps slews, such as this one from ``reports/placed_func_paths.rpt``::

     3   45.0  710.8  323.6  323.6 ^ u_intake.free_tag[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     2   56.3  759.0  511.1  834.7 v _22966_/Y (INVx1_ASAP7_75t_R)
     1   43.6  245.4  498.3 1333.0 v _22979_/Y (OA211x2_ASAP7_75t_R)
               518.8  153.5 1486.5 v u_intake.free_tag[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)

Cause
-----

The flop above stood at (202.7, 257.0) um, at the north end of the gap between the columns, while its
OA211 stood in the west strip at (17.3, 193.9) um. Global placement had put both at about (124, 194) um,
over the channel between the fabric and N0. The top has no rows in the channels of the west column, since
the 2 um row halo on each side takes the whole 3.7 um, so legalization had to move every such cell to the
nearest free row. The placed log shows it::

    max displacement          148.3 u
    delta HPWL                   11 %

We replayed the legalization on the resized database and counted 655 cells moved more than 50 um, nearly all
starting over the west column between y = 160 and 200 um. The flow buffers nets before it legalizes, so these
nets were sized for the short wires of global placement and were left unrepaired at their real length.

A second cause made every long net slower than it will be. The top's estimates used the platform's mean
signal wire of 32.3 ohm/um, while over the banks only M6 and M7 are open to the top (11.9 and 12.5 ohm/um),
and over the fabric only M7, which runs north-south. Every net that crosses a partition therefore carried
about 2.6 times its resistance.

Fix
---

``flow/scripts/top_wire_rc.tcl`` keeps the platform's values and prices the top's signal wires as M6 and M7.
``flow/kse_top/config.mk`` names it as the top's layer parasitics file, so every stage uses it, and
``flow/scripts/placed_report.tcl`` reads it for the top. ``flow/scripts/legalize.tcl`` runs before the repair
of the top's placement and legalizes first, so repair buffers the wires that the cells really have. The
banks and the fabric are unchanged.

We tried fences by module first. The placer keeps every other cell out of a fence, including port and repair
buffers, and with the intake and lanes fenced in the west strip the lanes spread over its whole height. In a
trial placement the slack after repair fell to -459 ps, most of it on the lanes. Lower overflow targets for
global placement (0.03 and 0.01) still left moves of 122 to 137 um in legalization. Neither was kept.

Results
-------

Slack is at SS with ideal clocks, from ``reports/placed_func.rpt`` and ``reports/placed_shift.rpt``. Runs 1 to
3 are commit 52f7c42 with the changes above, restarted at the floorplan with the partitions' views
unchanged.

=====  ==========================================  ==========  ==========  ===========  ==========
run    change                                      func WNS    func TNS    shift WNS    shift TNS
=====  ==========================================  ==========  ==========  ===========  ==========
0      none (52f7c42)                              -689.7 ps   -14,958 ps  +4,158.9 ps  0
1      M6 and M7 wires, legalizing before repair   -181.2 ps   -976 ps     +4,009.8 ps  0
2      run 1 with scan ports moved north           -290.6 ps   -1,482 ps   +3,900.4 ps  0
3      run 1 again, after taking run 2 back        -181.2 ps   -976 ps     +4,009.8 ps  0
=====  ==========================================  ==========  ==========  ===========  ==========

The largest move in legalization is still 133.7 um in run 3, but repair now follows it. Among the 1,013
endpoints of ``reports/placed_func_endpoints.rpt`` the failing ones fell from 110 to 11, and no loop of the
intake fails. Run 2 put the scan ports of N0 and the fabric at the top of the west pin group, beside the
channel where their chains leave the partitions. The chains of N0 got worse, because their first buffer
still went to the gap, so the pins went back.

These eleven endpoints fail in run 3:

=====================================  ========  ==============================================================
endpoint                               slack     path
=====================================  ========  ==============================================================
``scan_out[3]``, ``[0]`` to ``[4]``    -181.2    chains of N0: 324 ps inside the bank at 38 fF of wire, then
                                                 the wire by the gap to the west edge, with 100 ps outside
``s_axis_tready``                      -114.1    ``rst_n`` to an inverter beside the reset synchronizers at
                                                 (204.7, 258.7) um, shared with the test-mode reset mux, and back
``u_fabric/rst_n``                     -73.0     reset tree from ``u_core_reset_sync.distributed`` in the north
                                                 strip; the fabric's view takes 391.7 ps of the cycle
``u_intake.read_end_kmers[13]``        -9.6      read total adder, behind a 35 fF wire of the intake
=====================================  ========  ==============================================================

A trial setup repair of the run 3 database, outside the flow and still with ideal clocks, left -17.5 ps of
WNS and -37.6 ps of TNS, all on ``scan_out[1]``, ``[2]`` and ``[4]``. The repair after the clock tree should
therefore close the inverter, the reset tree and the adder.

Changes to the RTL
------------------

The layout cannot shorten two paths that cross the die. The first meets in run 3 but missed by 346 ps in a
trial placement of the same netlist, and the second misses by 73 ps in run 3:

- ``tag_freed`` leaves a flop of the tag tracker in the north strip and reaches ``beat_ready`` and
  ``tags_held`` of the intake in the west strip through a dozen gates (run 3: +48.4 ps). The intake could keep
  ``tags_held == TAGS`` and ``tags_held == TAGS - 1`` in flops and prepare ``tags_held`` plus the allocation with
  and without a freed tag, so that ``tag_freed`` only selects at the last gate. The behaviour is the same in
  every cycle.
- ``u_core_reset_sync.distributed`` drives the top's own registers and the ``rst_n`` pins of all five
  partitions in one cycle. One copy of that flop beside each partition's pin, and one for the top, all
  cleared by the pin and fed by ``released``, would keep the same edge for all of them. Synthesis joins equal
  registers, so the copies must be kept by name.

Not checked
-----------

All figures come from placement with ideal clocks and estimated wires. The M6 and M7 values are checked only
when the top is routed globally. The scan ports of N0 carry their budget of 100 ps in ``func`` mode, which
``signoff/kse_top.toml`` sets. Rows in the channel above the fabric, or that budget, would settle them. The
layout was not routed, and hold was not looked at.

Placement with routed partition views
=====================================

The partitions are now routed first, and their timing views are written from the routed databases with
the clock propagated (commit aa9057e), so each arc carries the partition's own insertion delay (bank 208 to
275 ps at SS, from ``min_clock_tree_path`` and ``max_clock_tree_path`` in the view). The top was placed
four times on these views with ``make place-kse_top KSE_THREADS=4``. Slack is from
``reports/placed_func.rpt`` with ideal clocks at SS.

=====  =============================================  ==========  ==========  ==========
run    change                                         func WNS    func TNS    failing
=====  =============================================  ==========  ==========  ==========
A      none (cff2ac2)                                 -54.7 ps    -102.9 ps   5
B      table read data taken a cycle after done       -196.1 ps   -256.9 ps   5
C      B with a copy of run and six reset copies      -103.3 ps   -586.5 ps   17
D      C with setup repair after placement (aa9057e)  +144.9 ps   0           0
=====  =============================================  ==========  ==========  ==========

In run A every failing path started at a bank's ``cfg_done``, which left the bank 224.6 ps after the
balanced edge, crossed the die and selected the table read data for all 64 data registers in its own
cycle::

     1   24.7  216.5  499.1  224.6 ^ u_bank0/cfg_done (kse_bank)
     3   23.5  159.5  102.0  395.4 ^ _19238_/Y (AND4x2_ASAP7_75t_L)
    12   26.8  175.0  131.4  714.0 ^ rebuffer2108/Y (BUFx2_ASAP7_75t_L)
     1   20.7  141.9  113.6  827.6 ^ _19348_/Y (AO221x2_ASAP7_75t_L)
                             -54.7   slack (VIOLATED)

A bank holds ``cfg_rdata`` until its next read, so the configuration registers now take the word a
cycle later, on the registered ``done_seen``. Run B then failed on ``beat_ready`` by 196.1 ps. Synthesis
had merged ``run`` into the intake's ready logic, and the placer put that gate beside the configuration
registers at (209, 128) um, 200 um from the stream pins. ``s_axis_tready`` also failed, because the inverter
of ``rst_n`` that its port gate shares with ``m_axis_tvalid`` and the test-mode reset mux stood beside the
reset synchronizer at (201, 257) um. The intake now reads ``intake_run``, a copy of ``run`` kept beside it
(equal in every cycle, asserted in ``kse_config``), and the reset synchronizer's last stage has six copies,
one for the top's logic and one per partition.

Run C had no path longer than 110 ps left in it, but 17 endpoints still failed on nets of 25 to 42 fF
that cross the west strip, such as ``unit_count`` to the sixteen lanes. The placer's own repair sizes
these for slew alone. ``flow/scripts/place_repair.tcl`` now repairs setup after it, on placement wires and
ideal clocks, which closed every path and left 374 fewer cells (18,136). The shift mode met with 4,091.9
ps in run D.

Not checked
-----------

Runs A to C differ in their netlists, so each shows the effect of its change and of a new placement
together. Run D was made once.
