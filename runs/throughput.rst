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

The model's table (``model/throughput.rst``) runs about half a k-mer a cycle above the RTL at depth 5 and
gives revision 2 about half a k-mer less than revision 1 there, so depth 5 would leave revision 2 near 10.6.
We set depth 6 (commit 5ef1ed6), which the workload run puts at 11.31 for revision 1.

Not checked
-----------

Revision 2 has not been built, so its figure at depth 6 rests on the model. The probe counters were not kept,
since the testbench may not reach inside the design.
