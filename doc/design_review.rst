=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and
each fault below comes with the case that shows it. Rows 1 to 10 and L1 to L5
are from the first review, and rows A to E from a second review of the fixed
plan. Rows F to K cover changes to the architecture made after the first RTL,
each with the case that called for it. Bench runs are named by their ``+test``
argument. Workload figures are ``FIGURE kmers_per_cycle`` of ``+test=workload``
at the commit named, and the model's figures come from ``make throughput`` on
the model committed with this document unless a commit is named.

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
6    The 11 k-mers a cycle needed an     high      ``fwd_credit`` is used          the model's throughput
     unregistered credit, against the              unregistered, with budgets at   table, ``+test=workload``
     plan's own flop-to-flop rule. A               both ends, and row G adds
     registered credit costs about 1               ``lane_credit``. The depth is
     k-mer a cycle, and depth 3 gives              chosen from the model's
     about 10.                                     figures.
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
A    Revision 2 reaches only about 10.1  high      The depth is chosen for both    the model's throughput
     k-mers a cycle at depth 4, and an             revisions, as in row I.         table, ``+test=workload``
     ECO cannot add a buffer entry.
B    The top's IR-drop analysis had no   medium    The top loads each partition's  ``make check-top-grid-ir``
     load for the partitions under its             supply pins with its power, 32  on the routed top
     grid.                                         mW of SRAM a bank plus cell
                                                   power from the workload run.
C    A table read during traffic takes   high      Table reads are refused like    ``+test=config``
     the single-port bucket macro from             writes unless stopped and
     a lookup and turns a hit into a               idle, and a start is refused
     miss. A start during the 256-cycle            while busy.
     clear does the same.
D    The frozen allocator had no         high      A registered oldest-is-final    the router's trial
     oldest-is-final signal and no                 bit per input and output in     synthesis; ``make
     slack for the revision-2                      revision 1, and slack kept in   eco-rev2-kse_fabric`` (no
     qualifier.                                    the allocator loop.             flop added) with the whole
                                                                                   run of ``kse_fabric-rev2``
                                                                                   (frozen, equiv, slack)
E    A diagonal that advances every      medium    The diagonal advances only      the model's hot-spot case,
     cycle can lock to a credit                    after every stored request on   ``+test=hotspot`` with
     returning every fourth cycle and              it was granted once.            low-complexity reads from
     starve three lanes of each router.                                            every lane
F    A drain read all four counter       high      A drain skips the read of an    ``+test=workload``, the
     words of its tag in every                     untouched word, which enters    counter-pipeline Murphi
     sub-bank, four read cycles that no            the beat queue as a zero beat   model with its beat order
     hit could use, and the slowest of             once no read is in flight       check
     16 sub-banks set the drain rate.              ahead of it. The workload run
     The workload run gave 9.36 k-mers             gave 10.72 at depth 4 (commit
     a cycle at depth 4 (commit                    de1b77a).
     d5d0545), with all 32 tags held
     for about 440 cycles each and 54
     cycles from drain to result.
G    With ``lane_credit`` captured in a  high      Each lane uses ``lane_credit``  the model's throughput
     flop in the top, a lane's credit              in the cycle it arrives, and    table, ``+test=workload``
     was away for 4 cycles, so at depth            the fabric drives it within     (11.31 at commit 01a2301)
     4 every cycle that a k-mer waited             130 ps of its clock (output
     in stage one cost its lane a                  delay 754 ps).
     cycle. The workload run gave 10.72            ``BUFFER_DEPTH`` is 6.
     at depth 4 (commit de1b77a).
H    The ``apb_pready`` flop was reset   medium    ``apb_pready`` is ANDed with    ``+test=apb_reset`` with
     from the synchronized APB reset,              the ``presetn`` pin, as         ``presetn`` falling between
     so an access due to end at the                ``s_axis_tready`` is with       edges during an access
     first edge after ``presetn`` fell             ``rst_n``.
     still completed at that edge,
     inside the reset.
I    Row A at the chosen depth. At       high      ``BUFFER_DEPTH`` is 6, where    the model's throughput
     depth 5 the model of commit                   the model gives 11.60 for       table, ``+test=workload``,
     61fc59f gives revision 2 11.28,               revision 1 and 11.57 for        the revision-2 bench (11.39
     but the workload run of revision 1            revision 2 on the               in ``kse_fabric-rev2``'s run)
     is 0.29 below the model there                 specification's workload
     (11.11 against 11.40), which                  (11.08 for revision 2 at depth
     leaves revision 2 at about 11.0               5). At depth 6 synthesis gives
     with no margin, and an ECO cannot             118,321 cells in all.
     add an entry.
J    With every read from a target, a    high      A waiting drain read forces     ``+test=workload``, the
     drain needs a counter read in                 its bubble after 4 cycles       model's throughput table
     nearly every sub-bank, a read                 (commit ffa5dcd). With every
     waits up to 16 cycles for a cycle             read from a target the
     that no hit holds before it forces            workload run at commit 61fc59f
     a bubble, and the joins wait for              gives 11.58 at depth 6 (10.40
     the slowest sub-bank. The model of            with a wait of 8, 10.80 with
     commit 61fc59f gives 10.38 k-mers             2), and the model 11.60 (11.57
     a cycle at depth 6 (10.34 in                  in revision 2). The workload
     revision 2), and a testbench built            run went from 11.31 to 11.96
     by hand with every read from a                with one read in ten from no
     target gives 10.08 (commit 61fc59f            target (commits 01a2301 and
     with a wait of 16). The workload              ffa5dcd), and gives 11.54 at
     run then had one read in ten from             commit ffe00e4 with the
     no target and did not show it.                workload drawing every read
                                                   from a target.
K    The core reset synchronizer's       high      One three-stage synchronizer    sign-off's crossings at the
     stage 2 fed six copies of its                 with six distribution flops     top (reset/rst_n passes),
     third stage, which the top's sign-            behind its third stage, all     gatesim at the bank (22 of
     off fails (crossings, reset/rst_n,            cleared by the pin. The tree    22), ``+test=core_reset``
     at commit 1d5121b). With plain                is asserted at once and         and ``+test=apb_reset`` with
     distribution flops (commit                    released on the fourth edge     the release edge checked,
     b1c7813) the partitions' ``rst_n``            after the pin rises, one later  ``make check-reset-x`` with
     kept a random start value until               than before. The release comes  every branch of the tree
     the first clock edge, and every               while their D is still 0.       checked before the first
     gate-level run from a random start                                            edge
     failed at 0 ns.
===  ==================================  ========  ==============================  ============================

Row K changes the reset architecture, so the change was reviewed on its own.
The review read ``rtl/kse_reset_sync.sv`` and its two instances in
``rtl/kse_top.sv``, the reset entries of the top's crossing list and the
specification's section Clocking and resets, and ran the design and bench
checks at every level, the four-state reset and latency checks, and the bench
against the earlier synchronizers. It found the X window and the late
assertion of the plain distribution flops (fixed by clearing them with the
pin), that the seven distribution flops cannot be scan flops on ASAP7, and
that a ``rst_n`` pulse shorter than the specified four periods which meets no
clock edge leaves ``s_axis_tready`` high at the next edge. The last is outside
the specification and predates the change. The crossing entries matched the
RTL.

The top's IR row B is covered by the project's own check of the top's grid
(``make check-top-grid-ir``), which puts each partition's current where the
partition draws it. Sign-off's own IR check puts it on one line through each
partition's centre, as the run record on the top's IR drop shows. The ECO
runs of row D are the revision-2 layout targets in ``eco/``.

Of the workload figures with every read from a target, 11.54 comes from the testbench's own
``+test=workload``, and the others come from a testbench built by hand at
commit 61fc59f.
