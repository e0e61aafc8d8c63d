Timing ECO on the routed chip
=============================

This run added the ECO stage (``flow/eco.tcl``) after route repair and made
the final database from its output, ``10_eco.odb``. It started from the
routed chip's ``9_route_repair.odb`` and ``9_route_repair.spef`` of
``15_closure_signoff.rst``. Once route repair and the ECO stage shared their
routed-edit steps (``flow/routed_edit.tcl``), both rounds ran again on the same
database at 8 threads and gave the same sign-off lines. The lane was not rebuilt. You can repeat it with the lane and the
route repair stage held::

    make THREADS=6 build/runnel/final.odb -o build/runnel/9_route_repair.odb \
      -o build/vlane/vlane.lef -o build/vlane/vlane_slow.lib \
      -o build/vlane/vlane_fast.lib -o build/vlane/vlane_typ.lib
    signoff run signoff/runnel.toml --only slack,electrical,clocks -j 6 --out build/eco_check

Cause
-----

Sign-off of the last build left four kinds of miss. Setup failed at the slow
corner (-0.222 ns, 11 endpoints) on paths through single-strength cells that
drive long wires with slews of about 1.7 ns. Setup repair had tried to buffer
those nets and failed (RSZ-0075). Three scan shift paths missed hold by up to
0.10 ns. Route repair balances the core clock's taps on the routed wires,
which comes after the shift-mode hold stage, so nothing repaired those paths
in shift mode again. Four SRAM address pins broke their slew limit (worst
0.780 ns against 0.595 ns) and four pins their load limit of 300 fF (worst
339 fF). Repair on the routed chip reads the extracted wires, but it judges
each net that it changes by wire load models (EST-0027). It therefore saw no
miss on a long net whose extracted load was over the limit.

Fix
---

The stage runs in two rounds, since OpenROAD here times one mode in a
session. A second mode loaded with ``read_sdc -mode`` either merged both sets
of constraints or stopped repair with an assertion. Each round reads the
extracted wires at each corner's RC (capacitance times 1.12 at the slow
corner and 0.88 at the fast one), repairs, legalizes only new and resized
cells, destroys the wires of every touched net, routes those nets
incrementally, repairs antennas, fills and saves.

.. list-table::
   :header-rows: 1

   * - Round
     - Constraints
     - Repairs
     - Nets routed again
   * - ``10_eco_func``
     - functional
     - 5 weak drivers sized up, 8 nets split by a buffer halfway, slew and load, setup, hold (3 buffers)
     - 100
   * - ``10_eco``
     - scan shift
     - hold (13 buffers), slew and load
     - 32

A weak driver is a single-strength cell on a failing setup path whose output
slew exceeds 1 ns. It takes the cell of the same function at strength 4, or
2 where there is none. A split net is one that the mode's report lists over
its slew or load limit on the extracted wires, pads excepted. Both routes
closed with no router violation, and the antenna check passed after one
repair round in the functional round.

Sign-off
--------

Sign-off's slack, electrical and clock groups on the new final database::

    FAIL  electrical   19 of 20 items passed, 54 s
            fail pending/*: nothing fails under the pending row runnel:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 54 s
            fail setup/func/slow_1p08V_125C: -0.19381 ns (at least 0), _34251_/Q to _34311_/D; 2 of 9096 endpoints miss, by 0.2778 ns in all
    FAIL  clocks       13 of 14 items passed, 101 s
            fail pending/*: nothing fails under the pending row runnel:clocks: remove the row
    figures: period_ns=7.407 setup_slack_ns=-0.19381 hold_slack_ns=0.060596

The two failures under ``pending/*`` are rows of ``signoff/pending`` under
which nothing fails any longer. The electrical and clock items all pass. The
output bus meets its window at every corner, 0.003 ns and 0.001 ns closer to
its edges at the slow corner than before the ECO. The run's ``report.json``
gives::

    output_setup/func/slow_1p08V_125C    0.39215 ns (at least 0), _33332_/Q to out_data[0]
    output_hold/func/slow_1p08V_125C     0.10937 ns (at least 0), _33359_/Q to out_data[27]
    output_setup/func/typ_1p20V_25C      0.78611 ns (at least 0), _33337_/Q to out_data[5]
    output_hold/func/typ_1p20V_25C       0.37846 ns (at least 0), _33359_/Q to out_data[27]
    output_setup/func/fast_1p32V_m40C    0.96518 ns (at least 0), _33337_/Q to out_data[5]
    output_hold/func/fast_1p32V_m40C     0.58101 ns (at least 0), _33359_/Q to out_data[27]

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before the ECO
     - First run, without split nets
     - This run
   * - Setup, func, slow (ns)
     - -0.222
     - -0.170
     - -0.194
   * - Setup endpoints missed, func, slow
     - 11
     - 2
     - 2
   * - Setup TNS, func, slow (ns)
     - -1.457
     - -0.230
     - -0.278
   * - Hold, shift, fast (ns)
     - -0.10
     - +0.061
     - +0.061
   * - Hold, worst of every mode and corner (ns)
     - -0.10
     - +0.061
     - +0.061
   * - Slew misses, slow (worst, ns)
     - 4 (0.780)
     - 1 (0.598)
     - 0
   * - Load misses, slow (worst, fF)
     - 4 (339)
     - 3 (339)
     - 0
   * - Load misses, typical (worst, fF)
     - 1 (304)
     - 1 (304)
     - 0

The first run had no split nets. It left ``_34471_/Q`` unchanged at 339 fF,
since repair saw no miss there, and ``A_ADDR[2]`` of the ``hh`` ping buffer
0.002 ns over its limit.

The remaining setup miss runs from ``_34251_`` to ``_34311_`` through about 40
gates, none of which drives a long wire. *Core clock taps on routed wires,
corner parasitics and flat timing* (section Corner parasitics) traces a path
to the same endpoint to the difference between the kit's Liberty, which the
flow reads, and the platform's, which sign-off reads. The flow reads the
functional mode's worst slack after the ECO at -0.480 ns on scaled wires, and
the final stage reads -0.288 ns on nominal wires. Which endpoints those are
was not traced.

Not run
-------

DRC, LVS, antenna, the GDS and the other sign-off groups were not run on this
database, and the GDS, the hand-off views and the supply feed points were not
written again. The split buffers were placed halfway between each driver and
its loads, and legalization in the functional round moved a cell by up to
390 um, which was not traced to its cell. The stage's setup repair does not close the last two
endpoints.
