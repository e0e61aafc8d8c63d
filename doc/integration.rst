Integration notes
=================

These notes are for you if you place Runnel-DWT on a board or take its
layout into a larger assembly. The chip is a square pad-ring die in IHP
SG13G2, 2,599 um on a side, with 92 pads, 23 on each side between corner
cells. It keeps the pinout of the part it replaces, in its 100-lead package.
The design specification gives the floorplan and the clocking, and the
interface guide gives the behaviour at the pins.

Pads
----

Pad names are the top-level port names. The package numbers its pins
counter-clockwise from the south-west corner, so pin 1 is ``core_clk`` and the
south side runs west to east, the east side south to north, the north side
east to west and the west side north to south. The table lists each side in
that order.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Pads in pin order
   * - 1 to 23
     - South
     - ``core_clk``, ``rst_n``, VSS, ``scan_en``, ``test_mode``, ``irq``,
       VDD, ``out_hold``, ``out_valid``, ``out_start``, IOVDD,
       ``out_data[0:2]``, IOVSS, ``out_data[3:5]``, VSS, ``out_data[6:9]``
   * - 24 to 46
     - East
     - ``out_data[10:11]``, VDD, ``out_data[12:13]``, IOVSS,
       ``out_data[14:17]``, VSS, ``out_clk``, ``out_clk_fwd``, IOVDD,
       ``out_data[18:20]``, VDD, ``out_data[21:22]``, IOVSS,
       ``out_data[23:24]``
   * - 47 to 69
     - North
     - ``out_data[25:26]``, IOVDD, ``out_data[27:28]``, VSS,
       ``out_data[29:31]``, IOVSS, ``pix_data[23:22]``, VDD,
       ``pix_data[21:19]``, IOVDD, ``pix_data[18:16]``, VSS,
       ``pix_data[15:14]``
   * - 70 to 92
     - West
     - ``pix_data[13:11]``, VDD, ``pix_clk``, ``pix_data[10]``, IOVSS,
       ``pix_data[9:6]``, VSS, ``pix_data[5:3]``, IOVDD, ``pix_data[2:0]``,
       ``pix_cfg``, VDD, ``pix_lval``, ``pix_fval``

Inputs use sg13g2_IOPadIn. The output bus (``out_data``, ``out_valid`` and
``out_start``) and ``out_clk_fwd`` use sg13g2_IOPadOut16mA, which drives
16 mA, and ``irq`` uses sg13g2_IOPadOut30mA, which drives 30 mA. The bus pads
were 30 mA pads until the output pad ECO (section Output pad ECO). The core supply is VDD and VSS at 1.2 V, on three pads of every side.
The pad ring's supply is IOVDD and IOVSS at 3.3 V, on three pads of the north
and east sides and two of the south and west sides. Every signal pad takes its board side from IOVDD and its
core side from VDD. Each pad has the kit's 70 um square bond pad outside its
outer edge, joined to it on TopMetal2, and the seal ring runs round the die
outside the bond pads. The pad list of the hand-off views gives every pad's
pin number, site, cell, drive, supply and position.

An input pad drives its core pin about as weakly as the smallest buffer. In
the netlist, every load farther than 100 um from an input pad's core pin is
therefore driven by an ``sg13g2_buf_4`` beside the pad, named
``pad_feed_`` followed by the pad's name. The clock pads drive their trees.

Clocks
------

The chip takes three clocks from the board, and they are asynchronous to each
other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 135 MHz
     - A free-running board oscillator, 1.5 times the pixel clock
   * - ``pix_clk``
     - 90 MHz at most
     - The pixel source, forwarded with the pixel data
   * - ``out_clk``
     - 100 MHz at most
     - The receiving FPGA

``out_clk_fwd`` is ``out_clk`` forwarded back to the FPGA beside the output
bus. Route it on your board like a data line of the output bus, with the same
length and load (section Output bus on the board). The bus changes with the
rising edge of ``out_clk_fwd``, so receive it in the ``out_clk_fwd`` domain
with a delayed or phase-shifted copy of that clock, or with its falling edge,
as the interface guide describes (section Output timing). Drive ``pix_clk``
from the same source as the pixel data so that the pixel bus's window holds
at the pads.

Reset
-----

``rst_n`` is the only reset pad and resets the three clock domains at once.
Each domain leaves reset on the second rising edge of its own clock after
``rst_n`` rises, through a two-flop synchronizer of its own. Keep every clock
running through the release if you want the domains to leave reset together.
The interface guide (section Reset) lists what you see when a domain's clock
is stopped at the release.

Scan test
---------

With ``test_mode`` high every clock domain runs from ``core_clk``, and with
``scan_en`` high the flip-flops shift along eight chains at up to 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
   * - 0 to 7
     - ``pix_data[0]`` to ``pix_data[7]``
     - ``out_data[0]`` to ``out_data[7]``

Each chain holds each lane's segments and the chip's own flops, 999 or 1,000
flops in all, so a load or an unload takes 1,000 shift cycles. The tester
drives the inputs 10 to 20 ns after the rising edge of ``core_clk`` and
strobes the outputs 10 ns before the next edge. Lockup latches join the
segments where a chain passes from one clock tree to another.

Timing at the pads
------------------

The constraints of each mode and level are in ``constraints/``, and the
interface guide gives the windows at the pins.

.. list-table::
   :header-rows: 1

   * - File
     - Level and mode
   * - ``runnel_func.sdc``
     - Chip, functional mode
   * - ``runnel_shift.sdc``
     - Chip, scan shift
   * - ``vlane_func.sdc``
     - Lane, functional mode, with its port budgets
   * - ``vlane_shift.sdc``
     - Lane, scan shift

The functional constraints hold ``test_mode`` and ``scan_en`` low by case
analysis, and the shift constraints hold both high and time every pad against
``core_clk`` at 40 ns. Both modes load every output with 10 pF. Time the chip
with these files, one corner a session. With several corners in one session,
the forwarded clock's latency mixes them, and the output bus is then judged
against a clock of another corner.

Output bus on the board
-----------------------

Give ``out_clk_fwd`` and every line of the output bus (``out_data``,
``out_valid`` and ``out_start``) the same trace length, and the same load
within about 1 pF. The chip meets the bus's window with 10 pF on every line,
and a difference between the loads spends its margin, because each pad's
delay grows with its load. The table gives that growth at each corner. It is
read from the kit's Liberty of sg13g2_IOPadOut16mA
(``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C``) at 10 pF and an input slew of 0.1 ns.
The pad's edges at each corner are given in section Simultaneous switching of
the outputs.

.. list-table::
   :header-rows: 1

   * - Corner
     - I/O supply (V)
     - Delay per pF, rise and fall (ns)
     - Rising less falling delay (ns)
   * - slow
     - 3.0
     - 0.168 and 0.160
     - 0.22
   * - typical
     - 3.3
     - 0.109 and 0.103
     - 0.34
   * - fast
     - 3.6
     - 0.077 and 0.073
     - 0.34

The slow corner leaves the least margin, +SETUP ns of setup and +HOLD ns of
hold in the sign-off of the output pad ECO (RUN). From that margin and the
table, CLOCKPF pF more on ``out_clk_fwd`` than on a data line, or DATAPF pF
less on a data line than on ``out_clk_fwd``, uses up the hold margin, and
SETUPPF pF more on a data line uses up the setup margin. With equal loads on
every line, up to the 15 pF at which the pad's tables end, the rising and
falling delays grow almost alike, and their difference grows by only
0.03 ns at the slow corner. Whatever your traces add between a data line and
``out_clk_fwd`` at the receiver comes out of the valid window that the
interface guide gives (section Output timing), together with your receiver's
own setup and hold.

Sign-off times only the rising edge of ``out_clk_fwd``. If you capture on its
falling edge, that edge must come at least 1.5 ns plus your receiver's setup
time after the rising edge of ``out_clk_fwd`` at its pin, and at least 1.5 ns
plus your receiver's hold time before the next one. The table gives the high
and low times of ``out_clk_fwd`` at its pad with 10 pF, for an ``out_clk``
of 100 MHz with a duty cycle of 50% at its pin. They are the flow's timing of
the ECO's routed database, one corner a session, with late arrivals and late
delays (RUN). The early figures differ from them by 0.05 ns at most. The
input pad and the clock tree lengthen the high time at the slow corner, and
the 16 mA pad's rising delay shortens it again by the table's rising less
falling delay. Choose the duty cycle of ``out_clk`` to keep the falling edge
inside the bounds above.

.. list-table::
   :header-rows: 1

   * - Corner
     - High time (ns)
     - Low time (ns)
   * - slow
     - SLOWHIGH
     - SLOWLOW
   * - typical
     - TYPHIGH
     - TYPLOW
   * - fast
     - FASTHIGH
     - FASTLOW

The delay from ``out_clk`` to ``out_clk_fwd`` and the words that still arrive
after ``out_hold`` rises are given in the interface guide (sections Output
timing and Output hold). Size your receiver's buffer for those words plus the
time that your own logic takes to raise ``out_hold``.

Simultaneous switching of the outputs
-------------------------------------

One rising edge of ``out_clk`` can change every line of the output bus
(``out_data``, ``out_valid`` and ``out_start``), and ``out_clk_fwd`` rises
within 1.5 ns of them. The 32 data lines fall together when a word of zeros
follows a word of two coefficients of -1. The current of these pads flows
through the bond wires and package leads of the I/O supply pads, and its rate
of change lifts IOVSS and lowers IOVDD on the die. A bus line that stays low
shows that ground bounce to your receiver, and a line that stays high shows
the drop on IOVDD. This section estimates both by formula, from the pad list
of the release 1.1 build (``runs/24_release_1_1.rst``) and the kit's figures
for the output pad, with all 34 bus lines switching in the same direction as
the upper bound. No simulation of the pads with a package model was run.

The I/O supply rails run through every pad cell and the corner cells, so all
five IOVSS pads feed one ring and all five IOVDD pads another. An output's
current is taken to return mostly through the supply pads nearest to it. The
table therefore counts each side's outputs against that side's own supply pads,
which is the worse case, and gives the whole ring as the better case.
Falling outputs draw their current from IOVSS and rising outputs from IOVDD.
``out_clk_fwd`` rises with the bus and falls half a period later, so it
counts with the rising outputs only. ``irq`` (pin 6) is left out, because it
changes rarely and on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Side
     - Outputs that switch together (pins)
     - IOVSS pads (pins)
     - IOVDD pads (pins)
     - Falling outputs per IOVSS pad
     - Rising outputs per IOVDD pad
   * - South
     - ``out_valid``, ``out_start`` and ``out_data[0:9]``, 12 (9 to 23)
     - 1 (15)
     - 1 (11)
     - 12
     - 12
   * - East
     - ``out_data[10:24]`` and ``out_clk_fwd``, 16 (24 to 46)
     - 2 (29 and 44)
     - 1 (37)
     - 7.5
     - 16
   * - North
     - ``out_data[25:31]``, 7 (47 to 55)
     - 1 (56)
     - 2 (49, and 63 among the pixel inputs)
     - 7
     - 3.5
   * - West
     - None
     - 1 (76)
     - 1 (85)
     - 0
     - 0
   * - Whole ring
     - 34 falling, 35 rising
     - 5
     - 5
     - 6.8
     - 7

The bounce on one supply pad is V = N × L × di/dt. N is the number of
outputs that switch in the same direction on that pad, from the table above.
L is the inductance of the pad's path to the board through its bond wire and
package lead. The rate di/dt = I / t is that of one output's current, taken as
the pad's drive current I reached over its edge t. Every output is taken to
switch at the same time, because every bus line is launched by the same edge
from a register beside its pad. A current that rises in less than the whole
edge gives a larger bounce in proportion.

Every output is an sg13g2_IOPadOut30mA, which the kit rates at 30 mA. The
drive currents in the table are from the kit's drive strength simulation of
its output pads (SimOutDriveStrength, in the documentation of its pad
library), at its SLOW, NOM and FAST corners. They are the currents that the
pad sinks and sources with its pad pin held at the other rail, which is the
largest current it draws. That page notes that its simulations at elevated
temperature failed, so its SLOW figure is the least certain. It does not set
the result, because the fast corner does. The edges are the
pad's output transitions from 10% to 90% of the I/O supply into 10 pF with an
input slew of 0.1 ns, read with OpenSTA from the kit's Liberty at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - I/O supply (V)
     - Drive current, sink and source (mA)
     - Edge into 10 pF, fall and rise (ns)
     - di/dt, falling and rising (mA/ns)
     - Bounce per output at 5 nH, falling and rising (V)
   * - slow
     - 3.0
     - 17.4 and 17.3
     - 2.54 and 2.44
     - 6.8 and 7.1
     - 0.034 and 0.035
   * - typical
     - 3.3
     - 30.0 and 30.0
     - 1.67 and 1.62
     - 18.0 and 18.5
     - 0.090 and 0.092
   * - fast
     - 3.6
     - 46.0 and 47.8
     - 1.22 and 1.18
     - 37.7 and 40.5
     - 0.189 and 0.202

No figure for the package's inductance is on the build machine, and the
specification names only a package of 100 leads. These notes assume 5 nH for
each supply pad's path, a typical figure for a wire-bonded quad flat package
of that size. It is about 2 nH for a bond wire of about 2 mm, at about 1 nH a
millimetre, and about 3 nH for the package lead. The board's vias and planes
are left out. Every bounce below scales with this figure, so replace it with
the supply lead inductance of your package.

The specification gives no noise budget for the I/O supplies. These notes
assume 0.4 V on either rail, half of the 0.8 V highest input low level of
3.3 V LVTTL and LVCMOS inputs (JEDEC JESD8C), such as those of your FPGA. The
other half is left for the pad's own low output level under load, crosstalk
and the board's noise. The high level leaves a wider margin, so the same
0.4 V on IOVDD is a cautious limit.

.. list-table::
   :header-rows: 1

   * - Side
     - IOVSS bounce, slow, typical and fast (V)
     - IOVDD drop, slow, typical and fast (V)
   * - South
     - 0.41, 1.08 and 2.26
     - 0.43, 1.11 and 2.43
   * - East
     - 0.26, 0.67 and 1.41
     - 0.57, 1.48 and 3.24
   * - North
     - 0.24, 0.63 and 1.32
     - 0.12, 0.32 and 0.71
   * - Whole ring
     - 0.23, 0.61 and 1.28
     - 0.25, 0.65 and 1.42

The output group does not meet the budget. The south and east sides are over
it at every corner, and at the typical corner even the whole ring gives
0.61 V. A figure near the supply itself only shows that the linear estimate
has stopped holding. The bounce then starves the drivers, their edges slow
down and their delays grow, and the bus window that sign-off measured on
quiet supplies no longer holds.

More supply pairs alone cannot meet the budget. With 30 mA pads it allows
about two outputs a supply pad at the fast corner, so the bus would need
about 17 pads of each supply, where the specification's pinout of 92 pads
has five. A slower pad helps more. The kit's sg13g2_IOPadOut16mA changes its
current 2.5 to 2.7 times more slowly than the 30 mA pad at the fast corner,
and the 4 mA pad
has edges of 13.3 to 14.2 ns into 10 pF at the slow corner, longer than the
10 ns output period, so it cannot carry the bus. The table gives the 16 mA
pad's figures, read in the same way as those above.

.. list-table::
   :header-rows: 1

   * - Corner
     - Drive current, sink and source (mA)
     - Edge into 10 pF, fall and rise (ns)
     - di/dt, falling and rising (mA/ns)
     - Bounce per output at 5 nH, falling and rising (V)
   * - slow
     - 9.3 and 9.2
     - 3.55 and 3.75
     - 2.6 and 2.5
     - 0.013 and 0.012
   * - typical
     - 16.0 and 16.0
     - 2.27 and 2.45
     - 7.1 and 6.5
     - 0.035 and 0.033
   * - fast
     - 24.5 and 25.5
     - 1.61 and 1.73
     - 15.2 and 14.7
     - 0.076 and 0.074

With the 16 mA pad on every bus line and on ``out_clk_fwd``, and the ten I/O
supply pads spread through the output group so that each serves about seven
outputs, the bounce is 0.09 V at the slow corner, 0.24 V at the typical
corner and 0.52 V at the fast corner. That meets the budget at every corner
only if each supply pad's path has at most 3.8 nH. With the 30 mA pads and
the same spread, it would need at most 1.4 nH. The 16 mA pad's delay into
10 pF is within 0.16 ns of the 30 mA pad's at every corner, but the bus was
not timed with it.

These items stay open. A change of the pad cell or of the pad order changes
the pad ring, and a change of the pad order also changes the pinout that the
specification fixes.

.. list-table::
   :header-rows: 1

   * - Item
     - What is needed
   * - Package inductance
     - The inductance of the package's I/O supply leads and bond wires,
       which replaces the assumed 5 nH in every figure above
   * - Output pad cell
     - sg13g2_IOPadOut16mA on ``out_data``, ``out_valid``, ``out_start`` and
       ``out_clk_fwd``, with a new sign-off of the bus window
   * - Pad order
     - The west pair (pins 76 and 85) and the IOVDD pad among the pixel
       inputs (pin 63) moved into the output group, so that no I/O supply
       pad serves more than about seven outputs. These three pads serve no
       output, and an input pad's receiver runs from VDD and VSS, so the pixel
       inputs draw no switching current from them.
   * - Neighbouring pads
     - Coupling between neighbouring pads was not analysed, in particular
       from ``out_clk_fwd`` (pin 36) into the ``out_clk`` input beside it
       (pin 35)

Frames and gaps
---------------

Send each 256-column strip of your image as one frame. Between frames keep
``pix_fval`` low for at least the gap that the interface guide gives (section
Pixel bus), which depends on the height of the frame's last tile.

Supplies and power
------------------

The core takes its supply from its twelve VDD and VSS pads through a ring on
TopMetal2 and a grid of Metal5 and TopMetal1 straps. With the workload's
activity the chip's static drop is 1.21% on VDD and 0.85% on VSS, and each
lane's own drop is 0.07%, against the specification's 3% shared as 2% for the
chip and 1% for each lane. The workload's power is 252.7 mW. These figures
come from the sign-off run of ``runs/26_release_1_2.rst``, which leaves the
pads' own current out.

Output pad ECO
--------------

The output bus and ``out_clk_fwd`` leave the chip through sg13g2_IOPadOut16mA
pads, which an ECO on the signed-off chip put in place of the
sg13g2_IOPadOut30mA pads that the chip was built with. The 16 mA pad has the
same footprint and pins as the 30 mA pad, so the ECO changes the 35 pad cells
and nothing else. ``irq`` keeps its 30 mA pad, because it changes rarely, on
``core_clk`` and never with the bus, so it adds nothing to the bus's switching.

The chip's RTL and flow are those of the signed-off chip, and ``make``
still builds that chip in ``build/runnel``. The ECO is the patch
``eco/runnel_eco1.patch``, which names the new pad cells in a copy of the RTL,
and ``flow/eco_pads.tcl``, which swaps those cells in the chip's routed
database. ``make eco`` builds it in ``build/runnel_eco1``. The script stops if a
new cell's size or pin shapes differ from the old one's, since it reroutes
nothing. The ECO is signed off by ``signoff/runnel_eco1.toml``, which holds
the chip's limits and a frozen table that compares the ECO's layout with the
chip's. The hand-off views of the chip are the ECO's.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Target
     - Release 1.3
   * - Cells resized
     - 35
     - RESIZED
   * - Cells added, removed or moved
     - 0
     - ADDEDREMOVEDMOVED
   * - Nets rerouted
     - 0
     - REROUTED

The output bus keeps its window against ``out_clk_fwd`` at every corner. The
table gives sign-off's worst output setup and hold of the chip and of the ECO
in release 1.3 (RUN).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 30 mA pads (ns)
     - Setup, 16 mA pads (ns)
     - Hold, 30 mA pads (ns)
     - Hold, 16 mA pads (ns)
   * - slow
     - BUSTABLE
   * - typical
     -
   * - fast
     -

Hand-off views
--------------

The layout, the netlists, the parasitics and the timing views are build
results and are not kept in the repository. ``make handoff`` builds them from
a clean checkout and copies each level's set into ``build/handoff/vlane`` and
``build/handoff/runnel``, with ``manifest.txt``, which gives each file's size
and SHA-256 checksum. The chip's set comes from the output pad ECO's database
(section Output pad ECO).

.. list-table::
   :header-rows: 1

   * - View
     - ``vlane``
     - ``runnel``
   * - Layout
     - ``final.gds``, filled
     - ``final.gds``, with the lanes' layout merged, the seal ring, bond pads
       and fill
   * - Abstract
     - ``vlane.lef``
     - ``runnel_chip.lef``
   * - Timing views, one session per corner
     - ``vlane_slow.lib``, ``vlane_typ.lib``, ``vlane_fast.lib``
     - ``runnel_chip_slow.lib``, ``runnel_chip_typ.lib``,
       ``runnel_chip_fast.lib``
   * - Netlist
     - ``final.v``
     - ``final.v``, with the lanes as black boxes
   * - Parasitics
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
   * - Constraints
     - ``vlane_func.sdc``, ``vlane_shift.sdc``
     - ``runnel_func.sdc``, ``runnel_shift.sdc``
   * - Pad list
     -
     - ``pad_list.csv`` and ``pad_list.txt``

The constraints handed off are the mode SDCs of ``constraints/``. The flow's
own ``final.sdc`` is not handed off, because it holds changes that serve the
flow alone. It leaves the scan enable free at both levels, so that repair
sees the shift paths, and at the chip it cuts the 34 output bus ports by a
false path, since a session of the flow loads both corners at once and cannot
time the bus. With that file the output bus would not be timed at all. The
flow times the bus in sessions of its own, one corner each, after every stage
from the clock tree on.

The mode SDCs source the sign-off tool's port budget script from its install
folder (``/opt/signoff/sdc.tcl`` on the build machine). That script counts each
port's input and output delay from the mean clock arrival at the registers of
the routed layout, not from the clock pad. A tool that does not have it stops
at the ``source`` line, and with the line removed it reads the delays as plain
delays from the clock port, which is tighter than the budget. Time the chip in
your own session from its timing views, which carry the clock latency and the
port timing of the routed layout.

The kit's extraction rules hold one process corner. The three SPEF files of a
level hold that one extraction, with its capacitance scaled in the unit line to
the kit's RC corners (1.12 at slow, 1 at typical and 0.88 at fast), as the
sign-off timing reads them. The timing views leave out the board drivers
and hold the functional mode. The lane's views carry its own clock latency,
which the chip's clock tree allows for. Each of the lane's views is timed on
its extracted wires with the capacitance scaled to the corner's RC in the same
way. The chip's abstract gives the pads'
outer pins as its signal pins.

``make handoff`` reads each level's views back once it has collected them. An
OpenROAD session reads the kit's technology and cell abstracts with the
level's abstract, then each timing view in turn, and checks that every signal
pin of the abstract is a pin of each view and that no view has a pin that the
abstract lacks. Yosys reads the netlist with the kit's cell, memory and pad
models (and the lane's typical view at the chip) and checks that every
instance resolves. The logs are ``read_back.log`` and
``read_back_netlist.log`` in each folder. The GDS, the SPEF and the SDC are
not read back there.

Macro clock arrivals
--------------------

The tables give, for each SRAM clock pin of both levels, its arrival and the
earliest, mean and latest arrival at the flops that drive its address, data
and enable pins or take its read data, at the slow and fast corners. A
negative offset means that the SRAM is clocked ahead of its flops. Arrivals
are nominal, from each clock's pad.

.. Generated by scripts/checks/macro_clock_table.py from the databases of runs/26_release_1_2.rst at commit d70c878. Do not edit by hand.

The arrivals below come from runs/26_release_1_2.rst at commit d70c878.

Slow corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         1.353    1.341              1.351          1.364            +0.002
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        2.870    2.804              2.915          2.929            -0.044
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         2.889    2.884              2.900          2.942            -0.011
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        2.889    2.812              2.897          2.945            -0.008
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        2.882    2.888              2.938          3.018            -0.056
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        2.910    2.888              2.939          3.018            -0.030
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        2.944    2.901              2.928          2.986            +0.016
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        2.934    2.901              2.928          2.986            +0.006
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        2.963    2.874              2.933          3.018            +0.030
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        2.941    2.874              2.935          3.018            +0.006
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.922    2.804              2.910          2.924            +0.011
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.922    2.906              2.914          2.924            +0.008
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         2.933    2.909              2.917          2.929            +0.015
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        2.933    2.908              2.916          2.929            +0.017
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.969    2.852              2.958          2.972            +0.011
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.970    2.953              2.962          2.972            +0.008
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         2.981    2.956              2.965          2.977            +0.015
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        2.981    2.956              2.964          2.977            +0.017
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

Fast corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         0.565    0.559              0.566          0.570            -0.000
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        1.236    1.220              1.268          1.275            -0.033
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         1.249    1.252              1.263          1.298            -0.014
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        1.249    1.224              1.260          1.298            -0.011
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        1.269    1.258              1.341          1.379            -0.072
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        1.282    1.258              1.341          1.379            -0.059
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        1.252    1.255              1.281          1.330            -0.029
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        1.247    1.255              1.282          1.329            -0.035
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        1.294    1.257              1.331          1.379            -0.037
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        1.289    1.257              1.332          1.379            -0.043
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.262    1.208              1.255          1.262            +0.008
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.263    1.253              1.257          1.262            +0.005
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.271    1.255              1.260          1.268            +0.011
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.272    1.254              1.259          1.268            +0.013
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.277    1.223              1.269          1.277            +0.008
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.277    1.267              1.272          1.277            +0.005
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.286    1.270              1.275          1.283            +0.011
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.286    1.268              1.274          1.283            +0.013
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

.. End of the generated tables

Open items
----------

The chip's whole sign-off passes in release 1.2. These items are still open
and concern you as an integrator. ``signoff/pending`` lists the open items of
the sign-off rows with their figures.

.. list-table::
   :header-rows: 1

   * - Item
     - What it means for you
   * - Ground bounce of the output bus over the assumed budget on the south
       and east sides (section Simultaneous switching of the outputs)
     - Check it with your package's supply inductance before you fix the
       package, and plan for the slower pad or more I/O supply pads that the
       section names.
