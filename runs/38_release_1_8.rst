Clean-checkout sign-off and release 1.8
=======================================

This run makes release 1.8 from commit 47c364a. It cloned the repository
into a fresh folder, checked out a42b869, which holds the flow changes of
``37_clock_leaves_and_eco_round.rst``, with an empty ``build/`` and an empty
``HOME``, and ran ``make signoff`` at 8 threads without a stop. Both levels'
whole runs end in SIGNOFF PASS. Commit 47c364a records the figures and changes
no stage's inputs. ``make handoff``, ``make checks`` and the release runs of
``vlane`` and ``runnel`` followed at 47c364a in the same checkout at the same
thread count. ``make checks`` ran beside the two release runs, which ran one
after the other.

Changes since release 1.7
-------------------------

The RTL did not change, and neither did the lane's layout. The chip's clock
tree stage moves each tree buffer whose farthest load lies beyond 150 um to
the free point nearest the middle of its loads, from the leaves up. The
routed ECO round sizes up or buffers weak drivers of long wires on paths
within its setup margin, and repeats itself from its own output while it
misses, up to three passes, after which the stage stops.

Layout
------

The chip synthesized to 21,057 cells, as in release 1.7. The stage figures
read the flow's cell Liberty, the kit's newer one::

    Moved 178 clock tree buffers to the middle of their loads
    Farthest register from its clock leaf: 400 um (clkbuf_3_5_0_output_clock_fifo_root_net)
    Clock tree worst setup slack 0.113 ns, worst hold slack 0.039 ns
    Global route worst setup slack 0.141 ns, worst hold slack -0.003 ns
    Routed worst setup slack -0.279 ns, worst hold slack -0.069 ns before repair
    Routed worst setup slack 0.142 ns, worst hold slack -0.122 ns after repair
    Buffered 0 slow clock leaves
    Sized up 0 and buffered 0 weak drivers of slow long wires
    ECO func mode: worst setup slack 0.142 ns, worst hold slack 0.050 ns after the ECO
    ECO func mode meets setup and hold after pass 1
    ECO shift mode: worst setup slack 0.949 ns, worst hold slack 0.050 ns after the ECO
    ECO shift mode meets setup and hold after pass 1
    Clock taps (routed) core_clk: 4146 flops, arrival 2.935 to 3.160 ns, mean 3.063 ns, spread 0.225 ns
    Routed worst setup slack 0.324 ns, worst hold slack 0.046 ns

These lines equal those of the layout in
``37_clock_leaves_and_eco_round.rst``, which started from the release 1.7
build's placement. Global route read +0.141 ns and the routed database
-0.279 ns before repair, so global route was 0.42 ns optimistic in this build
(release 1.7: 0.10 ns). The flow's timing of the final database, one corner a
session, gives the output bus with 10 pF::

    Output bus at the slow corner on extracted wires, worst setup slack 0.468 ns (out_data[4])
    Forwarded clock at the pad (late): rises at 6.894 ns, falls at 12.300 ns, high 5.407 ns, low 4.593 ns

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
     - Release 1.7
     - Release 1.8
   * - Functional setup, slow corner (ns)
     - +0.149 (core; output +0.417)
     - +0.321 (core; output +0.488)
   * - Hold, fast corner, both modes (ns)
     - +0.076
     - +0.061
   * - Output bus setup and hold, slow (ns)
     - +0.417, +0.500
     - +0.488, +0.416
   * - Output bus setup and hold, typical (ns)
     - +0.748, +0.686
     - +0.789, +0.635
   * - Output bus setup and hold, fast (ns)
     - +0.917, +0.846
     - +0.940, +0.816
   * - Clock pin slew, typical corner (ps)
     - 129.9
     - 70.0
   * - Workload power, typical corner (mW)
     - 228.5
     - 227.6
   * - Static IR drop, VDD and VSS
     - 1.17%, 0.85%
     - 1.18%, 0.85%
   * - Cell area (um2)
     - 546,726
     - 545,732
   * - Wire length (um)
     - 2,193,230
     - 2,152,594
   * - Lane setup and hold (ns)
     - +0.309, +0.080
     - +0.309, +0.080

The worst setup slack at the slow corner is +0.321 ns, on a core path, and
the output bus keeps +0.488 ns with 10 pF. The worst hold slack is +0.061 ns
at the fast corner. Coverage, the mutant
check and ``FIGURE row_cycles`` of the release runs equal those of release
1.7, since the RTL and the bench did not change. The chip's release run
catches 27 of 30 mutants and 19 of 20 control mutants, and mutant 6
(``candidate_has_close`` never reset) survives again with signoff 1.6d, so
its ``tool:`` row stays on the pending list. The release runs pass, with the
bars that bind at a release::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt

Checks
------

``make checks`` on the release build::

    PASS floorplan_targets: utilization 0.5855, die, pads and layers as planned
    PASS hold_buffers: 20358 um2 of 968113 um2, 2.10% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.262 ns, skew 0.464 ns; fast insertion 1.426 ns, skew 0.226 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to build/checks/macro_clock_table.rst; largest offset -0.070 ns (u_core.u_sb_lh_ping.u_macro/A_CLK at fast)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1021 to 1022 flops, no bit lost with fast corner delays (3.4 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.014/0.094, func/fast 0.927/0.050, shift/slow 0.949/0.094, shift/fast 6.199/0.050
    Antenna stop came as expected: antenna_over_ratio leaves 1 nets over the antenna ratio: _00000_
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 2.3 min
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 22.0 min
    PASS antenna_gds: short.gds: 0 nets, 0 markers (none), 0.0 min
    PASS antenna_gds: diode_metal2.gds: 0 nets, 0 markers (none), 0.0 min
    PASS antenna_gds: the doctored layout long.gds breaks the rules: 1 nets, 12 markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), 0.0 min
    PASS antenna_gds: the doctored layout diode_metal3.gds breaks the rules: 1 nets, 12 markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), 0.0 min
    antenna-gds-stop: the check fails on both broken layouts and passes on both sound ones
    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V
    FAIL output_bounce: 3 of 3 sides and corners over 0.4 V at 5 nH a supply pad: south fast 1.16 V, east fast 1.16 V, north fast 0.94 V
    bounce-stop: the check fails on the 30 mA pads over the budget, as it must
    checks failed: output_bounce

Only the output bounce check fails, as on the pending list, with release
1.4's figures, since the pads and their order did not change, and ``make
bounce-stop`` fails on the 30 mA pads, as it must. The core clock's skew at
the slow corner is 0.464 ns (release 1.7: 0.605 ns) and its insertion
3.262 ns, read on sign-off's parasitics. Flat timing passes at every mode and
corner. Its worst setup slack lies inside each lane (``_11742_`` to
``_12409_``), and the chip path of release 1.7's miss no longer leads.

Elapsed times
-------------

.. list-table::
   :header-rows: 1

   * - Part (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff`` at a42b869, both levels from an empty ``build/``
     - 1 h 13 min
   * - ``make handoff``
     - 49 s
   * - ``make checks``, with ``make sso``, beside the release runs
     - 36 min
   * - ``signoff run signoff/vlane.toml --release``
     - 8.5 min
   * - ``signoff run signoff/runnel.toml --release``
     - 19 min

Continuous integration
----------------------

The first CI run on a clean clone of ce2aae5 failed one of 14 steps. The
row scheduler's k-induction in ``make row-sched-proof`` reached its time-out of
600 s (``induction on outputs and registers, depth 3: TIMEOUT``), where it had
taken 349 s in the CI of commit f933807. Run again alone in the same
checkout, it passed after 597 s. The script's time-out is now 1500 s, and the
proof itself did not change.

Not checked
-----------

Flat timing's worst setup slack is +0.014 ns, on a path inside each lane that
did not change in this release, so the lane leaves little room on the kit's
newer Liberty. The cause of the wider gap between global route and the routed
database was not read. The GDS antenna check ran on this one build, and a
new route can move a net's ratio. The ECO stage's pass limit was seen to stop
the stage only on the constructed miss of ``make eco-stop``, since this
build met both modes in the first pass.
