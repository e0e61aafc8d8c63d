Far clock leaves and the routed ECO round
========================================

Release 1.7 missed two targets that release 1.6 met. ``make checks`` read a
core clock skew of 0.605 ns at the slow corner against 0.6 ns, and flat timing
on the kit's newer cell Liberty read -0.023 ns of setup on the chip path from
``_36544_`` to ``_34456_``. Both came from the chip's routed ECO round in
functional mode. This run reads the causes on the release 1.7 build
(``36_release_1_7.rst``), mends them in the flow at a42b869, and lays the chip
out again from its clock tree stage on that build. The lane does not change.

Clock skew
----------

The chip's core clock runs on a scripted trunk to 16 flop taps, and the tree
builder grows a tree under each tap. A tap's registers lie in the channels
between the SRAMs and around the lane, and the tree builder puts its branch
points over those macros. Legalization then moves each such buffer to the
nearest free rows. Under ``clock_tap_east_7`` that was the strip east of the
SRAMs, so that 94 leaf buffers stood 400 um to 1.2 mm from their registers on
the release 1.7 database::

    1180.8 clknet_5_14_0_clock_tap_east_7_net  clkbuf_5_14_0_clock_tap_east_7_net (2215,1620) 5
    1058.7 clknet_5_15_0_clock_tap_east_7_net  clkbuf_5_15_0_clock_tap_east_7_net (2236,1639) 4
     914.8 clknet_5_12_0_clock_tap_east_7_net  clkbuf_5_12_0_clock_tap_east_7_net (2206,1669) 5

The registers of these leaves stand in the channel at y = 2024 to 2036 um,
between the two ``u_sb_hl`` SRAMs. Their clock pins saw slews over 170 ps on
the routed wires, and the routed ECO round gave three of the leaves a buffer
near their registers. That buffer added a stage to ``_36702_`` and its
neighbours, which set the skew. Release 1.6 had the same far leaves (916 um
at most) and buffered one.

The clock tree stage now moves each tree buffer whose farthest load lies
beyond the tree builder's buffer distance (150 um) to the free point nearest
the middle of its loads, from the leaves up, before the taps are balanced.
A first version moved the leaves alone. It put the whole distance on the
leaves' feeds from the branch above, and the placed spread of the core
clock's flop arrivals rose from 0.285 to 0.480 ns. Moving every level puts a
share of the distance on each stage::

    Moved 178 clock tree buffers to the middle of their loads
    Farthest register from its clock leaf: 400 um (clkbuf_3_5_0_output_clock_fifo_root_net)
    Clock taps (after repair) core_clk: 4146 flops, arrival 3.077 to 3.394 ns, mean 3.235 ns, spread 0.317 ns
    Clock taps (routed) core_clk: 4146 flops, arrival 2.935 to 3.160 ns, mean 3.063 ns, spread 0.225 ns
    Buffered 0 slow clock leaves

The 400 um leaf is the output clock's FIFO leaf, whose registers spread that
far around its middle.

Setup on the kit's newer Liberty
--------------------------------

On the failing path, ``_26467_`` (``sg13g2_a22oi_1`` at (1279, 760) um) drove
``_26469_`` at (1363, 1138) um over about 460 um of wire, at 1.78 ns of slew,
with +0.063 ns to spare before the ECO. The round sizes up a weak driver of a
slow long wire only on a failing path, and the kit has no stronger
``a22oi``. The round's setup repair, which judges the nets it changes by wire
load models (EST-0027), then swapped the input pins of both gates. Once
routed, the net carried 145 fF instead of 137 fF and the path read -0.023 ns.

The round now acts on every weak driver of a wire with 1 ns of slew or more on
a path within its setup margin of 0.1 ns. It sizes the driver up where the
kit has a stronger cell of the same function, and otherwise puts an
``sg13g2_buf_4`` beside the driver's output to carry the wire. Run on the
release 1.7 routed database (``9_route_repair.odb``) with these changes::

    Buffered _26467_ (sg13g2_a22oi_1) beside its output _09591_
    Sized up 0 and buffered 1 weak drivers of slow long wires
    ECO func mode: worst setup slack 0.206 ns, worst hold slack 0.052 ns after the ECO

A round that still misses setup or hold on its extracted wires now asks for
another pass from its own output, up to three, each in a session of its own,
and the stage stops after the last. ``make eco-stop`` runs the round once on
the routed chip with a 0.1 ns limit on the paths from the ``pix_data[0]``
pad, which no repair can meet, and passes only if the round stops with its
miss message. On this build it took 7.7 minutes on 4 threads::

    Error: eco.tcl, 250 10_eco_func misses after pass 1 of 1: setup -9.412 ns, hold 0.050 ns
    eco-stop: the round stops on a miss after its last pass, as it must

A first version of the target read the message from the stage's log, where
OpenROAD does not write a script's error, and failed although the stage had
stopped. It now reads the stage's console output.

Result
------

With both changes, the chip was laid out again from its clock tree stage on
the release 1.7 build. The ECO round found no slow clock leaf and no weak
driver, and met both modes in its first pass. The chip's whole sign-off run
on this build passed 31 items and failed only its record item, since
``runs/signoff.csv`` still held the figures of release 1.7. A clean build of
a42b869 gave the same stage and sign-off figures to the last digit
(``38_release_1_8.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - After the change
   * - Farthest register from its clock leaf (um)
     - 1181
     - 400
   * - Core clock spread of flop arrivals, placed and routed (ns)
     - 0.285, 0.365
     - 0.317, 0.225
   * - Clock leaves buffered by the routed ECO
     - 3
     - 0
   * - ECO functional setup and hold after the round (ns)
     - -0.023, +0.052
     - +0.142, +0.050
   * - Core clock skew and insertion, slow corner (ns, ``clock_tree``)
     - 0.605, 3.431
     - 0.464, 3.262
   * - Flat timing, functional setup at the slow corner (ns)
     - -0.023
     - +0.014
   * - Chip setup and hold in sign-off (ns)
     - +0.149, +0.076
     - +0.321, +0.061
   * - Nets over the antenna ratio in the chip's GDS
     - 0
     - 0

The skew and flat timing figures of the second column come from the checks
run on this build with its sign-off run of the chip and the lane's sign-off
run of release 1.7, outside ``make checks``. The clock tree check then read
the flow's extraction of the chip rather than sign-off's. The release build's
own ``make checks`` figures are in ``38_release_1_8.rst``.

Not checked
-----------

Flat timing now reads its worst setup slack, +0.014 ns, on a path inside each
lane (``_11742_`` to ``_12409_``), which did not change in this run. Global
route read +0.141 ns and the routed database -0.279 ns before repair, so
global route was 0.42 ns optimistic in this layout (release 1.7: 0.10 ns).
Its cause was not read. The pass limit of the ECO stage was seen to stop only
on the constructed miss of ``make eco-stop``.
