Routing of the bank
===================

The bank was routed to GDS at commit 52f7c42 by ``make final-kse_bank KSE_THREADS=6``, and sign-off of that
layout (``build/signoff/full-kse_bank2``) failed three checks that belong to the layout. Thirteen inputs
(``fwd_flit[101]``, ``[103]``, ``[122]`` and ten more) had no port buffer. ``fwd_credit[0]`` missed output
setup at SS by 25.1 ps, and 40 endpoints behind ``fwd_flit[101]`` and ``[103]`` missed hold by up to 44.3 ps.
The router left two M4 spacing markers at a pin of the counter RAM in sub-bank 1.

Port budgets at global route
----------------------------

The SDC counts every port budget from one register, the one nearest the mean clock arrival, which it picks
when it is read after the tree. The global-route stage does not read it again but loads ``4_cts.sdc``, in
which that choice is frozen as ``-reference_pin`` on ``g_subbank[3].u_subbank.u_counter.write_address[4]``.
On global-route wires the trunk above that register came out slow (114 ps in the one stage
``clkbuf_3_2_0_clk`` at SS), and in a replay of the stage its clock arrived at 364 ps at SS, where sign-off
finds a mean of 246 ps on the routed layout. Every budget moved about 70 ps later with it. The repair at
that stage then saw paths like this one, in ``reports/5_1_hold.rpt`` of run 0::

     215.5  215.5   clock network delay (propagated)
              216.7 ^ g_subbank[3].u_subbank.u_counter.write_address[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -19.6   slack (VIOLATED)

That is output hold on ``fwd_credit[2]`` at the fast corner, which sign-off does not see. Repair padded all
four credit outputs with hold buffers (two on ``fwd_credit[0]``) and sized their output buffers down, so the
credit path lost its setup at SS. The same shift made the inputs look later than they are, so their
real hold misses were not seen, and the stage reported +6.2 ps of hold at SS on a netlist that sign-off
timed at -44.3 ps.

The fix is ``flow/hooks/route_ports.tcl``, named as ``PRE_GLOBAL_ROUTE_TCL`` in ``flow/kse_bank/config.mk``.
It routes the nets once, estimates their wires and reads the SDC again, so that the register is picked on
global-route wires before the stage repairs. ``scan_en`` is left free as after the tree. In a replay on
``4_cts.odb`` this moved the fast-corner hold of ``fwd_credit[2]`` from -42.4 to +11.0 ps. The extra route
costs 9 s.

Port buffers
------------

Placement leaves one buffer on every port. Hold repair after the tree put its buffers at the input pins, ahead
of those buffers (``fwd_flit[101]`` drove ``hold5032``, which drove ``input622``). Setup repair at global route
then removed 453 buffers, among them both of these, and rebuilt cones of logic that hung gates and the
``entry_flit`` flops on the ports themselves. ``flow/hooks/cts_post.tcl`` now marks every signal net between
a port and its single buffer as dont_touch before timing repair after the tree. Repair can still size those
buffers, and hold buffers now go behind them. Only the bank's hooks changed. ``post_cts.tcl`` is shared and
is unchanged, but the fabric and the top may need the same marking.

Routing
-------

The router closed with two markers, both on the pin ``wdata_in[13]`` of the counter RAM in sub-bank 1::

    2 at ( 80.89 73.06 ) - ( 80.94 73.10 ): pins or wires hemmed in by obstructions or supply wires

The net came down on M5 inside the 24 nm pin and dropped a via there. Its M4 patch then reached into the RAM,
within 48 nm of the RAM's own VSS strip. In the new run the same net lands its via 138 nm west of the RAM and
runs into the pin on M4, and the router ended with no marker. We made no change for this. The pin was cleared
because the netlist and the routes around it changed, so the hazard stays. Any M4 pin of the RAM that faces
its own supply strip can fail the same way in a later run.

Results
-------

Run 0 is commit 52f7c42. Run 1 is the working tree on commit 4b11fd7 with the three changes above, restarted
at the clock tree from the unchanged placement of run 0, so the partition views for the top are unchanged.
Sign-off figures are from ``build/signoff/full-kse_bank2`` (run 0) and ``build/signoff/check-kse_bank``
(run 1). Flow figures are from ``reports/6_timing.rpt``.

==========================================  ==================  ==================
figure                                      run 0               run 1
==========================================  ==================  ==================
ports without a buffer                      13                  0
output setup, func, SS                      -25.1 ps            +40.4 ps
setup, func, SS                             +45.6 ps            +24.2 ps
hold, func, SS                              -44.3 ps (40 ends)  +27.2 ps
hold, func, TT                              -28.9 ps (39 ends)  +16.5 ps
hold, func, FF                              -20.5 ps (40 ends)  +9.7 ps
output hold, func, FF                       +52.9 ps            +31.1 ps
router markers                              2 (M4 spacing)      0
buffers removed at global route             453                 63
hold buffers added at global route          1,241               403
flow setup at slow, worst                   -58.3 ps            +6.7 ps
flow hold at slow, worst                    -42.7 ps            +26.8 ps
flow hold at fast, worst                    -20.9 ps            +9.5 ps
==========================================  ==================  ==================

``fwd_credit[0]`` is now driven by its flop (``SDFHx4``), an ``INVx3`` and the output buffer alone.

The whole sign-off of run 1 (``build/signoff/full-kse_bank3``) still fails, with 26 checks passing. Two
items are left, and neither comes from the layout. ``gatesim`` fails all 22 runs from a random start, because
the testbench resets at time zero (an assertion at ``kse_score_join.sv:77`` in the fabric fires). ``record`` has no
row for the bank in ``runs/signoff.csv``, which is written after a passing run. The drop on VDD is 0.56%.

Not checked
-----------

The credit flops were not moved toward their pins, since the credit outputs meet with 40.4 ps to spare. The
fabric and the top were not rerun with the port marking, and the top still reads the bank's views of run 0.
These come from the placed database, which did not change.
