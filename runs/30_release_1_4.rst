Clean-checkout sign-off and release 1.4
=======================================

This run makes release 1.4 from commit dc8ea67. It cloned the repository
into a fresh folder, checked out dc8ea67 with an empty ``build/`` and an
empty ``HOME``, and ran ``make signoff`` at 8 threads without a stop. Once it
had written both levels' figures, ``make checks``, ``make handoff`` and the
release runs of ``vlane`` and ``runnel`` ran in the same checkout at the same
thread count, one after the other. Both whole runs and both release runs end
in SIGNOFF PASS. ``make checks`` failed the floorplan check and, as listed on
the pending list, the output bounce check. The floorplan check's failure was
the check's own, and commit 32f51f3 mends it. Run again at that commit on the
same build, it passes.

Changes since release 1.3
-------------------------

The RTL mends the five faults of ``29_rtl_faults.rst``. The scheduler holds
more passes for unsent stripes and releases every hold while an input row
waits, the assembler reports its LL stripes and next buffers to the
scheduler, the LL copy reads nothing for an aborted row, and a stripe that
opens in the cycle its buffer is freed keeps the buffer. The chip's RTL now
instantiates the sg13g2_IOPadOut16mA pads on ``out_data``, ``out_valid``,
``out_start`` and ``out_clk_fwd`` that release 1.3 swapped in by an ECO, so
the chip is laid out with them from its floorplan on, and ``make signoff``
builds and signs off two levels again. The ECO's patch and scripts stay in
the tree outside the build and CI. They run at commit 8ea37ed.

Layout
------

The lane's RTL did not change, and its layout has release 1.3's figures. The
chip synthesized to 21,247 cells against 20,194, for the scheduler's new
comparisons and the assembler's new registers. The stage figures read the
flow's cell Liberty, the kit's newer one::

    Clock tree worst setup slack 0.058 ns, worst hold slack 0.029 ns
    Global route worst setup slack -0.110 ns, worst hold slack 0.050 ns
    Routed worst setup slack 0.208 ns, worst hold slack -0.077 ns before repair
    Routed worst setup slack 0.212 ns, worst hold slack -0.010 ns after repair
    ECO func mode: worst setup slack 0.212 ns, worst hold slack 0.051 ns after the ECO
    Added cells: 10, largest distance to a load 369.3 um (eco_split_117946)
    ECO shift mode: worst setup slack 1.054 ns, worst hold slack 0.051 ns after the ECO
    Routed worst setup slack 0.395 ns, worst hold slack 0.031 ns

Global route read -0.110 ns and the routed database +0.208 ns before repair,
so routing came out 0.32 ns better than global route predicted, where
release 1.3's came out 0.65 ns worse. The flow's timing of the final
database, one corner a session, gives the output bus and the forwarded
clock at its pad, with 10 pF::

    Output bus at the slow corner on extracted wires, worst setup slack 0.373 ns (out_data[3])
    Output bus at the slow corner on extracted wires, worst hold slack 0.498 ns (out_data[8])
    slow  Forwarded clock at the pad (late): rises at 6.795 ns, falls at 12.216 ns, high 5.421 ns, low 4.579 ns
    typ   Forwarded clock at the pad (late): rises at 4.194 ns, falls at 9.286 ns, high 5.092 ns, low 4.908 ns
    fast  Forwarded clock at the pad (late): rises at 2.883 ns, falls at 7.842 ns, high 4.959 ns, low 5.041 ns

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
     - Release 1.3 (chip, or ECO for the pads)
     - Release 1.4
   * - Functional setup, slow corner (ns)
     - +0.348
     - +0.393 (output setup of ``out_data[3]``; core +0.405)
   * - Hold, fast corner, both modes (ns)
     - +0.058
     - +0.063
   * - Output bus setup and hold, slow (ns)
     - +0.378, +0.531
     - +0.393, +0.515
   * - Output bus setup and hold, typical (ns)
     - +0.720, +0.700
     - +0.735, +0.693
   * - Output bus setup and hold, fast (ns)
     - +0.898, +0.852
     - +0.910, +0.847
   * - Workload power, typical corner (mW)
     - 229.1
     - 229.4
   * - Static IR drop, VDD and VSS
     - 1.21%, 0.85%
     - 1.16%, 0.83%
   * - Cell area (um2)
     - 531,133
     - 544,422
   * - Coverage, lines and branches, own bench
     - 98.5%, 98.1%
     - 98.5%, 98.0%
   * - Mutants, all and control, own bench
     - 93.3%, 95.0%
     - 90.0%, 95.0%
   * - ``FIGURE row_cycles``
     - 176
     - 170

With the extra bench runs, coverage reads 99.3% of lines and 99.1% of
branches, and the mutant check catches 29 of 30 mutants and 20 of 20
control mutants. The one survivor is mutant 6, ``candidate_has_close``
never reset, which ``make row-sched-proof`` proves equal to the design. By
the design's own bench alone, which binds at a release, mutants 7, 29 and 93
survive as well (an LL row end at level 1, the short-tile mark of bank 2, and
the stripe open's reset of ``slot_low_done``). In the whole run the extra
runs catch them, ``short_tile_gap`` mutants 7 and 93 and ``level_increase``
mutant 29.
The release runs pass, with the bars that bind at a release::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt

Checks
------

``make checks`` on the release build::

    FAIL floorplan_targets: 1 misses, utilization 0.5844; first: die side 2599.0 um, rule gives 2602.2 um (allowance 10.0 um)
    PASS hold_buffers: 20361 um2 of 964179 um2, 2.11% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.163 ns, skew 0.444 ns; fast insertion 1.399 ns, skew 0.234 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rel14/build/checks/macro_clock_table.rst; largest offset -0.068 ns (u_core.u_ibuf.u_macro/B_CLK at slow)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1021 to 1022 flops, no bit lost with fast corner delays (1.7 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.031/0.092, func/fast 0.897/0.051, shift/slow 1.054/0.092, shift/fast 6.247/0.051
    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V

The floorplan check took the area at RTL freeze from the current synthesized
netlists, which the new RTL made 1.1% larger, and so read a rule of 2,602.2
um against the die of 2,599.0 um that RTL freeze fixed. Commit 32f51f3 gives
the check the area at freeze (1,895,093 um2, commit 270087d) as a constant.
On the same build it then reads::

    synthesized cells and SRAMs at RTL freeze 1895093 um2 fill 0.5271 of the core; now 1916599 um2, 0.5331
    pass: die side 2599.0 um, rule gives 2591.5 um (allowance 10.0 um)
    PASS floorplan_targets: utilization 0.5844, die, pads and layers as planned

``make sso`` read the chip's own pad list and gave release 1.3's figures
(``28_release_1_3.rst``), since the pad order and pad cells are those of
release 1.3's ECO. The bounce stays open at 0.82 V against 0.4 V, east, fast.
``make bounce-stop`` fails on the 30 mA pads, as it must. Each chain now has
six flops more than in release 1.3, so a scan load takes 1,022 shift cycles.

Elapsed times
-------------

.. list-table::
   :header-rows: 1

   * - Part (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff``, both levels from an empty ``build/``
     - 1 h 5 min
   * - of which the lane to GDS
     - 6 min
   * - of which the chip's layout, floorplan to GDS
     - 40 min
   * - of which the chip's whole sign-off
     - 19 min
   * - ``make checks``, with ``make sso``
     - 6.5 min
   * - ``make handoff``
     - 31 s
   * - ``signoff run signoff/vlane.toml --release``
     - 4.7 min
   * - ``signoff run signoff/runnel.toml --release``
     - 16 min

Not checked
-----------

Flat timing on the kit's newer cell Liberty stays at +0.031 ns inside a lane
against the 0.05 ns aim. The global route correlation gap is now 0.32 ns with
global route pessimistic, against the 0.1 ns aim, and no attempt was made on
it in this release. The new holds were not searched beyond the bench runs,
and the gaps of the interface guide were not searched again on this design.
