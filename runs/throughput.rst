Workload throughput and buffer depth
====================================

The first full workload run (``+test=workload`` of the top-level testbench, commit 89be004, buffer depth 4)
gave 9.36 k-mers a cycle against the specification's 11.0. Deeper buffers alone did not move it, so the
network was not the limit.

Cause
-----

We probed the run with counters in a scratch copy of the testbench (outside the repository). The intake was
stalled in 3,213 of 50,870 cycles, and in 2,719 of them no tag was free. A tag was held for 440 cycles on
average, of which 381 lay between the read's last beat and its drain and 54 between the drain and the last
result beat. Every drain read all four counter words of its tag in every sub-bank, in the cycles that hits
left free. With about 0.6 hits a cycle in each sub-bank, four reads took about ten cycles, and the join waits
for the slowest of sixteen sub-banks, so the drain path took one read about every 14 cycles.

Fix
---

A drain now reads only touched words. An untouched word goes into the beat queue as a zero beat once no read
is in flight ahead of it (commit de1b77a). In the workload each read belongs to one target, so each sub-bank
reads one word per drain instead of four.

The lane credit was then taken in the lane without a capture flop, as the fabric's allocators take
``fwd_credit``, because the registered credit lengthens the lane's loop to the fabric's input buffer by a
cycle. We also tried eight drain credits in place of four, which changed nothing once drains were fast.

Results
-------

Each figure is ``FIGURE kmers_per_cycle`` of ``+test=workload`` on the RTL at the commit named, run in
Verilator by ``signoff run signoff/kse_top.toml --only design,bench`` or by the same bench built by hand with
the depth changed in a scratch copy of the package.

=============  ==================  ===================  ===============
buffer depth   drain reads         lane credit          k-mers a cycle
=============  ==================  ===================  ===============
4              all four words      registered           9.36
5              all four words      registered           9.30
6              all four words      registered           9.40
4              touched words       registered           10.72
4              touched words       on arrival           11.01
5              touched words       registered           10.99
5              touched words       on arrival           11.11
6              touched words       registered           11.19
6              touched words       on arrival           11.31
=============  ==================  ===================  ===============

The model's table (``model/throughput.rst`` at commit ffa5dcd) runs about half a k-mer a cycle above the RTL
at depth 5 and gives revision 2 about half a k-mer less than revision 1 there, so depth 5 would leave revision 2
near 10.6. We set depth 6 (commit 5ef1ed6), which the workload run puts at 11.31 for revision 1.

Not checked
-----------

Revision 2 has not been built, so its figure at depth 6 rests on the model. The probe counters were not kept,
since the testbench may not reach inside the design.

Drain wait
----------

The specification's workload draws every read from a target, while ``+test=workload`` drew one read in ten
from no target up to commit ffe00e4. Built by hand with every read from a target, the same test gave only
10.08 k-mers a cycle at depth 6 (commit 61fc59f with ``WAIT_CYCLES`` set back to 16).

With every read from a target, about 0.7 hits a cycle reach each sub-bank, and nearly every sub-bank has one
touched word to read for each drain. That read waits for a cycle in which no hit holds the counter read port,
and the sub-bank blocked its stage-two output to make one only after 16 cycles of waiting. The joins wait for
the slowest of the 16 sub-banks, so one long wait held back the whole drain. A read from no target needs no
counter read, which is why the workload run with one read in ten from no target showed little of this.

We tried waits of 8, 4 and 2 by changing ``WAIT_CYCLES`` in ``rtl/kse_subbank_drain.sv``. A wait of 4 gave
the most, and at 2 the bubbles cost more stage-two cycles than the drain gained. The wait is now 4 (commit
ffa5dcd), and the cycle model's ``DRAIN_PATIENCE`` follows it. The sign-off run at ffa5dcd, still with one
read in ten from no target, printed the following. The intake was stalled in more than half of the window, so
the figure is the engine's own rate.

::

   FIGURE kmers_per_cycle 11.96
   45265.019 ns  intake stalled in 1358 of 2438 window cycles
   45283.199 ns  360 reads, 360 results, 48600 k-mers
   BENCH PASS

The first column is ``FIGURE kmers_per_cycle`` of ``+test=workload`` built by hand from commit 61fc59f, with
every read drawn from a target and only ``WAIT_CYCLES`` changed. The second is ``bench_kmers_per_cycle`` of
``signoff run signoff/kse_top.toml --only design,bench`` at commits 01a2301 (16) and ffa5dcd (4). The last is
the cycle model in the same commit as this record, with every read from a target, revision 1 and both credits
on arrival, with ``DRAIN_PATIENCE`` changed by hand. All are at depth 6.

===========  ========================  ==============================  =====
Wait cycles  Every read from a target  One read in ten from no target  Model
===========  ========================  ==============================  =====
16           10.08                     11.31                           10.29
8            10.40                     not run                         10.75
4            11.58                     11.96                           11.60
2            10.80                     not run                         11.36
===========  ========================  ==============================  =====

Each figure is a single run. Waits of 3, 5 and 6 were not tried. At the new wait only depth 6 and revision 1
have run on the RTL, and the other depths and revision 2 rest on the model's table.

The workload run now draws every read from a target, as the specification's workload does. Its 360 reads, 8
targets of 165 bases, ready pattern and window are as before. ``signoff run signoff/kse_top.toml --only
design,bench`` on commit ffe00e4 with the workload drawing every read
from a target gave ``bench_kmers_per_cycle`` 11.54, and all 11 bench runs ended in ``BENCH PASS``. The
workload run printed the following.

::

   FIGURE kmers_per_cycle 11.54
   45508.631 ns  intake stalled in 1446 of 2526 window cycles
   45526.811 ns  360 reads, 360 results, 48600 k-mers
   BENCH PASS

This is 0.04 below the build by hand at 61fc59f and 0.06 below the model, and it still meets the 11.0 goal.
The intake was again stalled in more than half of the window, so the figure is the engine's own rate.

The sustained window
--------------------

The workload run measured the goal over reads 72 to 288 of 360. Over those reads the tags in use were still
climbing, so the figure read the ramp and not the sustained rate. Once all 32 tags are in use, the intake waits
for free tags and the drain path sets the rate, which settles lower. The run now offers 3,000 reads and
measures reads 800 to 2,800, and it prints the mean number of reads in flight over the window
(``bench_reads_in_flight``), counted from the ports as first beats taken less results completed, with a note
if fewer than 32 were in flight as the window opened.

The first choice, reads 300 to 2,700, suited revision 1, which has 32 reads in flight from about read 275. In
revision 2 only 22 were in flight at read 300, and 32 only from about read 725, so the window opens at read 800.

.. table:: ``bench_kmers_per_cycle`` by window (``signoff run --only design,bench``, the bank join of release 1.3)

   ======================================  ============  ============  ========================
   window                                  revision 1    revision 2    mean reads in flight
   ======================================  ============  ============  ========================
   reads 72 to 288 of 360                  11.64         not run       not counted
   reads 300 to 2,700 of 3,000             11.23         11.22         31.75 / 30.85
   reads 800 to 2,700 of 3,000             not run       11.23         not counted
   reads 800 to 2,800 of 3,000             11.25         11.24         31.75 / 31.75
   ======================================  ============  ============  ========================

The last row is the record run of release 1.3 (``make signoff SIGNOFF_FLAGS=--record`` in the working build,
20:41 to 22:29 UTC on 2026-12-23), the rows above it runs of ``--only design,bench`` on the working tree. With
``m_axis_tready`` held at 1 in a scratch copy of the testbench, reads 300 to 2,700 gave 11.25 in revision 1,
so the bench's ready pattern (92%, stretches of 3) costs about 0.02. The sustained rate lies 0.35 below the
model's 11.60 and 0.25 above the goal. The workload run's wall time rose from 2.3 s to 4.5 s in revision 1, and
every bench still fits its 40 s. The intake waited with 32 reads in flight in about a third of the window's
cycles (9,700 of 28,862 in revision 1 over reads 300 to 2,700).
