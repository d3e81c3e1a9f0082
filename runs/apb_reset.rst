APB crossing under the reset pins
=================================

Both reset pins clear a synchronizer of the APB side at any moment of a ``pclk`` cycle. In release 1.2 the
flops that decide the end of an access (``ready``, ``apb_pslverr``, ``waiting``, ``request``, the held request
and ``apb_prdata``) read ``u_core_state_sync``'s output directly, and none of them is reset by the core reset.
When ``rst_n`` fell inside their capture windows, some took the old level and some the new. A zero-delay
simulation never shows this, and no constraint bounds it, since sign-off does not judge reconvergence or
reset crossings.

The check
---------

``make check-apb-reset`` synthesizes the APB side, the configuration registers and both reset synchronizers,
connected as in ``kse_top`` (``tests/apb_reset/kse_apb_crossing.sv``), with the levels' register policy and
no clock gates. The layout tool writes the SS corner's SDF with the asynchronous arcs enabled, and every cell
output takes its largest rise and fall delay as a delayed assign (``tests/apb_reset/delay_netlist.py``),
because the kit models' conditional paths match the SDF's conditions poorly. The testbench, run in poppy, writes
``POSITION``, then starts a write or a read of it, and drops ``rst_n`` or ``presetn`` in 2 ps steps from the
edge before the setup phase to 60 ns later, past the end of the access. Each trial starts from a power-on
reset. In the ``-next`` sweeps the access follows the first one without an idle cycle, so the first
acknowledge is still falling when the pin falls.

Each trial checks that the access ends once and ``apb_pready`` rises only in an access phase, that an access
ending without ``apb_pslverr`` made its effect (``POSITION`` took the written value) or returned ``POSITION``'s
value, that ``apb_pslverr`` comes with ``apb_prdata`` = 0, that an APB reset changes no core register and ends
no access after the pin fell (an edge within 100 ps of the fall may still see ``apb_pready``, since the pin
reaches it through one gate), and that the next access is served.

Faults found
------------

On the design of release 1.2, kept as the check's bad case in ``tests/cases/apb_reset``, the core-reset sweeps
fail in 2 ps steps (the testbench prints the first 20 failures of a sweep):

.. code-block:: text

   FAIL core write next offset 8814 ps: write ended without pslverr but POSITION never took its value
   FAIL core read next offset 8814 ps: read ended without pslverr with 00000000 for 00876503
   FAIL core read offset 9668 ps: next access after the reset did not end normally
   FAIL core read offset 39800 ps: pslverr with prdata 00876503

The first two are the split that the fault predicts: ``ready`` took the error branch while ``apb_pslverr``
took the old level. The third leaves ``waiting`` and ``request`` set, so that the next access never ends, and
the fourth ends with an error and the register's value.

The first sweep of the first mend (the ``pclk`` stage alone) found one more fault, in 100 ps steps:

.. code-block:: text

   FAIL core  read offset 29900 ps: read ended without pslverr with 00000000 for 00876503

The read had been answered and its acknowledge was crossing back, so the access ended normally, but the core
reset had cleared the held response (``u_config.response_rdata``) a ``clk`` cycle after the pin fell, long
before the APB side sampled it.

Fixes
-----

- ``u_apb.core_running`` is one more ``pclk`` flop behind ``u_core_state_sync``, which the pin does not
  clear, and every deciding flop reads it. An access during a core reset ends one ``pclk`` cycle later than
  before.
- ``u_config.response_rdata`` and ``response_error`` have no reset.
- ``u_acknowledge_sync`` is set, not cleared, by ``presetn``, and the held request loads in every setup cycle
  until the request rises. Before, the pin could clear the acknowledge while the request and the held words
  read it, so that an APB reset raised a request with some held bits loaded and others not. This fault comes
  from reading the RTL. No sweep showed it on the bad case, where the four APB-reset sweeps pass at 2 ps,
  ``-next`` included, so the check does not cover this part of the fix.

.. table:: Failed trials of 30,001 in each sweep, 2 ps steps

   ==================  ============================  ==========================================
   sweep               release 1.2 (the bad case)    this release (make check-apb-reset)
   ==================  ============================  ==========================================
   core, write         213                           0
   core, read          332                           0
   core, write, next   233                           0
   core, read, next    352                           0
   apb, each of four   0                             0
   ==================  ============================  ==========================================

This release's sweeps ran in the record run of release 1.3 (``make checks`` within ``make signoff
SIGNOFF_FLAGS=--record``, working build, 2026-12-23). The bad case's sweeps ran by hand in its build folder at 3400e58 (``poppy sim`` with the check's own
arguments and ``+step_ps=2``).

Not checked
-----------

The delays are the cells' at SS with pin loads and no wires, and the clocks are ideal, so the windows in which
a pin splits two flops are not those of the routed top. The check shows the class of fault, not its rate. The
core side's own flops also split at the edge a core reset begins, which the check allows, since they are all in
reset one edge later and ``apb_pready`` then reads ``core_running``. Table commands are not swept, because the
crossing carries them in the same way and their effect lies in the banks, which the netlist leaves out.
