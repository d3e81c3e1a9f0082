========================================
Specification of the k-mer search engine
========================================

The k-mer search engine (KSE) classifies DNA reads against one target panel.
It takes reads as 2-bit bases on a 64-bit AXI4-Stream, cuts each read into
16-base k-mers, and sends every k-mer through a two-stage radix-4 butterfly to
one of 16 sub-banks. The sub-bank looks the k-mer up in a hashed table and, on
a hit, counts it for the read and the target class it belongs to. When a read
ends, its counters are read out, summed over all sub-banks, and 16 scores leave
on a second 64-bit AXI4-Stream. An accelerator carries eight such engines, each
fed its own reads.

We build the engine in ASAP7 at 1.1 GHz as a top level ``kse_top`` with one
fabric partition ``kse_fabric`` and four identical bank partitions
``kse_bank``. It has about 116,000 cells and 48 SRAM macros. The idea of
routing a k-mer on one programmed base position per stage, with one shared
position for the first stage, comes from "NP-CAM: Efficient and Scalable DNA
Classification using a NoC-Partitioned CAM Architecture", sections III-C and
III-D, and the router with input buffers, round-robin arbitration, credits and
a reverse reduction path from its section IV-B. Our sub-banks use hashed SRAM
where that paper uses CAM (its section IV-C).

The ports, registers and transfer rules are given in the port and register
interface document.

Data flow
=========

A read enters the top on ``s_axis_``. The intake gives its first beat a tag
(one of 32) and hands every beat as a work unit to one of 16 extractor lanes.
Each lane offers one k-mer a cycle to the fabric. Four stage-one routers in the
fabric send each k-mer to one of the four banks, and the stage-two router in
the bank sends it on to one of four sub-banks. The sub-bank reports every k-mer
it has finished, hit or miss, to the tag tracker in the top. Once all k-mers of
a read are finished, the tracker drains the read's counters back through the
banks and the fabric, and the result output sends four beats on ``m_axis_``.

.. table:: Units

   ===========================  ======  ============================================
   Unit                         Level   Job
   ===========================  ======  ============================================
   Read intake                  top     AXI4-Stream slave, tag allocation, one work
                                        unit per beat
   Extractor lanes (16)         top     an active and a pending work unit each, one
                                        base shifted and one k-mer offered a cycle
   Tag tracker                  top     k-mers issued and completed per tag, drains
                                        in intake order
   Result output                top     inserts the read's k-mer count and drives
                                        ``m_axis_``
   APB slave and configuration  top     APB on ``pclk``, one handshake crossing into
                                        ``clk``, configuration requests
   Stage-one routers (4)        fabric  4x4 routers on base position P1
   Score join                   fabric  sums the four banks' result beats
   Stage-two router             bank    one 4x4 router on base position P2[b]
   Sub-banks (4)                bank    hash, lookup in two 256x64 SRAMs, counters
                                        in one 128x64 two-port SRAM, drain
   Bank join                    bank    sums the four sub-banks' result beats
   ===========================  ======  ============================================

A lane runs on its own, so contention stalls only the lanes that meet it.

Reads
=====

A base is coded in two bits.

.. table:: Base code

   ====  =  =  =  =
   Base  A  C  G  T
   ====  =  =  =  =
   Code  0  1  2  3
   ====  =  =  =  =

A beat carries up to 32 bases. Base i of the beat sits in
``s_axis_tdata[2i+1:2i]``, and base 0 is the earliest in read order.
``s_axis_tuser[4:0]`` gives the number of valid bases in the beat minus one,
and the valid bases are always the low ones (bases 0 to n-1). ``s_axis_tlast``
marks the read's last beat. Every beat of a read except its last must carry 32
bases, because a lane builds the first k-mers of a beat from the last 15 bases
of the previous beat. The engine reads ``s_axis_tuser`` only on a read's last
beat and takes every other beat as 32 bases, whatever ``s_axis_tuser`` says, so
its k-mers come from all 64 bits of ``s_axis_tdata``. One read of four beats
with ``s_axis_tuser`` = 8, 22, 7 and 21 thus yields 17 + 32 + 32 + 22 = 103
k-mers.

A k-mer is 16 consecutive bases, packed the same way, so ``kmer[2i+1:2i]``
is base i of the k-mer and base 0 is its earliest base. The first k-mer of a read
is therefore bits [31:0] of its first beat.

A first beat of n valid bases yields max(0, n - 15) k-mers, and every later
beat yields n, one ending on each of its bases. A read of L bases thus yields
max(0, L - 15) k-mers. The read's last k-mer carries the final flag, and a read
with no k-mer has no final flag but still gets a result of zeros in its turn.

.. table:: K-mers per read

   =====  ===================  ==================  ======  ============================
   Bases  Beats (valid bases)  K-mers per beat     K-mers  Final k-mer (read positions)
   =====  ===================  ==================  ======  ============================
   1      1                    0                   0       none
   15     15                   0                   0       none
   16     16                   1                   1       0 to 15
   17     17                   2                   2       1 to 16
   20     20                   5                   5       4 to 19
   32     32                   17                  17      16 to 31
   33     32, 1                17, 1               18      17 to 32
   48     32, 16               17, 16              33      32 to 47
   150    32, 32, 32, 32, 22   17, 32, 32, 32, 22  135     134 to 149
   =====  ===================  ==================  ======  ============================

The 150-base read is our workload. Its last beat has ``s_axis_tuser`` = 21.

Flits and routing
=================

A forward flit is 38 bits (``kse_pkg::flit_t``).

.. table:: Flit

   =======  ============================================
   Bits     Field
   =======  ============================================
   [31:0]   ``kmer``
   [36:32]  ``tag``
   [37]     ``final_kmer``, set on the read's last k-mer
   =======  ============================================

In revision 1 the final flag is carried and stored in every buffer entry but
does not change any decision. It is there so that the revision-2 change
described below touches only allocator logic, and its flops are kept through
synthesis for that reason.

Stage one routes on the base at position P1 (0 to 15), one register shared by
all four stage-one routers. The output port is the code of that base, and it is
also the bank index. Stage two in bank b routes on the base at P2[b], and its
output port is the sub-bank index. P2[b] equal to P1 is refused at
configuration, because that base would then carry no information at stage two.

Lane i feeds stage-one router i/4 at input i%4. Output b of stage-one router r
feeds input r of bank b, which appears on the fabric's ``fwd_`` ports at index
4b+r.

As an example, take the k-mer GATTACACGTCAGGTA (read order), which packs to
``kmer`` = 0x3A1E44F2, with P1 = 5 and P2[1] = 11. Base 5 is C, so the k-mer
goes to bank 1. Base 11 is A, so bank 1 sends it to sub-bank 0. If lane 6 sent
it, it entered stage-one router 1 at input 2, left on output 1, and reached
bank 1 at input 1 (``fwd_`` index 5).

Routers
=======

All eight routers, four in the fabric and one in each bank, are the module
``kse_router``. Each input port has ``BUFFER_DEPTH`` entries. The route is
computed when a flit is written into the buffer, so the allocator sees only
stored requests. An input
requests every output for which it holds at least one flit, and when it is
granted an output it sends its oldest flit for that output. The buffer is
therefore not a FIFO, and a flit for a free output never waits behind one for
a busy output. A flit written at edge N is in the output register at edge N+1
at the earliest.

A request of input i for output o is qualified in stage one when the router
holds a credit for o (counted below), and in stage two when ``out_block[o]`` is
low. The allocator is a 4x4 wavefront allocator. The cells of the priority
diagonal d, which are (i, (i+d) mod 4), are tried first, then the next
diagonals in turn, and a cell is granted when it is qualified and its row and
column are still free. The result is a maximal matching in one cycle.

The diagonal advances only after every stored request on it has been granted
once. Each router keeps a four-bit mask of the diagonal's cells. A cell is
marked when it is granted or when its input holds no flit for its output, and
when all four are marked the diagonal moves on by one and the mask clears. The
rule counts stored requests, not qualified ones. A cell whose output has no
credit therefore holds the diagonal until the credit returns and then wins.
We need the rule because a diagonal that advances every cycle can lock to a
credit that returns every fourth cycle. On a low-complexity read, for example
all A, every k-mer goes to one sub-bank, the credit of each stage-one output to
that bank returns every fourth cycle, and it always finds the diagonal in the
same place, so one lane of each router is served and three starve.

Flow control is by credits. Stage one keeps a counter per output that starts
at ``BUFFER_DEPTH``, the depth of the bank input buffer behind it. A grant
takes a credit, and a pulse on ``fwd_credit`` gives one back. The bank drives
the pulse from a flop in the cycle after the entry was dequeued, and the
fabric's allocator uses it in the cycle it arrives, so a credit arriving in a
cycle can be granted in that same cycle. Each lane in the top keeps a counter
of its fabric input buffer in the same way. It starts at ``BUFFER_DEPTH``, and
a pulse on ``lane_credit``, driven from a flop in the fabric, can be spent by
the lane in the cycle it arrives. ``fwd_credit`` and ``lane_credit`` are the
two partition inputs that enter logic without a flop. Each has a budget at
both ends and short wires by floorplan, derived below. Stage two has no credit
counters, because the sub-bank input register takes a k-mer in every cycle
except those it blocks.

The router also gives out ``final_pending[4i+o]``, a registered bit that is 1
when the oldest flit of input i for output o is final. Revision 1 computes it
and does not use it, so that the revision-2 qualifier needs no new flops on a
frozen layout.

.. table:: Router ports (``kse_router``)

   ===========================  ===  =======  =========================================
   Port                         Dir  Width    Use
   ===========================  ===  =======  =========================================
   ``clk``, ``rst_n``           in   1        clock and synchronous reset
   ``position``                 in   4        routing base position
   ``in_valid``, ``in_flit``    in   4, 4x38  flits from upstream
   ``in_credit``                out  4        credit upstream, from a flop, the cycle
                                              after a dequeue
   ``out_valid``, ``out_flit``  out  4, 4x38  output registers
   ``out_credit``               in   4        credit returns, used in the cycle they
                                              arrive
   ``out_block``                in   4        from a downstream flop, 1 stops grants to
                                              that output (stage one ties it low)
   ``final_pending``            out  16       oldest-is-final bit of input i and
                                              output o at 4i+o
   ===========================  ===  =======  =========================================

Parameter ``COUNT_CREDITS`` is 1 in stage one and 0 in stage two.

Sub-bank
========

Key and hash
------------

The bank removes the two bases it was routed on, P1 and P2[b], and keeps the
other 14 in ascending position order as a 28-bit key, lowest remaining base in
``key[1:0]``. The remainder is R = ``key[27:8]`` (20 bits), and the bucket
index is key[7:0] XOR H(R), with the hash ::

   H(R) = R[7:0] ^ R[15:8] ^ {R[19:16], R[19:16]}

H is a fixed GF(2) map from 20 bits to 8. Written as a matrix, output bit j is
the parity of R under the row mask below.

.. table:: Hash matrix H (columns R[19] to R[0])

   ====  ========================  =======
   Bit   Row                       Mask
   ====  ========================  =======
   H[0]  0001 0000 0001 0000 0001  0x10101
   H[1]  0010 0000 0010 0000 0010  0x20202
   H[2]  0100 0000 0100 0000 0100  0x40404
   H[3]  1000 0000 1000 0000 1000  0x80808
   H[4]  0001 0001 0000 0001 0000  0x11010
   H[5]  0010 0010 0000 0010 0000  0x22020
   H[6]  0100 0100 0000 0100 0000  0x44040
   H[7]  1000 1000 0000 1000 0000  0x88080
   ====  ========================  =======

Because ``key[7:0]`` = index XOR H(R), the index and the remainder together
give back the whole key. A remainder that matches in the right bucket is
therefore an exact match of all 16 bases, since the bank and sub-bank already
fix the other two.

Continuing the example, removing bases 5 and 11 of GATTACACGTCAGGTA leaves
GATTAACGTCGGTA, so the key is 0x3A790F2. R is 0x3A790 and ``key[7:0]`` is
0xF2. H(R) = 0x90 XOR 0xA7 XOR 0x33 = 0x04, and the bucket index is 0xF6.

Buckets and ways
----------------

A bucket is one address of the sub-bank's two ``fakeram_256x64`` macros. Macro
0 holds way 0 in bits [31:0] and way 1 in bits [63:32], and macro 1 holds ways
2 and 3 the same way.

.. table:: Way

   =======  =========================
   Bits     Field
   =======  =========================
   [19:0]   remainder
   [23:20]  class, 0 for an empty way
   [31:24]  unused
   =======  =========================

Lookups ignore bits [31:24], and a table read returns them as written.
A way matches when its class is not 0 and its remainder equals R. The lowest
matching way wins, and a k-mer with no matching way is a miss. The class test
matters, because an empty way would otherwise match a remainder of zero. If
the example k-mer belongs to class 6 and sits in way 2, macro 1 holds
0x0063A790 in bits [31:0] at address 0xF6 of sub-bank 0 in bank 1.

Each sub-bank holds 256 buckets of four ways, 1,024 entries, and the engine
16,384.

Counters
--------

A hit counts in the sub-bank's ``fakeregfile_128x64``. The word address is
{tag, class[3:2]} (7 bits) and the lane is class[1:0], bits
[16*lane+15:16*lane] of the word. The lane is a 16-bit counter that saturates
at 65,535. The macro holds 32 tags times 4 words of 4 lanes, which is 16
classes for every tag. Class 0 is never counted, because it marks an empty
way. In the example, a hit of tag 3 on class 6 counts in word 13 (binary
0001101), lane 2, bits [47:32].

Counter update
--------------

The counter macro's inputs are registered and its read data feeds the lane
select and the incrementer directly. A word is read at one edge, incremented
in the next cycle into the write register, and written at the edge after that.
Two later reads of the same word can see stale data, and two bypass entries
cover them. The pending write is the write register's word, and the last write
is the word the macro captured at the previous edge. Each entry is valid only
in the one cycle in which its hazard exists, so a bypass never outlives its
write.

Each sub-bank also keeps a touched bit per tag and word, 128 flops. An
untouched word reads as zero, and its first write writes the whole word, which
clears the other lanes. Counters therefore need no initialization, and a drain
needs no clearing writes. The incrementer takes the pending write if it is
valid for the word, else the last write if that is valid for the word, else
zero if the word is untouched, and the macro's read data otherwise. A valid bypass entry outranks the touched bit, and nothing else
does.

.. table:: Source of a hit's count, by distance to the previous hit on the same word

   ================  ===========================  =====================================
   Read edges apart  Source                       Reason
   ================  ===========================  =====================================
   1                 pending write                the earlier word is still in the
                                                  write register
   2                 last write                   the macro captures the read and the
                                                  earlier write at one edge and returns
                                                  the old word
   3 or more         macro, or zero if untouched  the earlier write is in the macro
   ================  ===========================  =====================================

With three hits on one word in consecutive cycles, the third finds both
entries valid and takes the pending write, which is the newer.

Completion and drain
--------------------

A sub-bank reports a completion on ``cmp_valid`` and ``cmp_tag`` for every
k-mer, in the cycle its counter write is issued for a hit and in the matching
cycle for a miss. Each sub-bank reports at most one a cycle, so the tag tracker
can see up to 16 completions in a cycle, several of them for one tag.

The tag tracker counts k-mers issued per accepted beat, using the counting rule
above, and completions as they arrive. Both counts wrap, and they are wider
than the largest number of one read's k-mers that can be in flight, so only
their equality matters. A read is complete when its last beat has been
accepted and both counts are equal. Drains are issued strictly in intake order,
so results leave in the order reads arrived, and a short read waits behind a
long one that came first.

A drain needs one of the top's four drain credits, and the tracker issues at
most one drain every other cycle. The top sends ``drain_tag`` to all four
banks in one cycle, each bank passes it to its four sub-banks, and each
sub-bank queues up to four drain commands. For every drain the sub-bank puts
exactly four 64-bit beats into its beat queue of four entries, beat k for
word {tag, k}, in that order.

A touched word is read from the counter macro in a read cycle that no hit
needs, and the read clears the word's touched bit. A word counts as touched
while its touched bit is set or a write to it is still in the counter
pipeline. An untouched word is not read. It goes into the beat queue as a zero
beat once no read of the sub-bank is in flight, so that it never overtakes the
beat of an earlier word. A read is offered only while the queue has room for
it, counting reads in flight, so the queue never overflows. A read that has
waited 4 cycles blocks the sub-bank's stage-two output for one cycle, which
frees a read cycle four edges later. We keep the wait short because, with
every read from a target, nearly every sub-bank has a word to read for each
drain and the joins wait for the slowest of the 16. A wait of 2 already costs
more stage-two cycles in bubbles than it saves (Throughput).

The bank join waits until every one of its four sub-banks has a beat and it
holds a credit for the fabric's reverse buffer of that bank, which has four
entries. It then takes one beat from each, adds them lane by lane with 16-bit
saturation and sends the sum on ``rev_``. The fabric's score join waits in the
same way for a beat from each of the four banks' buffers and a credit for the
top's score buffer (the output register and three entries behind it). The top
frees the tag and returns the drain credit when the read's fourth beat is
accepted on ``m_axis_``. ``m_axis_tready`` held low therefore stops drains
after four, without stopping the counting of other reads.

The table follows a read of one k-mer through an idle engine, in edges from
its intake as in the pipeline table under Pipeline and latency, with
``m_axis_tready`` high. The first result beat is accepted 24 cycles after
intake, or 26 when the k-mer hits in word 0 and its zero beats wait for the
read. A hit in another word does not delay beat 0.

.. table:: Drain of a one-k-mer read on an idle engine

   =====  ===========================================================
   Edge   Step
   =====  ===========================================================
   6      k-mer in the sub-bank input register
   11     write register loaded, ``cmp_valid`` asserted
   12     completion captured in the top
   14     completed count equals the read's total
   15     match registered, drain issued in the following cycle
   16     ``drain_valid`` asserted
   17     drain command in the bank register
   18     command in every sub-bank queue, zero beats and reads start
   19     zero beats of word 0 in the beat queues, a word-0 read in the
          counter address register
   21     word-0 read beat in its beat queue
   22     ``rev_valid`` of beat 0 (20 when word 0 is untouched everywhere)
   24     ``score_valid`` of beat 0 (22)
   26     beat 0 accepted on ``m_axis_`` (24)
   =====  ===========================================================

A drain never races a counter write of its own tag. Its last completion comes
with the write register of its last k-mer, and the path back through the
tracker and the drain command is seven edges long, so the drain's first read
reaches the counter macro eight edges after the tag's last write.

Results
=======

A result is four 64-bit beats. Lane j of beat k, bits [16j+15:16j], carries
the score of class 4k+j, summed over all 16 sub-banks and saturating at
65,535. Class 0 is not a target, so its lane in beat 0 carries the read's
k-mer count instead, also saturating at 65,535. ``m_axis_tlast`` is set on
beat 3.

.. table:: Result beats

   =========  ==============  ==============  ==============  =============
   Beat       Lane 3 [63:48]  Lane 2 [47:32]  Lane 1 [31:16]  Lane 0 [15:0]
   =========  ==============  ==============  ==============  =============
   0          class 3         class 2         class 1         k-mer count
   1          class 7         class 6         class 5         class 4
   2          class 11        class 10        class 9         class 8
   3 (tlast)  class 15        class 14        class 13        class 12
   =========  ==============  ==============  ==============  =============

For example, a 150-base read with 100 hits on class 6 and 20 on class 13
gives beats 0x0000000000000087, 0x0000006400000000, 0x0000000000000000 and
0x0000000000140000.

Pipeline and latency
====================

Latency runs from the accepting ``s_axis_`` handshake of the beat that
completes a k-mer to the edge at which the counter macro captures that
k-mer's write. For the first k-mer of a beat that reaches an idle lane, with no
contention, it is 12 cycles against the specification's limit of 14.

.. table:: Pipeline of the first k-mer of a beat

   ====  ==============================================================
   Edge  Stage
   ====  ==============================================================
   0     beat accepted into the intake register
   1     work unit loaded into an idle lane
   2     first k-mer in the lane register (on ``lane_``)
   3     fabric input buffer written
   4     stage-one grant into the output register (on ``fwd_``)
   5     bank input buffer written
   6     stage-two grant into the sub-bank input register
   7     hash into the bucket address register
   8     bucket macros capture the address
   9     compare on the macro outputs into the counter address register
   10    counter macro captures the read
   11    increment into the write register
   12    counter macro captures the write
   ====  ==============================================================

A lane shifts one base a cycle, so k-mer j of a beat leaves the lane j cycles
after the first and reaches its counter at edge 12 + j without contention. The
last k-mer of a full later beat (j = 31) arrives at edge 43. A beat that finds
every lane busy waits in a pending slot until the lane's active unit ends, up
to another 32 cycles. Only the first k-mer of a beat on an idle engine is held
to the 14-cycle limit. Every partition boundary on this path is crossed from a
flop to a flop.

Throughput
==========

The engine can take at most 16 k-mers a cycle, one per lane, and count at most
16, one per sub-bank. With balanced bases, each k-mer picks one of 16
sub-banks at random, and contention in both router stages keeps the sustained
rate below 16. The specification asks for 11 k-mers a cycle on 150-base reads
with balanced bases, each read drawn from one target, so each sub-bank is busy
about 11 cycles in 16. The figure is the sustained rate once all 32 tags are
in use, on traffic whose busiest sub-bank takes at most 7% of the k-mers
(6.25% is exact balance).

The credit loops set the least useful buffer depth. From the pipeline table, a
stage-one grant at edge 4 writes the bank buffer at 5, the stage-two grant
frees the entry at 6, and the credit can be granted again at 7, so a credit
is away for 3 cycles. A lane's credit is away for 3 cycles as well. A k-mer
sent into the lane register at edge 2 is granted at 4, ``lane_credit`` is high
in the following cycle, and the lane sends again into its register at 5. At
depth 3 a lane can therefore send in every cycle only while none of its
k-mers waits, and every entry above 3 covers one cycle of waiting in stage one
or two. A capture flop on either credit would add a cycle to its loop and cost
a whole entry at every depth, so both are used in the cycle they arrive.

The drain path sets a second limit. Every drain takes four beats from each of
the 16 sub-banks, and the joins pair the beats, so the slowest sub-bank sets
the pace. A 150-base read from a target sends about 8 k-mers to each sub-bank
and so touches one word in nearly all of them. That word's read must find a
cycle in which no hit holds the counter read port. At 11 k-mers a cycle such
cycles are about 5 in 16, but they come as short gaps between runs of hits,
so a read may have to wait and force its bubble. A read from no target
touches no word and drains without a counter read.

``+test=workload``, built by hand from commit 61fc59f with every read drawn
from a target and only ``WAIT_CYCLES`` of ``rtl/kse_subbank_drain.sv``
changed, gave 10.08 k-mers a cycle at depth 6 with a wait of 16, 11.58 with 4
and 10.80 with 2. The testbench's own workload run now draws every read from a
target as well, and its figure is given under Buffer depth. The run record
Workload throughput and buffer depth, section Drain wait, has the full set.

The other interfaces have room. At 11 k-mers a cycle a 150-base read finishes
every 135/11 = 12.3 cycles. It needs 5 intake beats and 4 result beats in that
time, so ``s_axis_`` is busy 41% of cycles and ``m_axis_`` 33%. The 32 tags
stall the intake once a read stays in flight longer than 32 x 12.3 = 394
cycles. On the workload a read stays about 380 cycles, so the tags bind in
part (Buffer depth). Reads of 16 bases that miss, and reads with no k-mer, are limited by
their four result beats, to one read every 4 cycles. A 16-base read that hits
leaves one every 4.46 cycles in both revisions, because its drain's beats keep
word order, so the zero beats wait behind the counter read and nothing covers
that read's latency. The ``latency`` run of the engine bench measures both
(``short_read_hit_cycles`` in the record run of release 1.3).

Buffer depth
------------

We take the depth from the model's throughput table and from the workload run
on the RTL. The table (``make throughput``) gives k-mers a cycle against
``BUFFER_DEPTH`` (3 to 6), the timing of ``fwd_credit`` and the revision. Its
reads follow the specification's workload, each drawn from a target, with the
lane credit used in the cycle it arrives and, for comparison, captured in a
flop. A last column has one read in ten from no target, as the testbench's
workload run drew them up to commit ffe00e4. The workload run
(``+test=workload``) offers 3,000 reads and measures the sustained rate over
reads 800 to 2,800, about 22,000 cycles, once all 32 tags are in use.

.. table:: K-mers a cycle from the model with both credits used on arrival

   ============  ==========  ==========  ====================================
   BUFFER_DEPTH  Revision 1  Revision 2  Revision 1, one in ten from no target
   ============  ==========  ==========  ====================================
   4             10.82       9.97        10.91
   5             11.56       11.08       11.70
   6             11.60       11.57       12.22
   ============  ==========  ==========  ====================================

The model figures are from ``make throughput`` on the model as committed with
this document. At depth 6 the workload run gives 11.25 k-mers a cycle in
revision 1 and 11.24 in revision 2, with 31.75 reads in flight on average
in both (``bench_kmers_per_cycle`` and
``bench_reads_in_flight`` of the record run of release 1.3). That is about
0.35 below the model. The intake waited with all 32 tags in use in about a
third of the window's cycles, so the tags set part of the sustained rate.

At depth 5 the model gives revision 2 only 11.08, which leaves no margin, and
an ECO cannot add a buffer entry. ``BUFFER_DEPTH`` is therefore 6, where the
model gives 11.60 for revision 1 and 11.57 for revision 2. Depth 6 also comes
nearest the planned 116,000 cells. Synthesis gives the engine 118,300 cells at
depth 6 and 108,960 at depth 5 (bank 19,277, fabric 25,241 and top 15,951 at
depth 6), as the run record on cells against buffer depth shows.

Configuration
=============

Software loads the engine over APB while it is stopped. The registers are
listed in the port and register interface document, section Registers. A
typical load runs as follows.

#. Write ``CTRL.run`` = 0 and wait for ``STATUS.idle`` = 1.
#. Write ``TABLE_CMD`` with op 3 to clear every table of every bank, and wait
   for ``STATUS.busy`` = 0. Busy rises when the core takes the command and
   falls 261 ``clk`` cycles later, once all four banks have written their 256
   buckets.
#. Write ``POSITION``.
#. For each bucket half, write ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, then
   ``TABLE_CMD`` with op 1. The access ends only when the macro is written.
#. Write ``CTRL.run`` = 1.

For the example above, ``POSITION`` = 0x0011B105 sets P1 = 5, P2[1] = 11 and
leaves the other banks at 1. Writing ``TABLE_DATA_LO`` = 0x0063A790,
``TABLE_DATA_HI`` = 0 and ``TABLE_CMD`` = 0x000109F6 (bucket 0xF6, macro 1,
sub-bank 0, bank 1, op 1) stores the k-mer as class 6 in way 2 and leaves way
3 empty. A table write replaces both ways of a macro, so software builds the
bucket images first. A table read (op 2) returns the word in the data
registers before its access ends.

Position writes and every table command, reads included, are refused unless
the engine is stopped, idle and not busy, and setting ``CTRL.run`` is refused
while a clear is busy. Both rules keep the single-port bucket macros free for
lookups. A table read during traffic would take a macro cycle from a lookup and
turn a hit into a miss, and a start during a clear would look up half-cleared
tables. The top sends each command to the banks as a one-cycle ``cfg_``
request and waits for ``cfg_done``.

Clocking and resets
===================

.. table:: Clocks

   ========  =========  ======  ================================================
   Clock     Frequency  Period  Drives
   ========  =========  ======  ================================================
   ``clk``   1.1 GHz    909 ps  all partitions and the top's core logic
   ``pclk``  100 MHz    10 ns   the APB side of the top, asynchronous to ``clk``
   ========  =========  ======  ================================================

Each partition has one clock tree from its ``clk`` pin. The top's tree drives
the partitions' ``clk`` pins and its own flops, balanced with the partitions'
insertion delays from their timing views, so that registers on partition ports
arrive within the sign-off window of the mean.

The only data crossing between the clocks is the APB handshake, a four-phase
level handshake with held data.

#. The APB side captures address, data and direction at the setup phase and
   raises ``req``.
#. The core synchronizes ``req`` with a ``kse_sync`` (two flops). It acts only
   on a ``req`` that it has seen low since its own reset ended, then raises
   ``ack`` and holds the response.
#. The APB side synchronizes ``ack``, completes the access with
   ``apb_pready`` = 1, and drops ``req``.
#. The core drops ``ack`` when ``req`` falls, and the APB side waits for
   ``ack`` low before it starts the next access.

The APB side also synchronizes the core's reset state, and ends an access
with ``apb_pslverr`` while the core is in reset or when the core enters reset
during the access before it has answered. The reset pins set or clear the APB
side's two synchronizers at any moment of a ``pclk`` cycle, so no flop that
decides the end of an access reads them directly. The core state passes
through one more ``pclk`` flop (``core_running``), which the pin does not
clear. ``presetn`` sets the acknowledge synchronizer, which can then only keep
a request from rising, and the held request loads in every setup cycle until
``req`` rises, with no reset in its enable. The core's held response has no
reset, because an answered read may still be crossing back when a core reset
begins.

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released
through ``kse_reset_sync``: three stages, and behind the third stage one
distribution flop for each part of the reset tree, all cleared by the pin. The
core has six distribution flops, one for the top's own core logic and one for
each partition's synchronous ``rst_n``, and the APB side has one. They load
the third stage on the same edge, so all core logic leaves reset together,
and each is placed beside its loads so that no reset net crosses the die in
one cycle. Since the pin clears them, the tree is asserted at once. They are
released while their input is still the third stage's 0, so the release
cannot upset them. Only the flops of the synchronizers (these and the
``kse_sync`` stages of the APB handshake) have asynchronous resets, because
ASAP7 has no scan flop with one. A clock gate's enable includes the reset, so gated
registers see it. In ``test_mode`` the synchronizers' reset outputs are
bypassed by the ``rst_n`` and ``presetn`` pins.

.. table:: Core reset timing

   =====================================  =====================================
   Edge                                   Reset tree of the core and partitions
   =====================================  =====================================
   ``rst_n`` falls                        asserted at once, and the ports are
                                          closed by the pin
   fourth rising edge after ``rst_n``     released on every branch, so the
   rises                                  fifth edge is the first normal one
   =====================================  =====================================

The release comes one cycle later than with the two-stage synchronizer of the
first layouts, where the third stage itself fed the tree. The APB side's
``apb_rst_n`` follows the same sequence on ``pclk``.

A core reset alone clears every read in flight, every tag, lane, router buffer,
counter touched bit and queue. ``CTRL``, ``POSITION`` and the table data
registers return to their reset values. The bucket tables keep their contents,
because they are SRAM. After the reset the intake takes its next beat as a
first beat, and it takes none until software sets ``CTRL.run``.

An APB reset alone ends the APB side's access and changes no core register.
The APB side stays in reset for at least four ``pclk`` cycles (40 ns) after
``presetn`` rises, while the core needs about three ``clk`` cycles (under 3
ns) to see ``req`` fall and drop ``ack``. The core is therefore ready for the
next access before the APB side can start one.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are ANDed at the port with the
asynchronously asserted core reset, so neither stream moves in any cycle of a
core reset, its first edge included. ``apb_pready`` is ANDed in the same way
with the ``presetn`` pin, so no APB access completes in any cycle of an APB
reset, its first edge included. Partition ports need no such gate, because
both sides of every partition port leave reset on the same edge. The outcome
at each port is listed in the port and register interface document, section
Resets.

Test and scan
=============

.. table:: Modes

   =========  ===========  =============  ==============================
   Mode       ``scan_en``  ``test_mode``  Clocks
   =========  ===========  =============  ==============================
   ``func``   0            0              ``clk`` 909 ps, ``pclk`` 10 ns
   ``shift``  1            1              both 10 ns
   =========  ===========  =============  ==============================

Scan flops are swapped in after the floorplan and stitched by location after
global placement. Each chain holds flops of one clock only and at most 1,000
flops, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable. The chain counts are fixed in ``kse_pkg``.

.. table:: Scan chains

   ===============  ==========================  =================================  ===========================
   Level            Chains                      ``scan_in`` and ``scan_out`` bits  Room at 1,000 flops a chain
   ===============  ==========================  =================================  ===========================
   each bank        5 (``BANK_SCAN_CHAINS``)    bank b at [5b+4:5b]                5,000
   fabric           8 (``FABRIC_SCAN_CHAINS``)  [27:20]                            8,000
   top's own logic  10 (``TOP_SCAN_CHAINS``)    [37:28]                            10,000
   all              38 (``SCAN_CHAINS``)
   ===============  ==========================  =================================  ===========================

One of the top's ten chains holds the ``pclk`` flops of the APB side, and
the other nine hold its ``clk`` flops. The counts follow the buffer depth,
since every router entry is 38 flops. At depth 6 the fabric's stage-one input
buffers alone hold 16 x 6 x 38 = 3,648 flops. The RTL ties every ``scan_out``
low, since the chains exist only after placement.

Memories
========

.. table:: Macros

   ======================  ===============  ===================  =========================
   Macro                   Size             Count                Use
   ======================  ===============  ===================  =========================
   ``fakeram_256x64``      16.72 x 42.0 um  8 a bank, 32 in all  bucket ways, single port,
                                                                 in ``kse_bucket_ram``
   ``fakeregfile_128x64``  8.36 x 33.6 um   4 a bank, 16 in all  counters, read and write
                                                                 ports on ``clk``, in
                                                                 ``kse_counter_ram``
   ======================  ===============  ===================  =========================

The bucket macro's read data appears after the edge that captures the address
and feeds logic directly. The kit gives it a typical view only, so timing
derates it by 10%. Its clock-to-output of 218 ps becomes 240 ps, which leaves
about 600 ps of the cycle for the compare after uncertainty and the capture
flop's setup. Setup and hold at the macro pins are 50 ps. The counter macro
returns the old word when a read meets a write to the same word, which the
bypass relies on. The kit's model of the register file has the wrong ports, so
we write our own simulation models of both macros. The bucket model writes
rather than ORs and holds its output when ``ce_in`` is low. Hold buffering on
about 900 macro inputs a bank is expected, and it is counted in the placed
area.

Floorplan
=========

The outlines are sized from the areas measured on the first routed layouts
(commit 0aec2fc, ``make final-kse_bank final-kse_fabric``, areas from
``scripts/check_floorplan.py``), and ``flow/floorplan/floorplan.py`` prints the
arithmetic below with every run. Utilization counts cells, taps and macros
over the core of the routed database.

A bank holds 6,742 um2 of macros (8 x 702.2 + 4 x 280.9), 3,635 um2 of cells
and 97 um2 of taps, 10,474 um2 in all. At 52% that needs 20,142 um2 of core.
The fabric holds 5,254 um2 of cells and 41 um2 of taps. Its 50% is counted over
the core less the 400 um2 keep-out, where no cell can stand, so it needs
5,295 / 0.5 + 400 = 10,990 um2 of core. Both partitions have the same width,
so that they stack in one column, and each core is rounded up to whole pairs
of rows (0.54 um).

The top is two columns. The west column holds bank N0, the fabric and bank S0
with 3.78 um channels, and the east column holds banks N1 and S1 with an
11.88 um channel between them and a north strip above them for the tag
tracker, the result output and the score pins. A west strip of 19.872 um holds
the intake, lanes and APB side, and the columns are 11.682 um apart. We solve
for the column width that makes the die 1.25 times as wide as it is tall,
which gives 175.29 um, and put it on the 0.432 um placement grid.

.. table:: Outlines

   ==============  ==================  ===========  ==========  ===========
   Level           Outline (um)        Die (um2)    Core (um2)  Utilization
   ==============  ==================  ===========  ==========  ===========
   ``kse_bank``    175.392 x 116.640   20,458       20,168      51.9%
   ``kse_fabric``  175.392 x 64.260    11,271       11,027      49.4%
   ``kse_top``     383.184 x 306.180   117,323
   ==============  ==================  ===========  ==========  ===========

The fabric's utilization in the table is over its core less the keep-out
(47.6% over the whole core), from the routed fabric of the first run at these
outlines. The bank's is the sizing figure, and the routed figures of the
signed-off run are in the README. The die of the top is 19.872 + 2 x 175.392
+ 11.682 + 0.432 = 383.184 um wide and 2 x 116.640 + 64.260 + 2 x 3.780 + 2 x
0.540 = 306.180 um tall, which is 1.251:1.

.. table:: Placement (origin at the south-west corner of the die, um)

   ==========================  ==================  ==================  ===========
   Block                       x                   y                   Orientation
   ==========================  ==================  ==================  ===========
   strip for intake and lanes  0 to 19.872         0 to 306.180
   S0 (``u_bank3``)            19.872 to 195.264   0.540 to 117.180    FS
   fabric (``u_fabric``)       19.872 to 195.264   120.960 to 185.220  N
   N0 (``u_bank0``)            19.872 to 195.264   189.000 to 305.640  N
   S1 (``u_bank2``)            206.946 to 382.338  0.540 to 117.180    S
   N1 (``u_bank1``)            206.946 to 382.338  129.060 to 245.700  FN
   north strip                 206.946 to 382.338  245.700 to 305.640
   keep-out                    117.710 to 137.710  143.090 to 163.090
   ==========================  ==================  ==================  ===========

The fabric's y position is held to a 0.192 um grid, a multiple of the M4 and
M6 pitches, so that its side pins stay on the top's tracks. The east banks
are shifted by half an M3 pitch for the same reason, since they are mirrored.

The chip's process and voltage monitor is a 20 x 20 um keep-out of cells and
M1 to M5, centred at (W/3, H/2) of the die and snapped to the placement site,
which is (127.710, 153.090). That is inside the fabric, at (97.838, 22.130)
to (117.838, 42.130) in the fabric's own frame, with 21.6 um of rows below and
above it. The fabric carries the keep-out as a placement blockage and an M1 to
M5 routing blockage in its own layout. Its fit to the chip's monitor grid is
settled at integration.

The stage-one routers sit east of the keep-out, near all four banks' pins, and
their input buffers extend west above and below the keep-out, where the lane
inputs arrive.

All banks use one abstract with their pins on one long edge near one end. The
orientations (N0 N, S0 FS, N1 FN, S1 S) turn every bank's pins toward the
fabric or toward the column gap, clustered at the column boundary, so the west
column's banks face the routers across 3.78 um and the east column's banks
face them across the 11.682 um gap. Inside a bank the 12 macros sit at the
edge away from the pins, four slices of two bucket RAMs and a counter RAM with
their pin edges toward the sub-bank logic, and the stage-two router sits at
the pin edge.

.. table:: Partition pins

   ==============  =====  =====================================================
   Partition       Pins   Placement
   ==============  =====  =====================================================
   ``kse_bank``    420    south edge from its east end, M3 at every fourth
                          track (0.144 um), 226 to the fabric and 194 to the
                          top
   ``kse_fabric``  1,633  640 ``lane_`` pins on the west edge (M4 and M6),
                          banks N0 and S0 with the scores and control on the
                          north and south edges east of the keep-out (M3),
                          banks N1 and S1 on the east edge (M4 and M6)
   ==============  =====  =====================================================

The outlines, channels, keep-out and pins above are frozen, and each level has
a goal on its die area: bank at most 20,550 um2, fabric at most 11,330 um2 and
top at most 118,500 um2.

Layers and power
================

Banks route and strap on M1 to M5 with supply pins on M5. The fabric uses M1
to M6 with supply pins on M6. The top uses M1 to M7, joins the banks from M6
and the fabric from M7, and has its own supply pins on M7 straps. The top can
therefore route over a bank on M6 and M7 and over the fabric on M7.

The specification allows 2% static IR drop per rail. Because the drops of
the levels add, we share it as 1% for the top's grid and 1% inside each
partition. The drop analysis adds 2.5 mW per ``fakeram_256x64`` and 3 mW per
``fakeregfile_128x64`` (8 x 2.5 + 4 x 3 = 32 mW a bank) to the macros' own
Liberty power. In the clean sign-off run at commit 052ccb2 a bank drew
86.7 mW on the workload, 80.9 mW of it in its SRAM, and the fabric 5.4 mW.

The top's analysis must load each partition's supply pins with that
partition's power, or the top's grid would carry no current where most of it
flows, so the top's grid carries about 352 mW of the block's 361 mW. The top's
M6 straps stand at 2.88 um so that its grid meets its 1% with each
partition's current drawn where the partition draws it (run record on the
top's IR drop).

Budgets
=======

.. table:: Budgets

   ====================  ========================================================
   Item                  Budget
   ====================  ========================================================
   Cells                 top 12,000, fabric 20,000, bank 21,000, 116,000 in all
   Setup                 SS, 0.63 V, 100 C, 909 ps less 25 ps uncertainty, 5% OCV
   Hold                  FF, 8 ps uncertainty, 5% OCV, 50 ps at SRAM pins
   Reads (``s_axis_``)   410 ps input and output delay
   Scores (``m_axis_``)  365 ps input and output delay
   APB                   4 ns each way on ``pclk``
   SLVT                  at most 25% of cells
   Utilization           bank 52%, fabric 50% of the core less the keep-out
   Channels              at most 12 um
   IR drop               1% a level, 2% in all
   Throughput            11 k-mers a cycle
   Latency               14 cycles, 12 planned
   ====================  ========================================================

The external budgets leave the top 884 - 410 = 474 ps from a read pin to its
capture flop, including setup, and the same from a clock edge to
``s_axis_tready`` at its pin. A score output has 884 - 365 = 519 ps, and an APB
path 10 - 4 = 6 ns less uncertainty.

The two one-cycle loops bind setup. The stage-one allocator loop runs from
``fwd_credit`` and the stored requests through qualification, the wavefront,
the credit count and the diagonal update, and the counter loop runs from the
counter macro's read data through the bypass select and the incrementer into
the write register. A lane's send decision starts as late, from
``lane_credit`` through the credit count into the lane register and
``lane_valid``.

Partition port budgets
----------------------

Every partition port is driven from a flop and captured into a flop, except
``fwd_credit`` into the fabric's allocators and ``lane_credit`` into the top's
lanes. On an ordinary port the sender needs its flop, a port buffer and up to
the length of its partition in wire, and a receiving router decodes the route
before its buffer flop. An output delay of 500 ps leaves the sender
909 - 500 - 25 = 384 ps, an input delay of 450 ps leaves the receiver 434 ps,
and 909 - 25 - 384 - 434 = 66 ps remain for the wire across the channel. The
fabric's lane inputs come from the top's lane registers beside its west edge,
with no channel to cross, so they arrive at 400 ps and the routers keep 484
ps for the route decode.

The two credits feed logic directly, so their senders get almost nothing. The
bank drives ``fwd_credit`` from a flop at its pin edge and must reach the pin
within 909 - 754 - 25 = 130 ps of its clock, an output delay of 754 ps. With 40
ps of wire the fabric sees it at an input delay of 170 ps, which leaves the
allocator 909 - 170 - 25 = 714 ps from its pin to its flops. The fabric drives
``lane_credit`` under the same 130 ps (output delay 754 ps), from credit flops
at its west pins. The top's lanes sit across from those pins and take the rest
of the cycle, which is timed at the top level.

.. table:: Partition port budgets (SDC values, ps)

   =============================  ===========================  ===========================
   Ports                          Driving side, output delay   Receiving side, input delay
   =============================  ===========================  ===========================
   ``fwd_credit``                 bank, 754 (pin by 130)       fabric, 170
   ``lane_credit``                fabric, 754 (pin by 130)     top, timed at the top level
   ``lane_valid``, ``lane_flit``  top, timed at the top level  fabric, 400
   all others in ``func``         500                          450
   =============================  ===========================  ===========================

The partitions' ``rst_n`` is one of the others, so its tree inside a partition
must fit in the receiving side's 434 ps.

Every partition output is loaded with 20 fF in its SDC. In the first routed
top (commit 550ac99) the top's nets on partition outputs carried up to 29 fF,
and 95% of them less than 24 fF. With the first 4 fF load the fabric's
``fwd_flit`` outputs reached their pins through 28 to 36 fF of the fabric's
own wire and broke the 320 ps slew limit at the top.

Revision 2
==========

After netlist freeze we take one functional ECO, and both revisions ship. In
revision 2 each of the four stage-one routers in ``kse_fabric`` keeps the last
credit of every output for a read's final k-mer, so that a short read's last
k-mer does not queue behind a hot bank. A request of input i for output o is
qualified when output o holds two or more credits, or exactly one and
``final_pending[4i+o]`` is 1. The credits are those the allocator sees in the
cycle of the grant, so a credit that arrives on ``fwd_credit`` in that cycle
counts.

The final flag, the registered ``final_pending`` bits and the credit counters
all exist in revision 1, so the change needs no new flop. The arriving credit
selects between two prepared terms, so ``fwd_credit`` still drives only a mux
select on its way into the allocator loop. In synthesis the change adds 83
cells to the fabric and no register (25,318 against 25,235). It is patched into
the routed fabric with clock tree and placement frozen, and at most 200
existing cells may move.

The top keeps its revision-1 layout and takes the revision-2 fabric's views
and GDS. The fabric's timing round changes the delays behind its ports, so the
top gets the same timing round under the same rule: it may size cells and add
buffers, keeps every flop and clock cell where it is, and may move at most 200
existing cells. On the layouts of commit dde9531 it sized one buffer, added
two and moved one cell, for the one path from ``u_bank1`` into ``u_fabric``
that the new views took under zero.

The rule applies only where credits are counted (``COUNT_CREDITS`` = 1), which
is the fabric's four routers. The bank's stage-two router counts no credits,
because its sub-bank takes a k-mer in every cycle that it does not block, so
it has no last credit to keep. A final k-mer for a free sub-bank already
leaves the bank's input buffer ahead of older flits for a busy one.
``kse_bank`` is therefore the same master in both revisions, and its
synthesized netlist is identical.

Ordinary k-mers see one credit fewer in revision 2, so it needs a deeper
buffer than revision 1 for the same rate, and an ECO cannot add a buffer entry.
The depth in ``kse_pkg`` was therefore chosen for both revisions, as described
under Throughput. The model's revision-2 column comes from the fabric-only
rule.

.. table:: Revision 2 against revision 1

   ====================================  ============  ============
   Figure                                Revision 1    Revision 2
   ====================================  ============  ============
   model at depth 6, k-mers a cycle      11.60         11.57
   workload run, k-mers a cycle          11.25         11.24
   ``hot_bank``, worst extra wait of a   14            2
   final k-mer in the hot bank (cycles)
   ``hot_bank``, worst extra wait of     0             0
   reads outside the hot bank
   last-credit assertion on ``fwd_``     fires         never fires
   ====================================  ============  ============

The model figures come from ``make throughput``. The workload figures are
``bench_kmers_per_cycle`` of the record run of release 1.3, revision 2 on the
patched sources of ``eco/``. The ``hot_bank`` test runs each of 68 short
reads once on an idle engine and once ahead of a 544-base read of one base
that floods one bank, with each bank hot in turn. In revision 2 a final k-mer
is qualified in every cycle, is granted within three cycles at stage one, and
loses its row at the bank input at most once, so it must finish within four
cycles of its idle time. That holds for a final k-mer for another sub-bank of
the hot bank, which is the case that the bound and the ``hot_bank`` figures
cover. A final k-mer for the flooded sub-bank itself waits behind the flood's
flits of its own bank input (Routers), in both revisions, and has no bound.
Revision 1 misses that bound (52 of 64 reads over it,
from a run by hand with the same test), which is why the test is run on
revision 2 only. The assertion counts each ``fwd_`` link's credits from
``fwd_valid`` and ``fwd_credit`` and fails when an output's last credit goes
to a flit that is not final. It is bound in the fabric's partition bench.

A bench has twelve runs at most, so revision 2's engine bench runs
``+test=hot_bank+drain_timing``: the two tests one after the other in one run,
each from its own power-on reset and with its own watchdog, and the run fails
if a result is left over between them. Revision 1 runs ``drain_timing`` alone.

The partition bench also runs directed last-credit cases (``+last_credit``)
on every input and output of the four stage-one routers, each from reset,
with a second input of the same router setting the output's credit count. The
first case measures two latencies, from a lane to ``fwd_valid`` with credits
to spare (2 cycles) and from a returned credit to ``fwd_valid`` (1 cycle), and
every later case must give them exactly.

.. table:: Directed last-credit cases of the partition bench

   ==================================================  ====================================================
   Case                                                Expected
   ==================================================  ====================================================
   final flit arriving at one credit                   leaves with the free latency
   ordinary flit arriving at one credit                waits, and leaves one cycle after the next credit
   final flit queued behind an ordinary flit, one      the ordinary flit leaves one cycle after the credit,
   credit left, then one credit returned               the final flit in the next cycle
   two ordinary flits in the same case                 the second one waits
   final flit sent from two cycles before to two       leaves one cycle after the flit ahead of it, or with
   cycles after the credit that frees the flit ahead   the free latency, whichever is later
   final flit waiting with no credit behind 0 to 5     leaves one cycle after the first credit returned
   flits for other outputs (each buffer entry)
   ==================================================  ====================================================

ECO provisions
==============

Every level holds spare cells, so that a late fix can be made in metal alone
once the base layers are fixed. The spares are a part of the layout, not of
the logic: the RTL and the synthesized netlists do not hold them.

.. table:: One spare cluster

   ===============  =====  =========================================================
   Cells            Count  Why
   ===============  =====  =========================================================
   ``BUFx2``        2      hold and slew fixes, the most common repair in this design
                           (the top's routed repair and the bank's hold buffers in
                           front of a macro input)
   ``INVx2``        2      polarity, and the select of a mux with ``AO22x1``
   ``NAND2x1``      2      qualifying a valid, an enable or a grant
   ``NOR2x1``       2      the same in the other polarity
   ``AOI21x1``,     1 + 1  an and-or term in one stage, such as a qualified request
   ``OAI21x1``             of an allocator, whose credit rule is such a term
   ``XOR2x1``       1      a key compare, hash or parity bit
   ``AO22x1``       1      a two-input mux with one of the inverters; the kit has
                           no mux cell, and the revision-2 change is a mux select
   ``SDFHx1``       1      one more register bit, as a scan flop so that it can be
                           put on a chain
   ``TIELOx1``,     1 + 1  the cluster's own ties
   ``TIEHIx1``
   ===============  =====  =========================================================

All spares are RVT, since SLVT stays at 0%, and none is of an ``xp`` size,
which the flow does not use. A cluster is 15 cells and 1.604 um2. The inputs
of the NAND2, NOR2 and AOI21 cells go to the high tie and all other inputs to
the low tie, so that each tie carries about half of the cluster's 27 inputs
and a fix finds both constants in the cluster. Every output is left open.

The flop's clock pin is on the clock of the unit beside which it stands, and
the tree builder gives it a leaf like any other flop. A metal-only change
cannot build a clock leaf, so a flop with a tied clock could not be used
without one; on the tree it costs one clock pin of load. Its D, SI and SE pins
are tied low, so it holds 0 after the first edge. The design's flops have no
reset pin (the reset is synchronous, through logic), so a fix that needs reset
takes it through a spare gate on D. The spare flops stand outside the scan
chains: the flops are stitched first, and the spares go in after. A fix that
uses one can thread it into the chain beside it.

The spare gates, the ties and the tie nets are dont_touch from the moment
they go in, so that no repair uses or removes them. The flops are left free
until the tree is built, because the tree builder stops on a dont_touch sink,
and are dont_touch from the step after the tree. Each cell is named
``spare_<level>_<cluster>_<cell><n>``, with ``bank``, ``fabric`` and ``top``
for the levels, and the ties end in ``_tielo`` and ``_tiehi``, so that
``spare_bank_*`` finds every spare of a bank.

.. table:: Spare clusters by level

   ==============  ========================================================  ========  =====  ========
   Level           Beside                                                    Clusters  Cells  um2
   ==============  ========================================================  ========  =====  ========
   ``kse_bank``    each sub-bank's lookup (``u_lookup``) and counter logic   13        195    20.85
                   (``u_counter``), 8; the stage-two router's allocator, 1,
                   and each of its input buffers, 4
   ``kse_fabric``  each stage-one router's allocator, 2 a router, 8; each    24        360    38.49
                   of its input buffers, 16
   ``kse_top``     in the west strip the intake, 1, and each lane, 16; the   23        345    36.89
                   APB side, 1, and the configuration, 1, where placement
                   puts them; in the north strip the tag tracker, 2, and
                   the result unit, 2
   ==============  ========================================================  ========  =====  ========

The cell counts above include the ties, two a cluster. A unit is the placed
cells whose names begin with its instance path, and a cluster stands at the
median place of its unit's cells, a second cluster of one unit 4.32 um above
the first. The placer puts the APB side in the gap between the columns and
the configuration registers in the channel between banks N1 and S1, and
their clusters follow them there; the APB side's flop is on ``pclk``, every
other spare flop on ``clk``. No spare stands in the monitor keep-out or within 2 um of a macro
or partition, since the rows are cut there.

Spares count as cells in utilization, and the outlines, partition pins and
the top's floorplan do not change. The count is what each level's room under
its limit allows, taken from the routed layouts of release 1.1 less a
reserve:

.. table:: Room for spares

   ==============  ==========  =====================================================  ======
   Level           Room (um2)  Reserve (um2)                                          Spares
   ==============  ==========  =====================================================  ======
   ``kse_bank``    51.7        30, for the spread of the repairs                      20.85
   ``kse_fabric``  157.9       116.3: 40.3 for the revision-2 patch, 51 by which the  38.49
                               logic grew with a first plan of 40 clusters, 25 for
                               the spread
   ==============  ==========  =====================================================  ======

The bank's room fits 13 clusters and no more. The top has no utilization
limit, and its strips were sized for 45% at placement. ``flow/floorplan``
holds the plan, and a flow step after global placement puts the clusters in
by query, from the placed cells of each unit. The layout checks hold each
level's final layout, in both revisions, to the plan: the clusters by master
and region, every input tied, every output unloaded, and none in a keep-out or
halo.

Revision 2's patch does not use the spares. It is a change of all layers that
places new cells under its frozen table, its rule of at most 200 moved cells
and its equivalence proof, and the spares are left for a metal-only change
after it. The timing rounds of both revisions size cells and add buffers, and
leave the spares as they are.

Verification
============

The reference model has a functional part, which gives the four result beats
of every read from the tables, P1, P2 and the bases, and a cycle part, which
gives the throughput table under Throughput. Two small Murphi models check the
protocol and the counter pipeline, and ``make model`` runs them outside CI.

Benches of each level
---------------------

Sign-off judges each level by its main bench; an extra bench counts in a
plain run but not at a release. The engine bench (``tb/kse_tb.sv``) is the
main bench of ``kse_top`` and of ``kse_bank``, which it tests where the bank
stands in the engine. From release 1.1 the main bench of ``kse_fabric``, in
both revisions, is the fabric's partition bench (``tb/kse_fabric_tb.sv``):
random traffic from seed 1 and, in revision 2, the directed last-credit cases
of section Revision 2.

The reason is the revision-2 change, which is a contract at the fabric's own
``fwd_`` ports: the last credit of each stage-one output is kept for a read's
final k-mer. The engine bench sees these ports only through the banks, where a
final k-mer held back by one cycle changes no result and at most one cycle of
a read's latency. Five of the thirty mutants that sign-off draws in the
revision-2 fabric, all in the update of ``final_pending``, do only that, so
the engine bench caught 25 of 30 where a release needs 26. The partition bench
drives the fabric's ports directly and checks the last-credit rule on every
``fwd_`` link. Revision 1 has the same bench, without the last-credit cases,
so that both revisions of the partition are judged alike. The engine bench
still runs the fabric as part of ``kse_top``, where its checks are unchanged.

In both revisions the ``seed=1`` run also checks in every cycle, from the
ports, that each stage-one router grants a maximal matching: no input that
holds a flit for an output with a credit is left idle while that output is
idle too. An ordinary flit at an output's last credit is left out, since the
revisions differ there. Two directed phases run among the random ones. One
sends a lone flit on every input and output of the four routers, from reset,
so that it meets each priority diagonal. The other withholds every
``fwd_credit``, before and after a reset taken with all credits spent, and
each output must then send exactly ``BUFFER_DEPTH`` flits.

The fabric's power is that of the partition bench's ``seed=1`` run, over the
whole run (``[power]`` of both fabric configurations); until release 1.1 it was
that of the engine bench's workload run. The run records give both figures.

The read-protocol model follows reads from the stream through the lanes, the
fabric input buffers with their credits, the sub-bank counters, completions,
in-order drains, the joins and the result port, with one rule per message
step and tags, lanes and sub-banks as scalarsets. A message that its
receiver's state does not expect stops the check. It checks that a free tag
owns nothing in the engine, that a drain reads every k-mer of its read, that
results leave in intake order with the right count, that the drain credits
match the drains in flight, and that every read can still leave from every
state.

The counter-pipeline model is one sub-bank's counter port, one rule per clock
cycle, from the counter address register to the write edge. It holds the two
bypass entries, the touched bits, drain reads and zero beats, the clearing of
touched bits and the reuse of a tag. Every read, for an update or a drain,
must see the latest value of its word, a reused tag must start at zero, and a
drain's beats must enter the beat queue in word order.

Each variant in the lower part of the table removes one rule of the design and
must fail. The figures are from ``make model`` and ``make model-mutants`` on
the models as committed with this document, with 4 threads for the models and
one for the variants.

.. table:: Murphi runs

   ===============================  ==========================================  =========  ======  ======
   Run                              Size or change                              States     Time    Result
   ===============================  ==========================================  =========  ======  ======
   read_protocol                    2 tags, 2 lanes, 2 sub-banks, 2 drain         141,292  3.8 s   pass
                                    credits
   read_protocol_credit1            as above with 1 drain credit                  135,244  3.5 s   pass
   counter_pipeline                 2 tags, 1 word, 2 lanes, counters to 3        681,440  6.9 s   pass
   counter_pipeline_words2          2 tags, 2 words, 1 lane, counters to 3      1,222,128  15.1 s  pass
   counter_pipeline_one_bypass      no entry for the last written word              1,341  0.0 s   fails
   counter_pipeline_stale_bypass    last written word held until replaced         198,814  2.7 s   fails
   counter_pipeline_zero_overtakes  zero beat not held behind a read, 2 words       6,673  0.0 s   fails
   read_protocol_open_drain         drain allowed before the last beat                372  0.0 s   fails
   read_protocol_unordered_drain    drain not held to intake order                    497  0.0 s   fails
   ===============================  ==========================================  =========  ======  ======

Every counterexample is a testbench case.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 42 28

   * - Variant
     - Counterexample
     - Test
   * - counter_pipeline_one_bypass
     - Two hits on one word with one idle cycle between. The second read meets
       the first write at one edge and counts from the old word.
     - ``+test=hazards``, same-word hits at spacings of 1 to 4 cycles
   * - counter_pipeline_stale_bypass
     - A hit, the drain of its tag and reuse of the tag with its first hit in
       the same word. The held entry outranks the cleared touched bit.
     - ``+test=reuse``
   * - counter_pipeline_zero_overtakes
     - A tag touched in word 0 only. Its zero beat of word 1 enters the queue
       while the read of word 0 is in flight.
     - ``+test=workload``, where classes 1 to 3 hit word 0 and leave words 1
       to 3 untouched
   * - read_protocol_open_drain
     - The k-mers of a first beat complete before the last beat is accepted,
       so the counts are equal on an open read.
     - A 33-base read with ``s_axis_tvalid`` low for 50 cycles before its last
       beat, not in the testbench at commit 01a2301
   * - read_protocol_unordered_drain
     - A short read completes before an older long one.
     - ``+test=hazards``, long reads into one sub-bank followed by short reads

The models are smaller than the engine, and each leaves out the following.

* The read-protocol model has one router hop instead of two, one entry per
  fabric input, lanes without their pending unit and at most two beats and two
  k-mers a read. A result is one message per sub-bank and one join, not four
  beats through two joins. A sub-bank counts a k-mer and reports it in one
  step, and reads and clears a tag's counter in one step. Larger sizes pass
  but are not part of ``make model``. With ``TAGS`` set to 3 in
  ``read_protocol.m`` the verifier, on 2 threads, explores 5,012,052 states in
  260 s, and with ``SUBBANKS`` set to 3 it explores 438,712 states in 22 s.
* The counter-pipeline model starts at the counter address register, every
  update is a hit, and the beat queue has no limit and no join behind it. The
  size of 2 tags, 2 words and 2 lanes runs out of memory, so it runs as the two
  smaller sizes above. A waiting drain read forces a free counter address
  register after 2 cycles instead of a bubble at the sub-bank input after 4.
  A drain command may arrive in any cycle after the tag's last update has
  reached the write register, and a tag may be reused in the cycle after its
  clear, both earlier than the engine allows. The macro powers up with every
  lane at 3.
* Neither model has resets, configuration or the revision-2 reservation. The
  cycle model and the testbench cover the drain and reverse path at full size.

Writing the models forced the following decisions, which the sections above
state as rules of the design.

#. Every beat of a read but the last carries 32 bases (Reads).
#. A beat's k-mers count as issued when the beat is accepted, before any of
   them can complete, and a read is complete only when its last beat has been
   accepted and the counts are equal (Completion and drain).
#. Drains leave in intake order and reach every sub-bank in that order, and
   every sub-bank answers every drain with exactly four beats in word order,
   so the joins pair beats without a tag.
#. A completion is reported no earlier than the edge that loads the write
   register, and a drain command reaches a sub-bank's queue after its read's
   last completion.
#. The bypass order is the write register, then the word written at the last
   edge, then the touched bit, then the macro, and each bypass entry is valid
   for one cycle only. The touched bit is set with the write register, and the
   model passes also when it is set at the write edge, which is what the RTL
   does while it counts a write still in the pipeline as touching its word.
#. A drain reads a touched word through the same bypass and clears its touched
   bit. An untouched word gives a zero beat without a read, and only once no
   drain read is in flight. The tag is freed only when the read's fourth
   result beat is accepted on ``m_axis_``.
#. A sub-bank's drain queue holds as many commands as the top has drain
   credits, so it never overflows.

The self-checking testbench runs are listed in the design review document
with the findings they cover. The placed and routed figures are in the run
records and the README; an area in the sections above is the plan's estimate
unless the section names the run that measured it.
