Outlines at the specification's utilization
===========================================

The first outlines were sized from placed areas grown by 15% for the tree and repair, plus room for five hold
buffers on every macro input. The routed bank of 0aec2fc came out 600 um2 smaller than that estimate, at 49.0%
against the specification's 52%, and the die-area goals of the locked limits now hold every level to its
utilization (bank 20,550 um2, fabric 11,330 um2, top 118,500 um2).

The floorplan generator now starts from the routed areas of 0aec2fc, as ``scripts/check_floorplan.py`` counts
them: 10,474 um2 of cells, taps and macros in the bank and 5,295 um2 of cells and taps in the fabric. The bank's
core is 10,474 / 0.52 = 20,142 um2 and the fabric's 5,295 / 0.5 + 400 = 10,990 um2, because the fabric's 50%
is counted over its core less the monitor keep-out. Solving the top for 1.25:1 with the same channels and west
strip gives a column width of 175.392 um, and the generator prints this arithmetic with every run.

.. table:: Outlines and routed results (ps, SS setup and FF hold from each level's sign-off run)

   ==============  ==================  ============  ==========  ===============  ==============
   level           outline (um)        die (um2)     area        setup / hold     run
   ==============  ==================  ============  ==========  ===============  ==============
   ``kse_bank``    179.280 x 120.960   21,686        49.0%       +38.9 / +9.8     0aec2fc
   ``kse_bank``    175.392 x 116.640   20,458        51.6%       +28.9 / +10.8    4001840
   ``kse_fabric``  179.280 x 63.180    11,327        49.6%       +24.6 / +3.4     0aec2fc
   ``kse_fabric``  175.392 x 64.260    11,271        49.4%       +26.7 / +8.9     ea16172
   ``kse_top``     390.960 x 313.740   122,660                   +5.2 / +8.7      0aec2fc
   ``kse_top``     383.184 x 306.180   117,323                   +4.8 / +11.3     ea16172
   ==============  ==================  ============  ==========  ===============  ==============

The fabric's area is over its core less the keep-out (47.8% and 47.6% over the whole core). The new rows
come from the whole runs ``signoff run signoff/kse_bank.toml`` and ``signoff/kse_fabric.toml`` on the layouts
of ``make final-kse_bank final-kse_fabric`` at commit 4001840 (the fabric's run with the bench of ea16172), and
from ``signoff run signoff/kse_top.toml --only slack,electrical,clocks,crossings`` on the top of ea16172 after
its timing ECO.

The smaller bank left global routing with an overflow of 955 (571 on M2, 375 on M4), the tightest gcell at
(131.1, 114.0) um, where the core's north edge meets the bucket RAMs of the third slice. Detailed routing
cleared it with no violation, and the bank's routing and DRC checks pass. The bank's whole run failed gatesim
from every random start at 0 ns, which came from the reset tree's plain distribution flops of that commit, not
from the outline (row K of the design review table). Both partitions' first runs
also failed record until the new figures were written to ``runs/signoff.csv``.

The top's port skew at FF, which missed the window at 0aec2fc by 3.5 ps, reads 21.4 ps against 45.5 ps on
the new outline, and the reset crossing passes with the three-stage synchronizer. The top's IR drop is in its
own run record.
