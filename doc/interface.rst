===========================
Port and register interface
===========================

The engine meets the chip through two AXI4-Stream ports and an APB3 port.
Reads come in on ``s_axis_`` and results go out on ``m_axis_``, both on the
core clock ``clk``, and software configures the engine over APB on ``pclk``.
Inside, the top talks to one fabric partition and four bank partitions over
ports that are driven from flops and captured into flops, with two exceptions.
The bit layout of reads, k-mers, flits, table words and results is given in
the Specification of the k-mer search engine, sections Reads, Flits and
routing, Sub-bank and Results.

Top level
=========

.. table:: Ports of ``kse_top``

   =================  ===  =====  =====  ===========================================
   Port               Dir  Width  Clock  Use
   =================  ===  =====  =====  ===========================================
   ``clk``            in   1             core clock, 1.1 GHz
   ``rst_n``          in   1      async  core reset, active low, asserted
                                         asynchronously, released through
                                         ``kse_sync``
   ``pclk``           in   1             APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``        in   1      async  APB reset, active low, like ``rst_n``
   ``scan_en``        in   1             1 shifts the scan chains
   ``test_mode``      in   1             1 bypasses the reset synchronizers
   ``scan_in``        in   38            bank b at [5b+4:5b], fabric at [27:20],
                                         top's own at [37:28]
   ``scan_out``       out  38            same map, tied low in the RTL
   ``s_axis_tvalid``  in   1      clk    read beat offered
   ``s_axis_tready``  out  1      clk    read beat taken
   ``s_axis_tdata``   in   64     clk    32 bases, base i at [2i+1:2i]
   ``s_axis_tlast``   in   1      clk    last beat of a read
   ``s_axis_tuser``   in   5      clk    valid bases in the beat minus one
   ``m_axis_tvalid``  out  1      clk    result beat offered
   ``m_axis_tready``  in   1      clk    result beat taken
   ``m_axis_tdata``   out  64     clk    four 16-bit lanes
   ``m_axis_tlast``   out  1      clk    fourth beat of a result
   ``apb_psel``       in   1      pclk   APB3 select
   ``apb_penable``    in   1      pclk   APB3 enable
   ``apb_pwrite``     in   1      pclk   1 for a write
   ``apb_paddr``      in   12     pclk   byte address
   ``apb_pwdata``     in   32     pclk   write data
   ``apb_prdata``     out  32     pclk   read data
   ``apb_pready``     out  1      pclk   access ends
   ``apb_pslverr``    out  1      pclk   access refused or failed
   =================  ===  =====  =====  ===========================================

Read stream
-----------

A beat moves at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. The first beat after reset and the first beat
after a beat with ``s_axis_tlast`` = 1 start a new read. Every beat of a read
except its last must carry 32 bases (``s_axis_tuser`` = 31). The engine
takes every beat but the last as 32 bases, whatever ``s_axis_tuser`` says. On
a read's last beat the bits of ``s_axis_tdata`` above the valid bases are
ignored.

``s_axis_tready`` is 0 while ``CTRL.run`` is 0, while the next beat would
start a read and no tag is free, and while the intake register still holds a
beat that no lane could take. In a core reset the port gate forces it to 0
asynchronously.

A read holds its tag from its first beat until the fourth beat of its result
is taken on ``m_axis_``.

Result stream
-------------

Every read gives exactly one result of four beats, and results leave in the
order their reads' first beats were taken. ``m_axis_tlast`` is 1 on the fourth
beat and 0 on the others. Once ``m_axis_tvalid`` is 1, the beat and its data
stay until the beat is taken, except in a core reset, which drops
``m_axis_tvalid`` at once and discards the result.

APB
---

The APB port follows APB3. The slave takes an access in its setup phase, when
``apb_psel`` is 1, and ``apb_pready`` rises no earlier than the first cycle of
the access phase, so ``apb_penable`` is not read. Every access to a mapped
register crosses into the core clock domain and back, so it takes several
``pclk`` cycles. The number of
wait states is not fixed, and a testbench must not depend on it. A table write
or read holds ``apb_pready`` low until the command is done in the bank. When
``apb_pslverr`` is 1, ``apb_prdata`` is 0 and the access changed nothing. The
one exception is a core reset during the access, described under Where
requests meet. Unused register bits read as 0 and are ignored on write.

``pclk`` may stop between accesses, with ``apb_psel`` at 0. The APB side sees
a core reset and its end only on its own edges. After a core reset that
ended while ``pclk`` was stopped, an access whose setup phase falls on the
second or third ``pclk`` edge after the restart ends with ``apb_pslverr``
and no effect, and later accesses are served.

Registers
=========

Addresses are byte addresses of 32-bit registers. The registers sit in the
core clock domain and take their reset values in a core reset.

.. table:: Register map

   =======  =================  ===========  ===================================
   Address  Name               Access       Purpose
   =======  =================  ===========  ===================================
   0x000    ``CTRL``           RW           start and stop
   0x004    ``STATUS``         RO           idle, busy and tags in use
   0x008    ``POSITION``       RW           routing base positions P1 and P2[b]
   0x010    ``TABLE_DATA_LO``  RW           bucket word [31:0]
   0x014    ``TABLE_DATA_HI``  RW           bucket word [63:32]
   0x018    ``TABLE_CMD``      WO, reads 0  table write, read and clear
   =======  =================  ===========  ===================================

Every other address is unmapped, 0x00C included, as is any address with
``apb_paddr[1:0]`` not 0. An access to an unmapped address ends with
``apb_pslverr`` = 1, and a read returns 0.

.. table:: ``CTRL`` (0x000)

   ======  =======  =====  ====================================================
   Bits    Field    Reset  Meaning
   ======  =======  =====  ====================================================
   [0]     ``run``  0      1 lets the intake take reads, 0 stops it at the next
                           beat
   [31:1]           0      unused
   ======  =======  =====  ====================================================

Writing ``run`` = 1 while ``STATUS.busy`` is 1 is refused, and writing
``run`` = 0 is taken even while busy. After a stop, reads already taken finish
and their results leave.

.. table:: ``STATUS`` (0x004)

   =======  ========  =======================================================
   Bits     Field     Meaning
   =======  ========  =======================================================
   [0]      ``idle``  ``run`` is 0, no tag is in use and nothing is in flight
   [1]      ``busy``  a table command is in progress
   [7:2]              0
   [13:8]   ``tags``  tags in use, 0 to 32
   [31:14]            0
   =======  ========  =======================================================

Only a clear can be seen busy, because a table write or read ends its own
access only when it is done. A write to ``STATUS`` changes nothing and ends
without an error.

.. table:: ``POSITION`` (0x008), reset 0x00111100

   =======  ============  =====  =================================
   Bits     Field         Reset  Meaning
   =======  ============  =====  =================================
   [3:0]    ``p1``        0      stage-one base position P1
   [7:4]                  0      unused
   [11:8]   ``p2_bank0``  1      stage-two base position of bank 0
   [15:12]  ``p2_bank1``  1      stage-two base position of bank 1
   [19:16]  ``p2_bank2``  1      stage-two base position of bank 2
   [23:20]  ``p2_bank3``  1      stage-two base position of bank 3
   [31:24]                0      unused
   =======  ============  =====  =================================

A write is refused unless the engine is stopped, idle and not busy, and it is
also refused when the written value has any P2[b] equal to its P1. A refused
write leaves every field as it was.

.. table:: ``TABLE_DATA_LO`` (0x010) and ``TABLE_DATA_HI`` (0x014)

   =======================  =====  =============================================
   Register                 Reset  Meaning
   =======================  =====  =============================================
   ``TABLE_DATA_LO[31:0]``  0      bucket word [31:0], the lower way of a macro
   ``TABLE_DATA_HI[31:0]``  0      bucket word [63:32], the upper way of a macro
   =======================  =====  =============================================

Both take writes at any time. A table write sends their value, and a table
read replaces it with the word read.

.. table:: ``TABLE_CMD`` (0x018)

   =======  ===========  ================================================
   Bits     Field        Meaning
   =======  ===========  ================================================
   [7:0]    ``bucket``   bucket address
   [8]      ``macro``    0 for ways 0 and 1, 1 for ways 2 and 3
   [10:9]   ``subbank``  sub-bank
   [12:11]  ``bank``     bank
   [15:13]               unused
   [17:16]  ``op``       1 write, 2 read, 3 clear all tables of all banks
   [31:18]               unused
   =======  ===========  ================================================

A write (op 1) stores ``{TABLE_DATA_HI, TABLE_DATA_LO}`` at the addressed
bucket, and its access ends when the macro has been written. A read (op 2)
loads the addressed word into the two data registers before its access ends.
A clear (op 3) ignores the address fields and ends its access at once. Every
bank then writes its 256 buckets with zeros. ``STATUS.busy`` rises when the
core takes the command, before the access ends, and falls 261 ``clk`` cycles
later, once all four banks have reported their buckets written. A clear
leaves the data registers as they were.

.. table:: Refused accesses (``apb_pslverr`` = 1, nothing changes)

   ======================================  ==========================
   Access                                  Refused when
   ======================================  ==========================
   write to ``POSITION`` or ``TABLE_CMD``  ``run`` is 1, or not idle,
                                           or busy
   write to ``POSITION``                   any P2[b] equals P1
   write to ``TABLE_CMD``                  ``op`` is 0
   write to ``CTRL`` with ``run`` = 1      busy
   any access                              unmapped address
   any access                              core in reset, as below
   ======================================  ==========================

A table read is a write to ``TABLE_CMD``, so it is refused under the same
rules as a table write.

Partitions
==========

Partitions are instantiated without parameter overrides, so anything that
differs between banks arrives on ports. Every partition port is driven from a
flop and captured into a flop, except ``fwd_credit`` into the fabric's
allocators and ``lane_credit`` into the top's lanes, which are used in the
cycle they arrive. ``rst_n`` of a partition is synchronous, from one flop in
the top that also resets the top's own core logic. ``scan_out`` is tied low in
the RTL.

.. table:: Ports of ``kse_fabric``

   ================  ===  =====  ==================================================
   Port              Dir  Width  Use
   ================  ===  =====  ==================================================
   ``clk``           in   1      core clock
   ``rst_n``         in   1      synchronous reset
   ``scan_en``       in   1      scan shift
   ``scan_in``       in   8      ``FABRIC_SCAN_CHAINS``
   ``scan_out``      out  8
   ``cfg_p1``        in   4      P1, static while running
   ``lane_valid``    in   16     lane i offers a flit
   ``lane_flit``     in   16x38  lane i at [38i+37:38i]
   ``lane_credit``   out  16     one pulse frees one entry of input buffer i, from
                                 a flop, the cycle after the dequeue, used by
                                 lane i in the cycle it arrives
   ``fwd_valid``     out  16     index 4b+r, bank b from stage-one router r, from
                                 the output registers
   ``fwd_flit``      out  16x38  same index, 38 bits each
   ``fwd_credit``    in   16     credit from input r of bank b at index 4b+r, used
                                 by the allocator in the cycle it arrives
   ``rev_valid``     in   4      result beat from bank b
   ``rev_data``      in   4x64   bank b at [64b+63:64b]
   ``rev_credit``    out  4      one entry of bank b's reverse buffer freed, from a
                                 flop
   ``score_valid``   out  1      summed result beat to the top
   ``score_data``    out  64
   ``score_credit``  in   1      one entry of the top's score buffer freed
   ================  ===  =====  ==================================================

.. table:: Ports of ``kse_bank``

   ===============  ===  =====  ====================================================
   Port             Dir  Width  Use
   ===============  ===  =====  ====================================================
   ``clk``          in   1      core clock
   ``rst_n``        in   1      synchronous reset
   ``scan_en``      in   1      scan shift
   ``scan_in``      in   5      ``BANK_SCAN_CHAINS``
   ``scan_out``     out  5
   ``cfg_p1``       in   4      P1, static while running
   ``cfg_p2``       in   4      this bank's P2, static while running
   ``cfg_valid``    in   1      one-cycle table request
   ``cfg_op``       in   2      ``CFG_OP_WRITE`` (1), ``CFG_OP_READ`` (2),
                                ``CFG_OP_CLEAR`` (3)
   ``cfg_addr``     in   11     {subbank[1:0], macro, bucket[7:0]}
   ``cfg_wdata``    in   64     bucket word for a write
   ``cfg_done``     out  1      one-cycle response, write done, read data valid,
                                or clear finished
   ``cfg_rdata``    out  64     bucket word, valid with ``cfg_done`` after a read
                                and held until the bank's next read
   ``fwd_valid``    in   4      input r from stage-one router r
   ``fwd_flit``     in   4x38   input r at [38r+37:38r]
   ``fwd_credit``   out  4      one entry of input buffer r freed, from a flop,
                                the cycle after the dequeue
   ``rev_valid``    out  1      result beat to the fabric
   ``rev_data``     out  64
   ``rev_credit``   in   1      one entry of the fabric's buffer for this bank freed
   ``drain_valid``  in   1      drain command, the same to all banks
   ``drain_tag``    in   5      tag to drain
   ``cmp_valid``    out  4      sub-bank s finished a k-mer, hit or miss
   ``cmp_tag``      out  4x5    tag of sub-bank s at [5s+4:5s]
   ===============  ===  =====  ====================================================

Transfer rules at the partitions
--------------------------------

A flit on ``lane_`` or ``fwd_`` is sent only against a credit and is always
written into the receiving buffer. The lanes in the top and the stage-one
routers in the fabric each start with ``BUFFER_DEPTH`` credits per buffer
after reset, and each credit pulse returns one. A credit on ``fwd_credit`` may
be spent by the fabric's allocator in the cycle it arrives, and a credit on
``lane_credit`` by its lane in the same way.

Result beats use credits the same way. A bank starts with four credits, one
for each entry of the fabric's reverse buffer for it, and the fabric starts
with four, one for each entry of the top's score buffer. A bank sends the four
beats of each drain in order, beat 0 first, and drains in the order it
received them. The bank and the fabric each send a beat only when every one of
their four inputs has one.
The top keeps four drain credits, so at most four drains are outstanding, and
a drain credit returns when that read's fourth beat is taken on ``m_axis_``.

``cmp_`` has no flow control, and the top takes every completion, up to 16 in
a cycle. ``cfg_`` carries one request at a time. The top raises
``cfg_valid`` for one cycle with ``cfg_op``, ``cfg_addr`` and ``cfg_wdata``,
and waits for ``cfg_done`` before the next request. A clear goes to all four
banks in the same cycle, and ``STATUS.busy`` falls when all four have answered.
``cfg_p1`` and ``cfg_p2`` change only while the engine is stopped and idle.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Two hits on one counter word, 1, 2 or 3 or more read edges apart
     - Each hit is counted exactly once. The second takes its source from the
       pending write, the last write or the macro, as in the specification,
       section Counter update.
   * - Three or more hits on one word in consecutive cycles
     - Each takes the newest valid source, and the word ends one count per hit
       higher, saturating at 65,535.
   * - A hit on a reused tag in a sub-bank that saw no write since the drain
     - Counts from zero. The drain cleared the touched bits, and no bypass
       entry stays valid past its own cycle.
   * - A drain read and a hit read in one sub-bank in one cycle
     - The hit takes the read port and the drain waits. After 4 cycles of
       waiting the sub-bank blocks its stage-two output for one cycle, and the
       drain reads four edges later.
   * - The zero beat of an untouched word while a drain read of an earlier
       word of the same sub-bank is in flight
     - The zero beat waits until the read's beat is in the beat queue, so the
       beats of a drain enter the queue in word order.
   * - A drain read while the sub-bank's beat queue of four has no free entry,
       counting reads in flight
     - The read is not offered until the bank join takes a beat.
   * - A drain read and a counter write of another tag in one cycle
     - Both proceed on the macro's two ports.
   * - A drain read and the last counter write of the same tag
     - They cannot meet. The drain read reaches the macro eight edges after the
       write at the earliest.
   * - Completions of one tag from several sub-banks in one cycle
     - All are counted in that cycle, up to 16.
   * - Several inputs of a router with flits for one output in one cycle
     - One is granted, chosen by the wavefront from the current diagonal, and
       the others wait. Which one wins is free, within the rule that the
       diagonal holds until each stored request on it has been granted once.
   * - Several flits of one input for one output
     - They leave in the order they were written.
   * - A table command or ``POSITION`` write while running, not idle or busy
     - Refused, nothing changes.
   * - ``CTRL.run`` = 1 while a clear is busy
     - Refused, the engine stays stopped.
   * - ``CTRL.run`` = 0 between beats of a read
     - Taken. The read keeps its tag and the rest of it waits, so
       ``STATUS.idle`` stays 0 until ``run`` is set again and the read ends.
   * - A first beat when no tag is free
     - ``s_axis_tready`` stays 0 until a read's fourth result beat is taken.
   * - ``m_axis_tready`` held at 0
     - Result beats wait. Once four reads are draining, further drains wait,
       while counting goes on. When all 32 tags are in use the intake refuses
       first beats, and later beats of reads that hold a tag are still taken
       as lanes allow.
   * - An APB access while the core is in reset
     - Ends with ``apb_pslverr`` and no effect.
   * - The core enters reset during an APB access
     - Ends with ``apb_pslverr``. Registers are at reset values anyway. A
       table write may or may not have reached the SRAM, and a clear stops
       with the tables partly cleared, so software repeats either. An access
       that the core had already answered, with its acknowledge crossing
       back, ends normally instead, its effect made before the reset and a
       read returning the register's value.
   * - An APB access that starts as the core leaves reset
     - An access whose setup phase falls on one of the first five ``pclk``
       edges after ``rst_n`` rises may end with ``apb_pslverr`` and no
       effect. Which outcome occurs is free. Later accesses complete.
   * - ``presetn`` asserted during an APB access that started before it
     - The access is abandoned with no ``apb_pready``. An effect the core had
       already made stays, and the reset itself changes no core register.
   * - An APB access that starts as the APB side leaves reset, its setup
       phase included if it begins while ``presetn`` is still low
     - ``apb_pready`` stays 0 until the APB side has left reset, then the
       access is served normally.

Resets
======

No port takes a transfer while the logic behind it is in reset.

.. table:: Ports in a reset

   ===============  ========================================================
   Port             Behaviour
   ===============  ========================================================
   ``s_axis_``      ``s_axis_tready`` is 0 from the moment ``rst_n`` falls,
                    first edge included. After the reset, ``CTRL.run`` is 0,
                    so no beat is taken until software sets it, and the next
                    beat taken starts a read.
   ``m_axis_``      ``m_axis_tvalid`` is 0 from the moment ``rst_n`` falls.
                    A result being offered is lost, and no result of a read
                    taken before the reset ever leaves.
   APB, core reset  Accesses end with ``apb_pslverr`` as in the table above.
   APB, APB reset   ``apb_pready`` is ANDed with the ``presetn`` pin, so it
                    is 0 from the moment ``presetn`` falls, first edge
                    included, until the APB side has left reset.
   partition ports  All partitions and the top's core logic leave reset on
                    one edge, so no partition port needs a gate.
   ===============  ========================================================

``rst_n`` must stay low for at least four ``clk`` periods and ``presetn`` for
at least one ``pclk`` period. The core's registers take the reset at the
first edge after the pin falls that the reset tree reaches, which the timing
constraints bound to four periods, and the core leaves reset on the fourth
``clk`` edge after ``rst_n`` rises. A core reset clears every read in flight, tag,
lane, router buffer, touched bit and queue, and returns ``CTRL``, ``POSITION`` and the table data registers
to their reset values. The bucket tables keep their contents. A sender that
was in the middle of a read when the core reset must start again at a read
boundary. An APB reset changes no core register and does not disturb the
streams.
