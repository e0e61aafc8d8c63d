Clock trees and routing of both levels
======================================

Both levels were taken from detailed placement to GDS with the new stages of
the flow: ``make route-vlane gds-vlane abstract-vlane``, then
``make route-runnel gds-runnel``. Each stage is a script of its own with a
saved database (``7_cts``, ``8_global_route``, ``8_route``, ``final``), and
every stage from the clock tree on repairs and reports the slow and fast
corners together.

Clock trees
-----------

The trees are the tree builder's own, not the scripted trunk and spine of the
plan. Leaves are clustered at 8 sinks within 50 um, and the root wire gets a
buffer every 100 um (lane) or 150 um (chip). The builder gives SRAMs and the
lanes a short tree of their own. On the chip that tree clocked the SRAMs 0.8
to 1.2 ns ahead of the flop mean and the lanes' pins up to 1.2 ns late::

    Clock taps (built tree) core_clk: 3990 flops, arrival 2.534 to 2.705 ns, mean 2.673 ns
      u_core.u_sb_lh_ping.u_macro/A_CLK        1.492 ns, -1.181 ns from the flop mean
      u_core.u_vlane1/clk                      3.871 ns, +1.198 ns from the flop mean

A script step moves every SRAM and lane clock pin that misses the flop mean
by more than 0.1 ns onto a buffer of its own, fed from the register tree's
net whose arrival best meets the flop mean less the macro's own latency
(0.97 ns for a lane at the slow corner, from its timing view). Each choice is
measured and corrected up to four times. After routing the chip's SRAM pins
lay between 0.05 ns ahead of and 0.26 ns behind the flop mean.

Global routing of the chip
--------------------------

The first global route of the chip overflowed by 18,774 in gcells along
every Metal5 strap over the logic, with usage at 11%::

    Metal2          266627         49632           18.61%             1 /  9 / 9141
    Metal4          653026         50380            7.71%             0 /  9 / 9037

The grid joined each Metal5 strap to the Metal1 rail beneath it along its
whole length, so each strap stood on a via array up to 1,958 um long that
closed Metal2 to Metal4 to vertical routes. The connection is now a stack two
cuts wide, and the chip routes with no overflow.

Results
-------

Flow figures are the flow's own extraction with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlane``
     - ``runnel``
   * - Setup WNS, slow (ns)
     - +0.114
     - -2.650 (351 endpoints, TNS -168.3)
   * - Hold WNS, fast (ns)
     - +0.073
     - +0.028
   * - Clock insertion, slow (ns)
     - 1.09 to 1.22
     - 2.70 to 3.03
   * - Flop arrival spread, slow (ns)
     - 0.137
     - 0.326
   * - Global route overflow
     - 0
     - 0 (18,774 before the grid fix)
   * - Router violations
     - 0
     - 0
   * - Design area (um2, macros included)
     - 401,142 (75%)
     - 2,321,972 (65%)
   * - Clock tree, global route, detailed route (min)
     - 0.7, 0.8, 9.3
     - 6.1, 2.7, 28.7

The chip's setup misses come from nets whose extracted load is about 2.5
times the global-route estimate (a 1.2 mm net read 0.154 pF at global
route and 0.382 pF extracted). A repair on the extracted parasitics of the
routed chip, without rerouting, took the worst slack to -0.81 ns with 18
endpoints left, the interrupt output among them.

Not done or not checked: the scripted trunk from the south-west pad, a
repair stage after detailed routing, the slew limit of the SRAM inputs, and
hold-buffer area.

Whole sign-off runs
-------------------

The lane's second whole run passed 27 checks and failed only
``electrical`` and ``record``::

    FAIL  electrical   17 of 19 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL vlane (not signed off): 27 passed; failed: electrical, record

Its figures were setup +0.231 ns, hold +0.086 ns, clock latency 1.16 ns,
skew 0.130 ns, no DRC marker, 0.07% of IR drop and 37.6 mW. Four inputs of
the state memories exceed the macro's slew limit (worst 0.802 ns against
0.595 ns), because hold delay cells drive them.

The chip's first whole run was stopped before its DRC decks had finished.
It passed lock, design, size, placement, bench, coverage, corners,
constrained, exceptions, clocks, sdc, macros and mutants. Every other check
failed or could not run, and ``signoff/pending`` lists each with its figure
and cause. The main causes are a cell and a net of the same name in the
routed netlist, which stopped the netlist checks, the missing repair after
detailed routing, and a chip GDS that merges a newer lane than the abstract
it was routed against. The chip must be rebuilt from the lane before these
figures mean much.
