Clean-checkout sign-off and release 1.3
=======================================

This run makes release 1.3 from commit 85cb36d. It cloned the repository
into a fresh folder, checked out 85cb36d with an empty ``build/`` and an
empty ``HOME``, and ran ``make signoff`` at 8 threads without a stop. That
target now builds the output pad ECO after the chip and runs the ECO's whole
sign-off after the chip's. Once it had written every level's figures,
``make checks``, ``make handoff`` and the release runs of ``vlane``,
``runnel`` and ``runnel_eco1`` ran in the same checkout at the same thread
count, one after the other. Every whole run and every release run ends in
SIGNOFF PASS. The hand-off views of the chip come from the ECO's database,
which ``signoff/runnel_eco1.toml`` signs off. ``make checks`` fails only the
output bounce check, as listed on the pending list.

Changes since release 1.2
-------------------------

The chip's route repair now holds the nets whose fanout misses are antenna
diodes alone and bars the weak buffers, as the ECO rounds already did
(commit fbadde5). The output group's switching is simulated in ngspice
(``make sso``, ``27_output_bounce.rst``), and ``make checks`` holds the
chip's output pads to the 0.4 V budget. The output pad ECO swaps the 35 pads
of ``out_data``, ``out_valid``, ``out_start`` and ``out_clk_fwd`` from
sg13g2_IOPadOut30mA to sg13g2_IOPadOut16mA on the chip's routed database.
``irq`` keeps its 30 mA pad, since it changes rarely, on ``core_clk``, and
never with the bus. The ECO's RTL is ``eco/runnel_eco1.patch`` applied to a
copy of ``rtl/``, and its sign-off configuration holds the chip's limits and
a frozen table started from the chip's ``final.odb``.

Layout
------

The chip's flow gave release 1.2's stage figures up to route repair. Route
repair held four nets and ended 0.70 ns above its start, where release 1.2's
route repair had lost 0.27 ns::

    Held _09394_ from repair: fanout 16 of which 12 antenna diodes
    Held 4 nets whose fanout misses are antenna diodes
    [INFO RSZ-0038] Inserted 16 buffers in 73 nets.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.

The stage figures read the flow's cell Liberty, the kit's newer one::

    Clock tree worst setup slack 0.068 ns, worst hold slack 0.032 ns
    Global route worst setup slack 0.174 ns, worst hold slack 0.003 ns
    Routed worst setup slack -0.475 ns, worst hold slack -0.033 ns before repair
    Routed worst setup slack 0.224 ns, worst hold slack 0.037 ns after repair
    ECO func mode: worst setup slack 0.224 ns, worst hold slack 0.051 ns after the ECO
    Added cells: 5, largest distance to a load 159.1 um (eco_split_117482)
    ECO shift mode: worst setup slack 1.034 ns, worst hold slack 0.051 ns after the ECO
    Added cells: 7, largest distance to a load 13.1 um (hold17492)
    Routed worst setup slack 0.354 ns, worst hold slack 0.038 ns

Both ECO rounds leave no net over the antenna ratio. Global route read
+0.174 ns and the routed database -0.475 ns before repair, a gap of 0.65 ns
as in release 1.2.

The pad ECO swapped the cells without a move or a new wire::

    Swapped 35 pad cells, with no cell moved and no wire changed
    Wrote build/runnel_eco1/eco_pads.odb

The picture ``runnel_routed.png`` is the ECO's final GDS, drawn by
``flow/layout_picture.py``.

Sign-off
--------

Every level passes its whole run::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS runnel: 31 passed; not applicable: frozen, rebuilt, record
    PASS  frozen       15 of 15 items passed, 128 s
            note: netlist: frozen.except allows 35 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS runnel_eco1: 32 passed; not applicable: rebuilt, record

The ECO's frozen table finds no change in ports, placement, clock tree, pins,
pin order, outline or any layer from Metal1 to TopMetal2, and 35 changes in
the netlist, which are the swapped pads under its ``except``. Its goals read:

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Target
     - This run
   * - Cells resized
     - 35
     - 35
   * - Cells added
     - 0
     - 0
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 0
     - 0

The chip and the ECO meet functional setup at +0.348 ns at the slow corner
and hold at +0.058 ns at the fast one, in both modes. The output bus keeps
its window against ``out_clk_fwd`` on the new pads at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, chip, 30 mA (ns)
     - Setup, ECO, 16 mA (ns)
     - Hold, chip, 30 mA (ns)
     - Hold, ECO, 16 mA (ns)
   * - slow
     - +0.393
     - +0.378
     - +0.565
     - +0.531
   * - typical
     - +0.728
     - +0.720
     - +0.700
     - +0.700
   * - fast
     - +0.900
     - +0.898
     - +0.825
     - +0.852

The flow's timing of the ECO's database, one corner a session, gives the
forwarded clock's high and low times at its pad, with 10 pF and a 50% duty
cycle at the ``out_clk`` pin::

    slow  Forwarded clock at the pad (late): rises at 6.756 ns, falls at 12.186 ns, high 5.429 ns, low 4.571 ns
    typ   Forwarded clock at the pad (late): rises at 4.172 ns, falls at 9.267 ns, high 5.094 ns, low 4.906 ns
    fast  Forwarded clock at the pad (late): rises at 2.868 ns, falls at 7.828 ns, high 4.959 ns, low 5.041 ns

With the 30 mA pads the same report gave 5.449, 5.088 and 4.930 ns of high
time. Shift mode's setup at the slow corner fell from +1.059 to +0.914 ns,
since the scan outputs leave on the data pads. Sign-off reads the workload's
power as 252.8 mW on the chip and 229.1 mW on the ECO, whose pads take
84.8 mW against 108.5 mW. The static IR drop is 1.21% on VDD and 0.85% on
VSS on both. The mutant check's own proof again did not settle the chip's
mutant 6 with this version of the command (1.6d), in the chip's and the
ECO's runs, so ``make row-sched-proof`` still stands in for it.

Switching
---------

``make checks`` ran ``make sso`` on the ECO's pad list, 251 ngspice runs in 4
min 15 s on 4 cores. Every delay and edge of one pad on ideal supplies agrees
with the kit's Liberty within 10%, the largest difference being 8.9%. The
worst victim reading of each group at 5 nH and 0.1 ohm a supply pad, low and
high victim, in volts:

.. list-table::
   :header-rows: 1

   * - Group
     - 30 mA slow
     - 30 mA typical
     - 30 mA fast
     - 16 mA slow
     - 16 mA typical
     - 16 mA fast
   * - South
     - 0.42, 0.30
     - 0.79, 0.61
     - 1.16, 1.00
     - 0.24, 0.19
     - 0.48, 0.41
     - 0.80, 0.69
   * - East
     - 0.32, 0.38
     - 0.66, 0.74
     - 1.04, 1.16
     - 0.17, 0.25
     - 0.37, 0.50
     - 0.62, 0.82
   * - North
     - 0.27, 0.09
     - 0.58, 0.22
     - 0.94, 0.41
     - 0.15, 0.06
     - 0.33, 0.14
     - 0.55, 0.28
   * - Whole ring
     - 0.31, 0.21
     - 0.66, 0.45
     - 1.04, 0.76
     - 0.18, 0.13
     - 0.38, 0.30
     - 0.62, 0.54

With the 30 mA pads the south side is over the budget at every corner, and
every group at the typical and fast corners. The 16 mA pads bring every group
under it at the slow corner, and the north side and the whole ring at the
typical one.

The check reads::

    FAIL output_bounce: 5 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south typ 0.48 V, south fast 0.80 V, east typ 0.50 V, east fast 0.82 V, north fast 0.55 V
    FAIL output_bounce: 3 of 3 sides and corners over 0.4 V at 5 nH a supply pad: south fast 1.16 V, east fast 1.16 V, north fast 0.94 V
    bounce-stop: the check fails on the 30 mA pads over the budget, as it must

The second line is ``make bounce-stop`` on the 30 mA pads. With the 16 mA
pads each side meets 0.4 V at every corner at 1.50 nH a supply pad (south and
east, fast), 2.84 nH (north) and 2.30 nH over the whole ring. The supply
pads that the pad order gives each side limit it. A second run of ``make
sso`` on the same pad list, outside the release checkout, gave the same
figures, and wrote the integration notes' tables.

The project's own checks
------------------------

Every other script of ``make checks`` passed::

    PASS floorplan_targets: utilization 0.5807, die, pads and layers as planned
    PASS hold_buffers: 20993 um2 of 950891 um2, 2.21% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.215 ns, skew 0.450 ns; fast insertion 1.470 ns, skew 0.280 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rel13/build/checks/macro_clock_table.rst; largest offset -0.056 ns (u_core.u_sb_hh_ping.u_macro/A_CLK at fast)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1015 to 1016 flops, no bit lost with fast corner delays (1.8 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.031/0.082, func/fast 0.887/0.051, shift/slow 1.034/0.082, shift/fast 6.171/0.051
    Antenna stop came as expected: antenna_over_ratio leaves 1 nets over the antenna ratio: _00000_

Flat timing reads the chip's sign-off folders, not the ECO's. It meets
functional setup at the slow corner by +0.031 ns, inside a lane, against the
0.05 ns aim, as in release 1.2.

Release runs
------------

The three release runs pass, each run alone::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS runnel: 32 passed; not applicable: frozen, rebuilt
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS runnel_eco1: 33 passed; not applicable: rebuilt

``make handoff`` read back both levels' abstracts, timing views and
netlists. Its pad list names sg13g2_IOPadOut16mA for the 35 bus pads and
sg13g2_IOPadOut30mA for ``irq``.

Items of this release
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (chip, slow corner unless named)
     - Release 1.2
     - This run
   * - Route repair, flow setup before and after
     - -0.475 and -0.741 ns
     - -0.475 and +0.224 ns
   * - Setup, functional mode (sign-off)
     - +0.308 ns
     - +0.348 ns
   * - Hold, both modes (sign-off, fast)
     - +0.058 ns
     - +0.058 ns
   * - Output bus setup and hold, slow (sign-off)
     - +0.393 and +0.565 ns (30 mA)
     - +0.378 and +0.531 ns (ECO, 16 mA)
   * - Output bounce, worst at 5 nH, fast (simulation)
     - 2.26 V by formula (30 mA)
     - 0.82 V (16 mA), 1.16 V (30 mA)
   * - Flat timing, functional setup on the newer cell Liberty
     - +0.031 ns
     - +0.031 ns
   * - Global route and routed before repair, flow
     - +0.174 and -0.475 ns
     - +0.174 and -0.475 ns
   * - Core clock insertion and skew, slow (own check)
     - 3.223 and 0.457 ns
     - 3.215 and 0.450 ns
   * - Stripe buffer SRAM pins against their flops' mean
     - -0.072 to +0.030 ns
     - within 0.056 ns
   * - Workload power (sign-off)
     - 252.7 mW
     - 252.8 mW (chip), 229.1 mW (ECO)

Elapsed time
------------

.. list-table::
   :header-rows: 1

   * - Part of the release build (8 threads, 15 cores)
     - Elapsed
   * - ``make signoff``, every level from an empty ``build/``
     - 1 h 18 min
   * - of which the lane to its GDS
     - 7 min
   * - of which the chip's layout, floorplan to GDS
     - 33 min
   * - of which the chip's whole sign-off run
     - 18 min
   * - of which the ECO's build, beside the chip's sign-off
     - 5 min
   * - of which the ECO's whole sign-off run
     - 20 min
   * - ``make checks``, with ``make sso``
     - 7 min
   * - ``make handoff``
     - 28 s
   * - ``signoff run signoff/vlane.toml --release``
     - 5 min
   * - ``signoff run signoff/runnel.toml --release``
     - 15 min
   * - ``signoff run signoff/runnel_eco1.toml --release``
     - 14 min

This machine ran the flow and the decks much faster than release 1.2's. The
lane's drc took 285 s in its release run here, against 2,008 s in release
1.2's whole run.

What failed or went unchecked
-----------------------------

- The output bounce with the 16 mA pads is over the 0.4 V budget at 5 nH a
  supply pad on 5 of 9 sides and corners, 0.82 V at most (east, fast). Every
  side meets it only at 1.50 nH a supply pad or less. The pad order, which
  the board keeps, limits it (``signoff/pending``, design review C11).
- The 5 nH package inductance, 0.1 ohm and 0.4 V budget are assumptions of
  the integration notes, not figures of a package.
- Pad adjacency, such as the ``out_clk`` input pad beside the
  ``out_clk_fwd`` output pad, was not analysed.
- Flat timing on the newer cell Liberty reads +0.031 ns, short of the 0.05 ns
  aim, inside the lane. No new attempt was made.
- Global route and the routed database before repair differ by 0.65 ns,
  against the 0.1 ns aim, after the second of three attempts. No new attempt
  was made.
- Sign-off judges no antenna rule on the pads' inputs, for want of
  ANTENNAGATEAREA in the kit's LEF of both output pads.
- The ECO's frozen table compares the ECO's layout with the chip's routed
  database. It does not compare the ECO's GDS with the chip's GDS.
- Chip mutant 6 stays a survivor of the chip's bench, proved equal by
  ``make row-sched-proof`` instead. Lane mutant 109 is not proved
  (``signoff/pending``).
