Clean-checkout sign-off and release 1.7
=======================================

This run makes release 1.7 from commit c20fbd6. It cloned the repository
into a fresh folder, checked out 30f543a, which holds the antenna guards of
``35_gds_antenna.rst``, with an empty ``build/`` and an empty ``HOME``, and
ran ``make signoff`` at 8 threads without a stop. Both levels' whole runs
end in SIGNOFF PASS. Commit c20fbd6 adds the documents and records the
figures, and changes no stage's inputs. ``make handoff``, ``make checks`` and
the release runs of ``vlane`` and ``runnel`` followed at c20fbd6 in the same
checkout at the same thread count. ``make checks`` ran beside the two release
runs, which ran one after the other.

Changes since release 1.6
-------------------------

The RTL did not change. Both levels place antenna diodes beside each SRAM
input that no tie cell holds, the lane beside each gate behind its input
ports, and the routed stages give them back to nets that lost them and repair
every net within 10% of the ratio. The lane's abstract gives its pins their
gate area only. ``make antenna-gds`` checks each level's GDS with the metal
inside the SRAMs and the lanes.

Layout
------

The chip synthesized to 21,057 cells, as in release 1.6. The stage figures
read the flow's cell Liberty, the kit's newer one::

    Clock tree worst setup slack 0.110 ns, worst hold slack 0.015 ns
    Global route worst setup slack 0.127 ns, worst hold slack -0.001 ns
    Routed worst setup slack 0.028 ns, worst hold slack -0.047 ns before repair
    Routed worst setup slack 0.063 ns, worst hold slack -0.111 ns after repair
    Buffered clock leaf clknet_5_8_0_clock_tap_east_7_net with clock_leaf_1 at 1443.605 1926.717 um for 5 sinks
    Buffered clock leaf clknet_5_14_0_clock_tap_east_7_net with clock_leaf_2 at 1476.533 2027.817 um for 5 sinks
    Buffered clock leaf clknet_5_15_0_clock_tap_east_7_net with clock_leaf_3 at 1738.043 1949.857 um for 5 sinks
    ECO func mode: worst setup slack -0.023 ns, worst hold slack 0.052 ns after the ECO
    ECO shift mode: worst setup slack 0.948 ns, worst hold slack 0.050 ns after the ECO
    Routed worst setup slack 0.333 ns, worst hold slack 0.053 ns

Global route read +0.127 ns and the routed database +0.028 ns before
repair, so global route was 0.10 ns optimistic in this build (release 1.6:
0.48 ns). The clock leaf repair buffered three leaves. The flow's timing of
the final database, one corner a session, gives the output bus with 10 pF::

    Output bus at the slow corner on extracted wires, worst setup slack 0.397 ns (out_data[5])
    Output bus at the slow corner on extracted wires, worst hold slack 0.483 ns (out_data[8])
    Forwarded clock at the pad (late): rises at 6.760 ns, falls at 12.182 ns, high 5.422 ns, low 4.578 ns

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
     - Release 1.6
     - Release 1.7
   * - Functional setup, slow corner (ns)
     - +0.290 (core; output +0.413)
     - +0.149 (core; output +0.417)
   * - Hold, fast corner, both modes (ns)
     - +0.073
     - +0.076
   * - Output bus setup and hold, slow (ns)
     - +0.413, +0.510
     - +0.417, +0.500
   * - Output bus setup and hold, typical (ns)
     - +0.745, +0.689
     - +0.748, +0.686
   * - Output bus setup and hold, fast (ns)
     - +0.914, +0.845
     - +0.917, +0.846
   * - Clock pin slew, typical corner (ps)
     - 87.0
     - 129.9
   * - Workload power, typical corner (mW)
     - 228.2
     - 228.5
   * - Static IR drop, VDD and VSS
     - 1.13%, 0.85%
     - 1.17%, 0.85%
   * - Cell area (um2)
     - 544,855
     - 546,726
   * - Lane setup and hold (ns)
     - +0.323, +0.064
     - +0.309, +0.080
   * - Nets over the antenna ratio in the GDS, chip and lane
     - 4, 0
     - 0, 0

The worst setup path runs from ``_36544_/Q`` to ``_34456_/D``, and the worst
hold path at the fast corner in functional mode runs into
``u_core.u_sb_lh_pong.u_macro/A_ADDR[1]`` (+0.077 ns). Coverage, the mutant
check and ``FIGURE row_cycles`` are those of release 1.6, since the RTL and
the bench did not change: 99.3% of lines and 99.1% of branches with the
extra bench runs, 29 of 30 mutants and 20 of 20 control mutants, survivor 6,
and 170. The release runs pass, with the bars that bind at a release::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt

Checks
------

``make checks`` on the release build::

    PASS floorplan_targets: utilization 0.5857, die, pads and layers as planned
    PASS hold_buffers: 21011 um2 of 969107 um2, 2.17% (limit 8%), chip and 2 lanes
    FAIL clock_tree: slow insertion 3.431 ns, skew 0.605 ns; fast insertion 1.533 ns, skew 0.326 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rel18/build/checks/macro_clock_table.rst; largest offset -0.084 ns (u_core.u_llbuf.u_macro/A_CLK at slow)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1021 to 1022 flops, no bit lost with fast corner delays (2.1 min)
    FAIL flat_timing: func slow: cut into the lanes' scan inputs not proven (4 of 8 end points); func slow setup -0.023 ns; func fast: cut into the lanes' scan inputs not proven (4 of 8 end points)
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 1.8 min
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 18.9 min
    antenna-gds-stop: the check fails on both broken layouts and passes on both sound ones
    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V
    bounce-stop: the check fails on the 30 mA pads over the budget, as it must
    checks failed: clock_tree flat_timing output_bounce

Three checks fail. The output bounce check fails as on the pending list, with
release 1.4's figures, since the pads and their order did not change, and
``make bounce-stop`` fails on the 30 mA pads, as it must.

The core clock's skew at the slow corner rose from 0.404 to 0.605 ns, 5 ps
over the specification's 0.6 ns, and its insertion from 3.186 to 3.431 ns.
The routed ECO round buffered three clock leaves, where release 1.6's
buffered one. Which sinks set the new skew was not read. The SRAM pins stay
within 0.084 ns of their flops' mean.

Flat timing failed in two ways. Its proof of the cut into the lanes' scan
inputs met the pins of the diodes that the lane now places beside the flops
behind ``scan_in``, four end points that are no scan data pins. Commit
9ab9ae6 counts diode pins apart, since a diode takes no data and has no
timing check, and the script run again from that commit on the same build
fails on its setup figure alone::

    FAIL flat_timing: func slow setup -0.023 ns

That path runs from ``_36544_`` to ``_34456_`` in the chip, the path that
sign-off reads at +0.149 ns with the flow platform's cell Liberty. The flow's
own ECO round, which reads the kit's newer Liberty as this script does, left
the same -0.023 ns (``ECO func mode`` above) and the flow went on. Both
misses stand on the pending list with their figures.

Elapsed times
-------------

.. list-table::
   :header-rows: 1

   * - Part (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff`` at 30f543a, both levels from an empty ``build/``
     - 1 h 12 min
   * - ``make handoff``
     - 35 s
   * - ``make checks``, with ``make sso``, beside the release runs
     - 29 min
   * - ``signoff run signoff/vlane.toml --release``
     - 6.2 min
   * - ``signoff run signoff/runnel.toml --release``
     - 17 min

Not checked
-----------

The chip's setup slack fell from +0.290 to +0.149 ns, and the causes were not
read. No layout attempt was made on the clock skew or the flat timing miss. The GDS antenna check ran on this one build, and a new route can move a
net's ratio. The check ran on the GDS outside ``make checks`` as well, with
the same result. Flat timing and the clock leaf repair are as ``make checks``
and the layout figures above give them.
