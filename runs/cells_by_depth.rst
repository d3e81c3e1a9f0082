Cells against buffer depth
==========================

The plan sets the router buffer depth to come nearest the estimate of 116,000 cells, within the accepted 3
to 6. We synthesized every level at depths 5 and 6 from commit ffa5dcd, changing only ``BUFFER_DEPTH`` in a
scratch clone, with ``make synth-LEVEL KSE_THREADS=4`` (the synthesis script of ``tools/``, SS corner, 909 ps).
The top's own logic does not depend on the depth. The figures are the synthesis log's cell counts, which
include registers and clock gates and leave out the 48 macros.

=========  ========  ========  ========  ================
depth      bank      fabric    top       engine
=========  ========  ========  ========  ================
5          18,103    20,576    15,972    108,960
6          19,277    25,241    15,951    118,300
=========  ========  ========  ========  ================

The engine counts one top, one fabric and four banks. Depth 6 comes within 2,300 cells of the estimate and
depth 5 within 7,000, so depth 6 is the nearer. It is also the depth at which the workload run of the RTL
keeps a margin above 11 k-mers a cycle for revision 1 (see the throughput record), which revision 2 needs.

The fabric grows most, because its four stage-one routers hold sixteen input buffers. At depth 6 the fabric is
26% over its estimate of 20,000 cells and the top 33% over its 12,000, while the bank is 8% under its 21,000.
The locked cell limits of the levels (24,000, 40,000 and 42,000) hold all three with room.

Not run: synthesis at depths 3 and 4 with the current RTL, since the throughput record rules them out.
