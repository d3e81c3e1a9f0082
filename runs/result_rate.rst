Result beats of short reads
===========================

The specification limits 16-base reads to one every 4 cycles, by their four result beats. On release 1.2,
300 one-beat reads of 16 bases sent back to back with ``m_axis_tready`` held at 1 left one every 5.00 cycles,
and ``m_axis_`` showed ``BBBL.BBBL.`` in steady state. Reads of 1 to 15 bases and 16-base reads on an empty
table did the same, in both revisions.

Cause and fix
-------------

``kse_bank_join`` took a beat only while ``credits != 0``, and a credit returned on ``rev_credit`` went into
``credit_return`` and only at the next edge into ``credits``. A credit was away five cycles: the join sends at
edge X, the fabric's reverse buffer writes the beat at X+1, the score join takes it and drives ``rev_credit``
from a flop at X+2, the bank captures it at X+3 and counts it at X+4, and the next beat on it leaves at X+5.
Four credits then carry four beats in five cycles. The join now takes a beat while ``credits != 0`` or
``credit_return`` is set, as ``kse_score_join`` already did, so a credit is away four cycles. No other credit
loop of the design has a capture flop that its take ignores (the lanes, the allocators and the score join use
their credit in the cycle it arrives).

The test
--------

``test_short_reads`` of the engine bench runs at the end of the ``latency`` run, since the bench already has the
twelve runs that sign-off allows (``+test=short_reads`` runs it alone). From read 40 on, any read that ends
more than 4 cycles after the one before fails. On release 1.2's join:

.. code-block:: text

   ERROR 16-base reads on an empty table: one read every 5.00 cycles, 259 of 259 reads ended over 4 cycles after the previous

.. table:: Cycles per read, 300 one-beat reads back to back (signoff run --only design,bench on the working tree)

   ===============================  =================  ==============================
   reads                            release 1.2        this release (both revisions)
   ===============================  =================  ==============================
   16 bases, empty table            5.00               4.00
   1 to 15 bases                    5.00               4.00
   16 bases that miss, loaded       5.00               4.00
   16 bases that hit (measured)     5.01               4.46
   ===============================  =================  ==============================

Reads that hit stay above 4 cycles. A drain's zero beats wait until its counter read has put its beat in the
sub-bank's beat queue, which keeps the beats in word order, and nothing covers that read's latency. The
specification, section Throughput, gives the figure.

The existing back-to-back check of the ``latency`` run fails only above 6 cycles between reads, so it could not
catch 5.
