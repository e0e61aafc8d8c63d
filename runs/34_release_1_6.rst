Clean-checkout sign-off and release 1.6
=======================================

This run makes release 1.6 from commit 04ef42d. It cloned the repository
into a fresh folder, checked out 596873d, which holds the mended scheduler,
with an empty ``build/`` and an empty ``HOME``, and ran ``make signoff`` at 8
threads without a stop. Both levels' whole runs end in SIGNOFF PASS. The
same checkout then went on at 63611dd, which adds the bench run
``short_tile_level_increase`` and the documents, with ``make signoff``. The
content stamps of every layout stage were unchanged, so it ran only the two
whole sign-off runs again, and both pass. Commit 04ef42d records their
figures. ``make checks``, ``make handoff`` and the release runs of ``vlane``
and ``runnel`` followed at 04ef42d in the same checkout at the same thread
count, one after the other.

Changes since release 1.5
-------------------------

The scheduler mends the stripes lost at a level count increase after a short
tile of ``33_short_tile_level_rise.rst``. It holds a pass of the newest tile
while the unsent LL stripe of an older tile with fewer levels covers its
stripe's words, also when that tile is short. The testbench has the new run
``short_tile_level_increase`` in the ``[[extra_bench]]`` entry, and ``make
random-frames`` has the draw ``--draw short``. The lane's RTL did not change,
and its layout and figures are those of release 1.5.

Layout
------

The chip synthesized to 21,057 cells against 21,092. The stage figures read
the flow's cell Liberty, the kit's newer one::

    Clock tree worst setup slack 0.068 ns, worst hold slack -0.008 ns
    Global route worst setup slack 0.257 ns, worst hold slack 0.036 ns
    Routed worst setup slack -0.222 ns, worst hold slack -0.005 ns before repair
    Routed worst setup slack 0.221 ns, worst hold slack -0.075 ns after repair
    Buffered clock leaf clknet_5_10__leaf_clock_tap_east_7_net with clock_leaf_1 at 1465.205 2030.391 um for 5 sinks
    ECO func mode: worst setup slack 0.221 ns, worst hold slack 0.039 ns after the ECO
    ECO shift mode: worst setup slack 0.723 ns, worst hold slack 0.050 ns after the ECO
    Routed worst setup slack 0.297 ns, worst hold slack 0.054 ns

Global route read +0.257 ns and the routed database -0.222 ns before repair,
so global route was 0.48 ns optimistic in this build (release 1.5: 0.38 ns).
The clock leaf repair of the routed ECO round buffered one leaf again, a
different one from release 1.5's. The worst register clock pin slew at the
typical corner is 87.0 ps (``_34951_/CLK``), against 119.8 ps. The flow's
timing of the final database, one corner a session, gives the output bus
with 10 pF::

    Output bus at the slow corner on extracted wires, worst setup slack 0.393 ns (out_data[2])
    Output bus at the slow corner on extracted wires, worst hold slack 0.500 ns (out_data[23])
    Forwarded clock at the pad (late): rises at 6.809 ns, falls at 12.232 ns, high 5.423 ns, low 4.577 ns

The picture ``runnel_routed.png`` is this build's merged GDS, drawn by
``flow/layout_picture.py``.

Sign-off
--------

::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS runnel: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Functional setup, slow corner (ns)
     - +0.290 (core; output +0.400)
     - +0.290 (core; output +0.413)
   * - Hold, fast corner, both modes (ns)
     - +0.058
     - +0.073
   * - Output bus setup and hold, slow (ns)
     - +0.400, +0.507
     - +0.413, +0.510
   * - Output bus setup and hold, typical (ns)
     - +0.736, +0.687
     - +0.745, +0.689
   * - Output bus setup and hold, fast (ns)
     - +0.909, +0.844
     - +0.914, +0.845
   * - Clock pin slew, typical corner (ps)
     - 119.8
     - 87.0
   * - Workload power, typical corner (mW)
     - 229.0
     - 228.2
   * - Static IR drop, VDD and VSS
     - 1.29%, 0.83%
     - 1.13%, 0.85%
   * - Cell area (um2)
     - 543,930
     - 544,855
   * - Coverage, lines and branches, own bench
     - 98.2%, 97.6%
     - 98.2%, 97.6%
   * - Mutants, all and control, own bench
     - 90.0%, 95.0%
     - 90.0%, 95.0%
   * - ``FIGURE row_cycles``
     - 170
     - 170

The worst setup path is the LL buffer's read data into a register
(``u_core.u_llbuf.u_macro/B_DOUT[11]`` to ``_36405_/D``), and the worst hold
path at the fast corner runs into the input buffer's address
(``u_core.u_ibuf.u_macro/A_ADDR[1]``). With the extra bench runs, coverage
reads 99.3% of lines and 99.1% of branches, and the mutant check catches 29
of 30 mutants and 20 of 20 control mutants. The one survivor is again mutant
6, ``candidate_has_close`` never reset, which ``make row-sched-proof`` proves
equal to the design. By the design's own bench alone, which binds at a
release, mutants 7, 29 and 93 survive as well, and the extra runs catch
them. The release runs pass, with the bars that bind at a release::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt

Checks
------

``make checks`` on the release build::

    PASS floorplan_targets: utilization 0.5845, die, pads and layers as planned
    PASS hold_buffers: 22433 um2 of 964613 um2, 2.33% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.186 ns, skew 0.404 ns; fast insertion 1.438 ns, skew 0.248 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rel16/build/checks/macro_clock_table.rst; largest offset +0.079 ns (u_core.u_sb_hl_ping.u_macro/A_CLK at slow)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1021 to 1022 flops, no bit lost with fast corner delays (1.8 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.031/0.137, func/fast 0.901/0.050, shift/slow 0.723/0.137, shift/fast 6.027/0.050
    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V

The output bounce check fails as listed on the pending list, with release
1.4's figures, since the pads and their order did not change. ``make
bounce-stop`` fails on the 30 mA pads, as it must. The core clock's
insertion fell from 3.315 to 3.186 ns at the slow corner, and its skew from
0.489 to 0.404 ns.

Elapsed times
-------------

.. list-table::
   :header-rows: 1

   * - Part (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff`` at 596873d, both levels from an empty ``build/``
     - 1 h 3 min
   * - of which the lane to GDS
     - 6 min
   * - of which the chip's layout, floorplan to GDS
     - 38 min
   * - of which the chip's whole sign-off
     - 19 min
   * - ``make signoff`` at 63611dd, both whole runs
     - 25 min
   * - ``make checks``, with ``make sso``
     - 7 min
   * - ``make handoff``
     - 27 s
   * - ``signoff run signoff/vlane.toml --release``
     - 4.7 min
   * - ``signoff run signoff/runnel.toml --release``
     - 14 min

Not checked
-----------

The whole runs that pass at 596873d ran the bench without
``short_tile_level_increase``. The second ``make signoff`` and the release
runs ran it. Flat timing stays at +0.031 ns inside a lane against the 0.05
ns aim, and the global route correlation gap is now 0.48 ns with global
route optimistic, against the 0.1 ns aim. No attempt was made on either in
this release. The clock leaf repair has been seen on one leaf in each of two
builds.
