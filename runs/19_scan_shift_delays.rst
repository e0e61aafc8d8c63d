Scan shift simulation with routed delays
========================================

This run made the scan shift check (``scripts/checks/scan_shift.py``)
simulate with the routed delays of the fast corner, and ran it on the chip's
final database of ``16_eco.rst``, on the chip's route repair database of
``15_closure_signoff.rst`` (``9_route_repair.odb``), and on the lane's final
database of the same build. No database was rebuilt.

Cause
-----

The check simulated the routed netlists with the kit's cell models, which
carry no delay. Every clock edge then reached every flop at once, in an order
that the simulator chose. Chain 4 of the chip lost one stage at its output
register ``_33360_``, whose clock passes four more buffers than its
neighbour's (the delay buffers that balance the output clock's groups), so
it took the neighbour's new bit in the same edge. Sign-off's shift-mode hold
on that pin is +0.143 ns at the fast corner. The check without delays still
loses that stage on the ECO database::

    FAIL scan_shift: 1 of 10 chains lose bits; first: runnel chain 4 pix_data[4] to out_data[4], 999 flops: 163 of 302 bits lost, the first in cycle 999, 0 unknown, the output follows the input after 998 flops

Fix
---

The check now writes an SDF of each level with OpenSTA (``scan_sdf.tcl``) from
the kit's fast Liberty, the netlists as the simulation reads them, and the
parasitics extracted beside each database with their capacitance scaled by
0.88, as sign-off scales its own. The fast corner was chosen because hold in
shift mode is tightest there. Each delay takes its early figure. The SDF is
rewritten into the part that Icarus reads, as the check's README describes,
and annotated with ``$sdf_annotate`` in a bench compiled with ``-gspecify``
and ``-ginterconnect``. Every logic cell of the kit has a specify block, so
no model had to change.

The first version annotated every cell and put each net's wire delays on its
driver as a mean over the loads. The chip's simulation took 27 minutes, and
the spread that the mean hid reached 0.206 ns on a branch of the output
clock's tree. The check now simulates only the cells that can reach a chain
in shift mode, ties every scan flop's ``D`` to 0, and places each wire delay
exactly, on the driver's paths, the load's paths or as ``INTERCONNECT`` into a
flop pin. On the chip 190 wires of at most 1 ps are left out (ports and the
lanes' edges).

The check was seen to fail on a lane SDF in which
``tests/faults/late_leaf_clock.py`` had added 1.5 ns to the leaf clock buffer
``clkbuf_leaf_197_clk_regs``, and on a truncated SDF, which it cannot read.

Results
-------

``python3 scripts/checks/scan_shift.py`` on the final databases, in 6.2
minutes::

    runnel: 13963 instances annotated, 21998 paths, 32069 outside the chains' cone, 0 SRAMs with their model's delay; left out 136006 timing checks and 16019 conditional paths; 14058 wire delays added to paths, 23746 kept as INTERCONNECT, 190 left out (largest 1 ps)
    runnel: outputs change 2.670 to 3.050 ns after the clock edge, 336 s
    runnel: chain 4 pix_data[4] to out_data[4], 999 flops: 302 bits, none lost
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 999 to 1000 flops, no bit lost with fast corner delays (6.2 min)

An OpenSTA session on the same netlists, Liberty and scaled parasitics, with
``constraints/runnel_shift.sdc``, gives the hold of the register that lost its
stage without delays. Its clock passes ``output_clock_delay_70`` to ``_73``,
and its neighbour's bit still arrives after the edge::

    Startpoint: _33359_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: _33360_ (rising edge-triggered flip-flop clocked by core_clk)
               1.456   data required time
              -1.586   data arrival time
               0.130   slack (MET)

On the route repair database, whose shift-mode hold the ECO stage had not yet
repaired, the chip's eight chains also shift without a lost bit::

    PASS scan_shift: runnel 8 chains of 999 to 1000 flops, no bit lost with fast corner delays (6.5 min)

.. list-table::
   :header-rows: 1

   * - Figure
     - Without delays
     - Routed delays, every cell
     - Routed delays, chains' cone
   * - Chip chains without a lost bit
     - 7 of 8
     - 8 of 8
     - 8 of 8
   * - Lane chains without a lost bit
     - 2 of 2
     - 2 of 2
     - 2 of 2
   * - Chip outputs after the clock edge (ns)
     - 0
     - 2.62 to 3.13
     - 2.67 to 3.05
   * - Chip instances simulated
     - 91,949
     - 91,949
     - 8,339
   * - Whole check (min)
     - 2.2
     - 29.4
     - 6.2

The first two columns are on the ECO database as well. The column with every
cell used the mean wire delays on the drivers.

Not checked, and what failed
----------------------------

Icarus performs no timing check, so the flops sample with zero setup and
hold, and the simulation is rounded to the models' 10 ps. The scan flop's
hold on ``SCD`` in the kit's fast Liberty is about -0.10 ns, so the
simulation is stricter than the flop there. Only the fast corner's early
delays were simulated. The kit's Liberty is revision 0.1.4, while sign-off
reads 0.1.3. The lane was not rebuilt, and the chip's whole sign-off run with
the ECO stage has not been made.
