Clean-checkout sign-off and release 1.5
=======================================

This run makes release 1.5 from commit 4a8fbab. It cloned the repository
into a fresh folder, checked out d457397 with an empty ``build/`` and an
empty ``HOME``, and ran ``make signoff`` at 8 threads without a stop. The
lane passed its whole run, and the chip's whole run failed only its clock
slew item. Commit 4a8fbab adds a clock leaf repair to the routed ECO round,
and the same checkout went on at 4a8fbab with ``make signoff``, which rebuilt
the chip from its ECO stage, since the content stamps of the earlier stages
were unchanged. Both whole runs then end in SIGNOFF PASS. ``make checks``,
``make handoff`` and the release runs of ``vlane`` and ``runnel`` followed in
the same checkout at the same thread count, one after the other.

Changes since release 1.4
-------------------------

The scheduler mends the loss of input rows under output back-pressure of
``31_rows_under_hold.rst``. It holds only passes of the newest tile, and
while the holds are released for a waiting level-1 row it starts the lowest
ready level first. The testbench has three new runs, ``duty_hold``,
``slow_output`` and ``slow_output_short_tile``, in the ``[[extra_bench]]``
entry. The lane's RTL did not change, and its layout and figures are those
of release 1.4.

Clock slew
----------

The first whole run of the chip failed one item::

    FAIL  clocks       11 of 13 items passed, 139 s
    slew/func/typ_1p20V_25C | 153.69 ps (at most 150), _36854_/CLK; 3 of 4378 pins over

The leaf buffer ``clkbuf_5_14__f_clock_tap_east_0_net`` stood with the other
leaf buffers of its branch in the channel between ``u_sb_hh_pong`` and
``u_sb_hh_ping``, at y = 575 um, while its five flops sit in the next channel
up, at y = 911 to 915 um and x = 1,552 to 1,794 um. Its wire crosses
``u_sb_hh_ping`` and ``u_sb_lh_pong`` and gave those flops 178 to 189 ps of
slew at the slow corner, where the next worst clock pin has 151 ps. The tree
stage's own repair looks at the slow and fast corners only, against the
Liberty limits, so it did not see the typical-corner bound.

The ECO round of mode ``func`` now finds every register clock pin with more
than 170 ps of slew at the slow corner, about 139 ps at the typical corner,
and gives its net an ``sg13g2_buf_16`` in the middle of the net's sinks. In
this build it buffered that one leaf::

    Buffered clock leaf clknet_5_14__leaf_clock_tap_east_0_net with clock_leaf_1 at 1665.461 915.189 um for 5 sinks
    Added cells: 11, largest distance to a load 153.6 um (clock_leaf_117950)
    ECO func mode: worst setup slack 0.160 ns, worst hold slack 0.050 ns after the ECO

The worst clock pin slew at the typical corner is now 119.81 ps
(``_33605_/CLK``).

Layout
------

The chip synthesized to 21,092 cells against 21,247. The stage figures read
the flow's cell Liberty, the kit's newer one::

    Clock tree worst setup slack 0.069 ns, worst hold slack 0.018 ns
    Global route worst setup slack 0.304 ns, worst hold slack 0.050 ns
    Routed worst setup slack -0.072 ns, worst hold slack -0.083 ns before repair
    Routed worst setup slack 0.160 ns, worst hold slack -0.001 ns after repair
    ECO func mode: worst setup slack 0.160 ns, worst hold slack 0.050 ns after the ECO
    ECO shift mode: worst setup slack 0.918 ns, worst hold slack 0.050 ns after the ECO
    Routed worst setup slack 0.440 ns, worst hold slack 0.051 ns

Global route read +0.304 ns and the routed database -0.072 ns before repair,
so global route was 0.38 ns optimistic in this build, where release 1.4's was
0.32 ns pessimistic. The flow's timing of the final database, one corner a
session, gives the output bus with 10 pF::

    Output bus at the slow corner on extracted wires, worst setup slack 0.380 ns (out_data[2])
    Output bus at the slow corner on extracted wires, worst hold slack 0.492 ns (out_data[10])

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
     - Release 1.4
     - Release 1.5
   * - Functional setup, slow corner (ns)
     - +0.393 (core +0.405)
     - +0.290 (core; output +0.400)
   * - Hold, fast corner, both modes (ns)
     - +0.063
     - +0.058
   * - Output bus setup and hold, slow (ns)
     - +0.393, +0.515
     - +0.400, +0.507
   * - Output bus setup and hold, typical (ns)
     - +0.735, +0.693
     - +0.736, +0.687
   * - Output bus setup and hold, fast (ns)
     - +0.910, +0.847
     - +0.909, +0.844
   * - Clock pin slew, typical corner (ps)
     - not recorded
     - 119.8
   * - Workload power, typical corner (mW)
     - 229.4
     - 229.0
   * - Static IR drop, VDD and VSS
     - 1.16%, 0.83%
     - 1.29%, 0.83%
   * - Cell area (um2)
     - 544,422
     - 543,930
   * - Coverage, lines and branches, own bench
     - 98.5%, 98.0%
     - 98.2%, 97.6%
   * - Mutants, all and control, own bench
     - 90.0%, 95.0%
     - 90.0%, 95.0%
   * - ``FIGURE row_cycles``
     - 170
     - 170

With the extra bench runs, coverage reads 99.3% of lines and 99.1% of
branches, and the mutant check catches 29 of 30 mutants and 20 of 20
control mutants. The one survivor is again mutant 6, ``candidate_has_close``
never reset, which ``make row-sched-proof`` proves equal to the design, now
in 129 s against 8 s before, since the scheduler's selection has more state.
By the design's own bench alone, which binds at a release, mutants 7, 29 and
93 survive as well, as in release 1.4, and the extra runs catch them in the
whole run. The release runs pass, with the bars that bind at a release::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt

Checks
------

``make checks`` on the release build::

    PASS floorplan_targets: utilization 0.5842, die, pads and layers as planned
    PASS hold_buffers: 20900 um2 of 963688 um2, 2.17% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.315 ns, skew 0.489 ns; fast insertion 1.506 ns, skew 0.272 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rel15/build/checks/macro_clock_table.rst; largest offset +0.071 ns (u_core.u_sb_hh_ping.u_macro/A_CLK at slow)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1021 to 1022 flops, no bit lost with fast corner delays (2.4 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.031/0.144, func/fast 0.895/0.050, shift/slow 0.918/0.144, shift/fast 6.162/0.050
    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V

The output bounce check fails as listed on the pending list, with release
1.4's figures, since the pads and their order did not change. ``make
bounce-stop`` fails on the 30 mA pads, as it must. The core clock's
insertion rose from 3.163 to 3.315 ns at the slow corner, 0.185 ns under
the limit.

Elapsed times
-------------

.. list-table::
   :header-rows: 1

   * - Part (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff`` at d457397, both levels from an empty ``build/``
     - 1 h 3 min
   * - of which the lane to GDS
     - 6 min
   * - of which the chip's layout, floorplan to GDS
     - about 43 min
   * - ``make signoff`` at 4a8fbab, the chip from its ECO stage and both whole runs
     - 31 min
   * - of which the chip's whole sign-off
     - 19 min
   * - ``make checks``, with ``make sso``
     - 8 min
   * - ``make handoff``
     - 28 s
   * - ``signoff run signoff/vlane.toml --release``
     - 4 min
   * - ``signoff run signoff/runnel.toml --release``
     - 14 min

Not checked
-----------

The release build was not one uninterrupted ``make signoff`` from an empty
``build/``. Its chip stages up to route repair come from the run at d457397,
whose inputs have the same content at 4a8fbab. Flat timing stays at +0.031
ns inside a lane against the 0.05 ns aim, and the global route correlation
gap is now 0.38 ns with global route optimistic, against the 0.1 ns aim. No
attempt was made on either in this release. The clock leaf repair has been
seen only on this build's one leaf.
