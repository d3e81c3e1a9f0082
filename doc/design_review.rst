=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and
each fault below comes with the case that shows it. Rows 1 to 10 and L1 to L5
are from the first review, and rows A to E from a second review of the fixed
plan. Bench runs are named by their ``+test`` argument.

===  ==================================  ========  ==============================  ============================
Row  Failing case                        Severity  Fix                             Covered by
===  ==================================  ========  ==============================  ============================
1    With every counter macro pin        high      Macro read data feeds the       ``+test=hazards`` at
     registered, a word was written                incrementer, so a word is       spacings 1 to 4,
     three edges after its read. Hits              written two edges after its     counter-pipeline Murphi
     on tag 3 word 1, another tag, tag             read and two bypass entries     model
     3 word 2 and tag 3 word 1 in                  cover every stale read.
     consecutive cycles lose the first
     count.
2    A bypass entry for the last         high      Each bypass entry is valid      ``+test=reuse``,
     written word had no time limit.               only in the one cycle of its    counter-pipeline Murphi
     After a drain and reuse of tag 0,             hazard.                         model
     the new read's first hit picked up
     the old read's count.
3    Two counting rules disagreed on a   high      A first beat of n bases yields  ``+test=lengths`` (1, 15,
     one-beat read. A 20-base read                 max(0, n - 15) k-mers, a later  16, 17, 20, 31, 32, 33, 47
     issued 17 or 20 k-mers against 5              beat n.                         and 48 bases, alone and
     completions, never finished, and                                              mixed with long reads),
     stopped the engine once the tags                                              ``+test=backpressure`` with
     ran out.                                                                      every tag in use
4    The flit could not mark a read's    high      A 38-bit flit with a final      ``+test=lengths`` checks the
     last k-mer, so the revision-2                 flag from the first RTL, kept   flag at the ports, the ECO
     credit reservation needed new pins            through synthesis.              run later
     and buffer bits after freeze.
5    Two rows of banks around a middle   high      A west column of bank, fabric   the project's channel-width
     band faced each other across 46               and bank with the keep-out      script on every top
     um, against channels of at most 12            inside the fabric, and an east  placement
     um.                                           column of two banks.
6    The 11 k-mers a cycle needed an     high      ``fwd_credit`` is the one       the model's throughput
     unregistered credit, against the              unregistered partition input,   table, ``+test=workload``
     plan's own flop-to-flop rule. A               with budgets at both ends. The
     registered credit costs about 1               depth is chosen from the
     k-mer a cycle, and depth 3 gives              model's figures.
     about 10.
7    With a toggle handshake, a core     high      A four-phase handshake that     ``+test=core_reset``,
     reset alone replayed the last APB             acts only on a request seen     ``+test=apb_reset``
     write, and an APB reset alone made            low since the core's reset,
     the core access address 0.                    and errors while the core is
                                                   in reset.
8    Registered macro pins made the      medium    Macro outputs feed logic. The   ``+test=latency``
     path 14 cycles from the lane                  count is 12 cycles from the
     register and about 16 from the                handshake for a beat's first
     handshake.                                    k-mer on an idle lane.
9    A flop-driven ``s_axis_tready``     medium    Both are ANDed at the port      ``+test=core_reset`` with
     stayed 1 until the first edge                 with the asynchronously         ``rst_n`` falling between
     after ``rst_n`` fell, so a beat               asserted reset.                 edges
     was taken and lost, and likewise a
     result beat on ``m_axis_``.
10   The bank outline gave 52% on        medium    Utilization is counted on the   the project's utilization
     synthesized area, before taps,                routed database, and outlines   script at every level
     hold buffers, clock tree and                  are sized from the expected
     repair add 3 to 7 points.                     placed area.
L1   An empty way matches a remainder    low       A way matches only when its     ``+test=random``
     of zero.                                      class is not 0.
L2   P2[b] equal to P1 routes on a base  low       Refused at configuration.       ``+test=config``
     already used.
L3   The issued and completed counts     low       Internal counts wrap, the       ``+test=lengths``
     must not saturate, while the                  k-mer count in the result
     reported count must.                          saturates.
L4   A table command or a start arrives  low       A clear counts as busy.         ``+test=config``
     while a clear runs.
L5   A gated register misses a           low       A clock gate's enable includes  ``+test=core_reset``, the
     synchronous reset while its gate              the reset.                      four-state reset simulation
     is off.
A    Revision 2 reaches only about 10.1  high      The depth is the smallest at    the model's throughput
     k-mers a cycle at depth 4, and an             which the model gives 11 for    table, ``+test=workload``
     ECO cannot add a buffer entry.                both revisions.
B    The top's IR-drop analysis had no   medium    The top loads each partition's  the top's IR run, not yet
     load for the partitions under its             supply pins with its power, 32  run
     grid.                                         mW of SRAM a bank plus cell
                                                   power from the workload run.
C    A table read during traffic takes   high      Table reads are refused like    ``+test=config``
     the single-port bucket macro from             writes unless stopped and
     a lookup and turns a hit into a               idle, and a start is refused
     miss. A start during the 256-cycle            while busy.
     clear does the same.
D    The frozen allocator had no         high      A registered oldest-is-final    the router's trial
     oldest-is-final signal and no                 bit per input and output in     synthesis, later the ECO run
     slack for the revision-2                      revision 1, and slack kept in
     qualifier.                                    the allocator loop.
E    A diagonal that advances every      medium    The diagonal advances only      the model's hot-spot case,
     cycle can lock to a credit                    after every stored request on   ``+test=hotspot`` with
     returning every fourth cycle and              it was granted once.            low-complexity reads (not
     starve three lanes of each router.                                            yet in the testbench)
===  ==================================  ========  ==============================  ============================

The top's IR run, the ECO runs and ``+test=hotspot`` do not exist yet.
