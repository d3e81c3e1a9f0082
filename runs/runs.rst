Runs
====

One row per run that decided something. Slack is the worst at the SS corner in the functional mode, in ps;
hold is at the FF corner. Placement rows are read from ``build/LEVEL/reports/placed_func.rpt`` (ideal clocks,
after ``estimate_parasitics -placement``), routed rows from sign-off's ``report.json``. Overflow is global
routing's, DRC the router's markers that sign-off counts, and area the utilization of the core (cells, taps and
macros). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - first placement, depth 4
     - 88bf233
     - kse_bank
     - placement
     - +27.3
     - 0
     - \-
     - \-
     - \-
     - 47.6%
   * - first placement, depth 4
     - 88bf233
     - kse_fabric
     - placement
     - +14.9
     - 0
     - \-
     - \-
     - \-
     - 43.2%
   * - placement, depth 6
     - df49c1a
     - kse_bank
     - placement
     - +22.4
     - 0
     - \-
     - \-
     - \-
     - 47.4%
   * - placement, depth 6
     - df49c1a
     - kse_fabric
     - placement
     - -30.1
     - -134.2
     - \-
     - \-
     - \-
     - 43.4%
   * - first top placement
     - df49c1a
     - kse_top
     - placement
     - -768.3
     - -109,634
     - \-
     - \-
     - \-
     - 83.3%
   * - top, wire values and legalization (top placement record)
     - c9c58c9
     - kse_top
     - placement
     - -181.2
     - -976
     - \-
     - \-
     - \-
     - 83.2%
   * - top, tag return registered
     - 656aa2e
     - kse_top
     - placement
     - -185.1
     - -1,330
     - \-
     - \-
     - \-
     - 83.2%
   * - top, chain ends free in func mode
     - 4b11fd7
     - kse_top
     - placement
     - -260.0
     - -754
     - \-
     - \-
     - \-
     - 83.2%
   * - first routed bank, whole sign-off
     - 52f7c42
     - kse_bank
     - GDS, sign-off FAIL
     - -25.1
     - \-
     - -20.5
     - 0
     - 2
     - 49.5%
   * - bank, port buffers kept, global route timed on its own wires (bank route record)
     - 5926511
     - kse_bank
     - GDS, sign-off FAIL (gatesim, record)
     - +24.2
     - 0
     - +9.7
     - 0
     - 0
     - 48.7%
   * - first routed fabric
     - 5926511
     - kse_fabric
     - GDS, sign-off FAIL (gatesim, record)
     - +16.4
     - 0
     - +6.4
     - 0
     - 0
     - 46.5%
   * - bank rebuilt on a new machine, whole sign-off (SIGNOFF PASS)
     - cff2ac2
     - kse_bank
     - GDS, sign-off
     - +24.2
     - 0
     - +9.7
     - 0
     - 0
     - 48.7%
   * - fabric rebuilt on a new machine, whole sign-off (SIGNOFF PASS)
     - cff2ac2
     - kse_fabric
     - GDS, sign-off
     - +16.4
     - 0
     - +6.4
     - 0
     - 0
     - 46.5%
   * - top on routed views (top placement record, run A)
     - cff2ac2
     - kse_top
     - placement
     - -54.7
     - -102.9
     - \-
     - \-
     - \-
     - 83.2%
   * - top, copies of run and the reset stage (run C)
     - 786053e
     - kse_top
     - placement
     - -103.3
     - -586.5
     - \-
     - \-
     - \-
     - 83.2%
   * - top, setup repair after placement (run D)
     - aa9057e
     - kse_top
     - placement
     - +144.9
     - 0
     - \-
     - \-
     - \-
     - 83.2%
   * - top, first route (top route record)
     - aa9057e
     - kse_top
     - global route failed (GRT-0232)
     - \-
     - \-
     - \-
     - 300,437
     - \-
     - \-
   * - top, route without repair after global route
     - 550ac99
     - kse_top
     - GDS, slack and electrical
     - +38.0
     - 0
     - -7.9
     - 135
     - 0
     - \-
   * - partitions with 20 fF output loads, whole sign-off (SIGNOFF PASS)
     - 6639790
     - kse_bank
     - GDS, sign-off
     - +6.5
     - 0
     - +10.7
     - 0
     - 0
     - 49.0%
   * - partitions with 20 fF output loads, whole sign-off (SIGNOFF PASS)
     - 6639790
     - kse_fabric
     - GDS, sign-off
     - +22.0
     - 0
     - +0.7
     - 0
     - 0
     - 46.9%
   * - top after the timing ECO, tag allocation from the intake
     - 0788f2e
     - kse_top
     - GDS, slack met, 3 pins over slew
     - +30.8
     - 0
     - +3.1
     - \-
     - \-
     - \-
   * - scan outputs buffered at their pins, whole sign-off (SIGNOFF PASS)
     - 0aec2fc
     - kse_bank
     - GDS, sign-off
     - +38.9
     - 0
     - +9.8
     - 0
     - 0
     - 49.0%
   * - new outlines from the routed areas, whole sign-off (SIGNOFF FAIL on gatesim and record)
     - 4001840
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - 955
     - 0
     - 51.6%
   * - new outlines, whole sign-off (SIGNOFF FAIL on record only)
     - ea16172
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - 49.4% less the keep-out
   * - new outlines, reset tree cleared by the pin, sign-off without DRC
     - ea16172
     - kse_top
     - GDS after the timing ECO
     - +4.8
     - 0
     - +11.3
     - 197
     - \-
     - \-
   * - M6 straps at 2.88 um, flow report after the timing ECO
     - dd44928
     - kse_top
     - GDS after the timing ECO
     - +15.4
     - 0
     - +20.1
     - 136
     - \-
     - \-
   * - clean make signoff, whole sign-off (SIGNOFF PASS)
     - 052ccb2
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - 955
     - 0
     - 51.6%
   * - clean make signoff, whole sign-off (SIGNOFF PASS)
     - 052ccb2
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - 49.4% less the keep-out
   * - clean make signoff, whole sign-off (SIGNOFF FAIL: electrical, record; ir open)
     - 052ccb2
     - kse_top
     - GDS, sign-off
     - +0.7
     - 0
     - +12.7
     - 136
     - 0
     - \-
   * - timing ECO with test_mode free, --only electrical,slack,clocks
     - 21bd5ca
     - kse_top
     - GDS after the timing ECO
     - +0.8
     - 0
     - +13.8
     - \-
     - \-
     - \-
   * - mended timing ECO, whole sign-off with --record (SIGNOFF OPEN: ir)
     - 21bd5ca
     - kse_top
     - GDS, sign-off
     - +0.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - revision-2 ECO on the clean run's fabric, whole sign-off with --record (SIGNOFF PASS)
     - bf3b3dd
     - kse_fabric-rev2
     - GDS, sign-off
     - +4.9
     - 0
     - +9.7
     - \-
     - 0
     - 48.0%
   * - revision-2 fabric's views on the mended top, --only slack
     - e06c411
     - kse_top-rev2
     - GDS, sign-off
     - -12.5
     - -12.5
     - +13.4
     - \-
     - \-
     - \-
   * - revision-2 timing round at the top (make eco-rev2-kse_top), flow's own report
     - dde9531
     - kse_top-rev2
     - GDS
     - +6.2
     - 0
     - +20.5
     - \-
     - \-
     - \-
   * - revision-2 top, whole sign-off with --record (SIGNOFF OPEN: ir)
     - 29c72e1
     - kse_top-rev2
     - GDS, sign-off
     - +0.8
     - 0
     - +13.4
     - \-
     - 0
     - \-
   * - release run, whole sign-off with --release (SIGNOFF PASS)
     - ff8d01a
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - \-
     - 0
     - \-
   * - release run, whole sign-off with --release (SIGNOFF PASS)
     - ff8d01a
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - \-
   * - release run, whole sign-off with --release (SIGNOFF FAIL: ir)
     - ff8d01a
     - kse_top
     - GDS, sign-off
     - +0.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - release run, whole sign-off with --release (SIGNOFF FAIL: mutants)
     - ff8d01a
     - kse_fabric-rev2
     - GDS, sign-off
     - +4.9
     - 0
     - +9.7
     - \-
     - 0
     - \-
   * - release run, whole sign-off with --release (SIGNOFF FAIL: ir, levels)
     - ff8d01a
     - kse_top-rev2
     - GDS, sign-off
     - +0.8
     - 0
     - +13.4
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - e800622
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - e800622
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF OPEN: ir)
     - e800622
     - kse_top
     - GDS, sign-off
     - +0.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - e800622
     - kse_fabric-rev2
     - GDS, sign-off
     - +4.9
     - 0
     - +9.7
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF OPEN: ir)
     - e800622
     - kse_top-rev2
     - GDS, sign-off
     - +0.8
     - 0
     - +13.4
     - \-
     - 0
     - \-
   * - clean run of make signoff on a new machine, whole sign-off (SIGNOFF PASS)
     - 5a43cdf
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - \-
     - 0
     - \-
   * - clean run of make signoff on a new machine, whole sign-off (SIGNOFF PASS)
     - 5a43cdf
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - \-
   * - clean run of make signoff on a new machine, whole sign-off (SIGNOFF OPEN: ir)
     - 5a43cdf
     - kse_top
     - GDS, sign-off
     - +0.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - clean run of make signoff on a new machine, whole sign-off (SIGNOFF PASS)
     - 5a43cdf
     - kse_fabric-rev2
     - GDS, sign-off
     - +4.9
     - 0
     - +9.7
     - \-
     - 0
     - \-
   * - clean run of make signoff on a new machine, whole sign-off (SIGNOFF OPEN: ir)
     - 5a43cdf
     - kse_top-rev2
     - GDS, sign-off
     - +0.8
     - 0
     - +13.4
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - aacbe60
     - kse_bank
     - GDS, sign-off
     - +28.9
     - 0
     - +10.8
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - aacbe60
     - kse_fabric
     - GDS, sign-off
     - +26.7
     - 0
     - +8.9
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF OPEN: ir)
     - aacbe60
     - kse_top
     - GDS, sign-off
     - +0.8
     - 0
     - +13.8
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF PASS)
     - aacbe60
     - kse_fabric-rev2
     - GDS, sign-off
     - +4.9
     - 0
     - +9.7
     - \-
     - 0
     - \-
   * - clean run of make signoff, whole sign-off (SIGNOFF OPEN: ir)
     - aacbe60
     - kse_top-rev2
     - GDS, sign-off
     - +0.8
     - 0
     - +13.4
     - \-
     - 0
     - \-
   * - top's routed repair with the cell list and a 6 ps hold margin, slews 10% in hand (--only slack,electrical; FAIL: slew at 2 pins)
     - 95d88f9 and the working tree
     - kse_top
     - ECO
     - +29.5
     - 0
     - +5.2
     - \-
     - \-
     - \-
   * - as above, slews 20% in hand (FAIL: slew at 1 pin)
     - 95d88f9 and the working tree
     - kse_top
     - ECO
     - +17.0
     - 0
     - +5.2
     - \-
     - \-
     - \-
   * - as above, slews 10%, nets over 100 um kept to M6 and M7 (FAIL: slew at 2 pins)
     - 95d88f9 and the working tree
     - kse_top
     - ECO
     - +27.1
     - 0
     - +5.2
     - \-
     - \-
     - \-
   * - no routed repair (FAIL: slew at 3 partition pins)
     - 95d88f9 and the working tree
     - kse_top
     - GDS
     - +29.8
     - 0
     - +2.6
     - \-
     - \-
     - \-
   * - placement slew 30% in hand, routed repair slews 20% (--only slack,electrical; PASS)
     - 1aef665
     - kse_top
     - ECO
     - +11.0
     - 0
     - +4.9
     - \-
     - \-
     - \-
   * - record run of make signoff, whole sign-off (SIGNOFF PASS)
     - 1aef665
     - kse_bank
     - GDS, sign-off
     - +25.6
     - 0
     - +10.0
     - \-
     - 0
     - \-
   * - record run of make signoff, whole sign-off (SIGNOFF PASS)
     - 1aef665
     - kse_fabric
     - GDS, sign-off
     - +22.0
     - 0
     - +8.4
     - \-
     - 0
     - \-
   * - record run of make signoff, whole sign-off (SIGNOFF OPEN: ir)
     - 1aef665
     - kse_top
     - GDS, sign-off
     - +11.0
     - 0
     - +4.9
     - \-
     - 0
     - \-
   * - record run of make signoff, whole sign-off (SIGNOFF FAIL: frozen, except list of release 1.0)
     - 1aef665
     - kse_fabric-rev2
     - GDS, sign-off
     - +9.5
     - 0
     - +9.9
     - \-
     - 0
     - \-
   * - record run of make signoff, whole sign-off (SIGNOFF FAIL: frozen, goals, levels; ir open)
     - 1aef665
     - kse_top-rev2
     - GDS, sign-off
     - +11.0
     - 0
     - +4.9
     - \-
     - 0
     - \-
   * - release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 0c82f95
     - kse_bank
     - GDS, sign-off
     - +25.6
     - 0
     - +10.0
     - \-
     - 0
     - \-
   * - release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 0c82f95
     - kse_fabric
     - GDS, sign-off
     - +22.0
     - 0
     - +8.4
     - \-
     - 0
     - \-
   * - release run of release 1.1, whole sign-off at the release bars (SIGNOFF FAIL: ir, tool: row)
     - 0c82f95
     - kse_top
     - GDS, sign-off
     - +11.0
     - 0
     - +4.9
     - \-
     - 0
     - \-
   * - release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 0c82f95
     - kse_fabric-rev2
     - GDS, sign-off
     - +9.5
     - 0
     - +9.9
     - \-
     - 0
     - \-
   * - release run of release 1.1, whole sign-off at the release bars (SIGNOFF FAIL: ir, frozen, goals, tool: rows)
     - 0c82f95
     - kse_top-rev2
     - GDS, sign-off
     - +11.0
     - 0
     - +4.9
     - \-
     - 0
     - \-
   * - bank trial, ``-few_cells`` on global routes (scratch, slack and electrical only)
     - 2e7cb14
     - kse_bank
     - GDS, sign-off --only
     - +20.9
     - 0
     - -12.0
     - \-
     - \-
     - 51.7%
   * - bank trial, ``-spend_slack`` (scratch, slack and electrical only)
     - 2e7cb14
     - kse_bank
     - GDS, sign-off --only
     - +25.6
     - 0
     - +10.3
     - \-
     - \-
     - 51.7%
   * - bank trial, both (scratch; slew fails at one pin)
     - 2e7cb14
     - kse_bank
     - GDS, sign-off --only
     - +21.5
     - 0
     - +10.0
     - \-
     - \-
     - 51.7%
   * - record run on the ``-spend_slack`` bank, stopped (SIGNOFF FAIL: clocks, parasitics and the netlist checks)
     - a9010f7
     - kse_top
     - GDS, sign-off
     - +20.7
     - 0
     - +4.2
     - \-
     - 0
     - \-
   * - top with the gated group on the tree net (scratch; hold, slew and clock slew fail)
     - a9010f7
     - kse_top
     - GDS, sign-off --only
     - +11.9
     - 0
     - -1.6
     - \-
     - \-
     - \-
   * - bank with ``-few_cells`` and its routed ECO (scratch, slack, electrical and clocks only)
     - 69c8516
     - kse_bank
     - GDS, sign-off --only
     - +20.9
     - 0
     - +10.8
     - \-
     - \-
     - 51.7%
   * - record run (SIGNOFF PASS)
     - 69c8516
     - kse_bank
     - GDS, sign-off
     - +20.9
     - 0
     - +10.8
     - \-
     - 0
     - 51.7%
   * - record run (SIGNOFF PASS)
     - 69c8516
     - kse_fabric
     - GDS, sign-off
     - +22.0
     - 0
     - +8.4
     - \-
     - 0
     - \-
   * - record run (SIGNOFF OPEN: ir)
     - 69c8516
     - kse_top
     - GDS, sign-off
     - +9.9
     - 0
     - +5.1
     - \-
     - 0
     - \-
   * - record run (SIGNOFF PASS)
     - 69c8516
     - kse_fabric-rev2
     - GDS, sign-off
     - +9.5
     - 0
     - +9.9
     - \-
     - 0
     - \-
   * - record run (SIGNOFF OPEN: frozen, goals, ir)
     - 69c8516
     - kse_top-rev2
     - GDS, sign-off
     - +9.9
     - 0
     - +5.1
     - \-
     - 0
     - \-
   * - second release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 97cbdfb
     - kse_bank
     - GDS, sign-off
     - +20.9
     - 0
     - +10.8
     - \-
     - 0
     - 51.7%
   * - second release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 97cbdfb
     - kse_fabric
     - GDS, sign-off
     - +22.0
     - 0
     - +8.4
     - \-
     - 0
     - \-
   * - second release run of release 1.1, whole sign-off at the release bars (SIGNOFF FAIL: ir, tool: row)
     - 97cbdfb
     - kse_top
     - GDS, sign-off
     - +9.9
     - 0
     - +5.1
     - \-
     - 0
     - \-
   * - second release run of release 1.1, whole sign-off at the release bars (SIGNOFF PASS)
     - 97cbdfb
     - kse_fabric-rev2
     - GDS, sign-off
     - +9.5
     - 0
     - +9.9
     - \-
     - 0
     - \-
   * - second release run of release 1.1, whole sign-off at the release bars (SIGNOFF FAIL: ir, frozen, goals, tool: rows)
     - 97cbdfb
     - kse_top-rev2
     - GDS, sign-off
     - +9.9
     - 0
     - +5.1
     - \-
     - 0
     - \-
   * - first spare plan, 40 clusters in the fabric (flow's own report)
     - be86ea2 and uncommitted changes
     - kse_fabric
     - GDS
     - +8.7
     - 0
     - +8.0
     - \-
     - \-
     - 49.6%
   * - spare plan of 0b73418, 13 clusters (routed repair's reading)
     - 0b73418
     - kse_bank
     - GDS, routed repair
     - +2.2
     - 0
     - +10.4
     - \-
     - \-
     - 51.8%
   * - spare plan of 0b73418, 24 clusters (flow's own report)
     - 0b73418
     - kse_fabric
     - GDS
     - +7.1
     - 0
     - +5.8
     - \-
     - \-
     - 49.1%
   * - top with spares, routed repair aiming at 0 (sign-off --only slack,electrical,clocks)
     - 0b73418
     - kse_top
     - GDS, routed repair
     - -11.8
     - -345.9
     - +5.2
     - \-
     - \-
     - \-
   * - top with spares, routed repair aiming 25 ps above setup (sign-off --only slack,electrical,clocks)
     - aee10e9
     - kse_top
     - GDS, routed repair
     - +12.0
     - 0
     - +5.2
     - \-
     - \-
     - \-
   * - release run of release 1.2, whole sign-off at the release bars (SIGNOFF PASS)
     - 98eebc6
     - kse_bank
     - GDS, sign-off
     - +16.8
     - 0
     - +11.1
     - \-
     - 0
     - \-
   * - release run of release 1.2, whole sign-off at the release bars (SIGNOFF PASS)
     - 98eebc6
     - kse_fabric
     - GDS, sign-off
     - +15.7
     - 0
     - +3.5
     - \-
     - 0
     - \-
   * - release run of release 1.2, whole sign-off at the release bars (SIGNOFF FAIL: ir, tool: row)
     - 98eebc6
     - kse_top
     - GDS, sign-off
     - +12.0
     - 0
     - +5.2
     - \-
     - 0
     - \-
   * - release run of release 1.2, whole sign-off at the release bars (SIGNOFF PASS)
     - 98eebc6
     - kse_fabric-rev2
     - GDS, sign-off
     - +8.2
     - 0
     - +8.6
     - \-
     - 0
     - \-
   * - release run of release 1.2, whole sign-off at the release bars (SIGNOFF FAIL: ir, tool: row)
     - 98eebc6
     - kse_top-rev2
     - GDS, sign-off
     - +12.0
     - 0
     - +5.2
     - \-
     - 0
     - \-
   * - record run of release 1.3, whole sign-off (SIGNOFF PASS)
     - 5b223a9
     - kse_bank
     - GDS, sign-off
     - +22.0
     - 0
     - +10.4
     - \-
     - 0
     - 51.7%
   * - record run of release 1.3, whole sign-off (SIGNOFF OPEN: ir, tool: row)
     - 5b223a9
     - kse_top
     - GDS, sign-off
     - +29.6
     - 0
     - +5.2
     - \-
     - 0
     - \-
   * - record run of release 1.3, whole sign-off (SIGNOFF FAIL: frozen and goals stop on a DEF equal to revision 1's)
     - 5b223a9
     - kse_top-rev2
     - GDS, sign-off
     - +28.5
     - 0
     - +5.2
     - \-
     - 0
     - \-
   * - release run of release 1.3, whole sign-off at the release bars (SIGNOFF PASS)
     - 79b2415
     - kse_bank
     - GDS, sign-off
     - +22.0
     - 0
     - +10.4
     - \-
     - 0
     - 51.7%
   * - release run of release 1.3, whole sign-off at the release bars (SIGNOFF PASS)
     - 79b2415
     - kse_fabric
     - GDS, sign-off
     - +15.7
     - 0
     - +3.5
     - \-
     - 0
     - \-
   * - release run of release 1.3, whole sign-off at the release bars (SIGNOFF FAIL: ir, tool: row)
     - 79b2415
     - kse_top
     - GDS, sign-off
     - +29.6
     - 0
     - +5.2
     - \-
     - 0
     - \-
   * - release run of release 1.3, whole sign-off at the release bars (SIGNOFF PASS)
     - 79b2415
     - kse_fabric-rev2
     - GDS, sign-off
     - +8.2
     - 0
     - +8.6
     - \-
     - 0
     - \-
   * - release run of release 1.3, whole sign-off at the release bars (SIGNOFF FAIL: ir, frozen, goals, tool: rows)
     - 79b2415
     - kse_top-rev2
     - GDS, sign-off
     - +28.5
     - 0
     - +5.2
     - \-
     - 0
     - \-

The shift mode met setup with more than 4 ns to spare at every level and in every placement above. The top's
rows move by up to 80 ps between runs with unchanged settings, because its own logic is placed in narrow
strips and channels, so a single run does not show a change smaller than that.
