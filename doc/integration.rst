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
16 mA, to limit the bounce of the I/O supplies when the bus switches (section
Simultaneous switching of the outputs). ``irq`` uses sg13g2_IOPadOut30mA,
which drives 30 mA. It changes rarely, on ``core_clk`` and never with the bus,
so it adds nothing to the bus's switching. The core supply is VDD and VSS at
1.2 V, on three pads of every side. The pad ring's supply is IOVDD and IOVSS
at 3.3 V, on three pads of the north and east sides and two of the south and
west sides. Every signal pad takes its board side from IOVDD and its core side
from VDD. Each pad has the kit's 70 um square bond pad outside its outer edge,
joined to it on TopMetal2, and the seal ring runs round the die outside the
bond pads. The pad list of the hand-off views gives every pad's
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

   * - Chains
     - Scan inputs
     - Scan outputs
     - Flops
   * - 0 and 1
     - ``pix_data[0]`` and ``pix_data[1]``
     - ``out_data[0]`` and ``out_data[1]``
     - A segment of 949 flops in ``u_vlane0``, then the chip's own flops
   * - 2 and 3
     - ``pix_data[2]`` and ``pix_data[3]``
     - ``out_data[2]`` and ``out_data[3]``
     - A segment of 949 flops in ``u_vlane1``, then the chip's own flops
   * - 4 to 7
     - ``pix_data[4]`` to ``pix_data[7]``
     - ``out_data[4]`` to ``out_data[7]``
     - The chip's own flops only

In the release 1.8 build every chain holds 1,021 or 1,022 flops
(``runs/38_release_1_8.rst``), so a load takes 1,022 shift cycles, which also
unload the previous contents. The tester drives the inputs 10 to 20 ns after
the rising edge of ``core_clk`` and strobes the outputs 10 ns before the next
edge. Lockup latches join the segments where a chain passes from one clock
tree to another, and they add no shift cycle.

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

The next table gives sign-off's worst output setup and hold against
``out_clk_fwd`` with 10 pF on every line, from the release 1.8 build
(``runs/38_release_1_8.rst``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - +0.488
     - +0.416
   * - typical
     - +0.789
     - +0.635
   * - fast
     - +0.940
     - +0.816

The slow corner leaves the least margin. From that margin and the delays per
pF, a load on ``out_clk_fwd`` 3.0 pF above a data line's uses up the hold
margin, and a data line's load 2.4 pF above that of ``out_clk_fwd`` uses up
the setup margin. With equal loads on every line, up to the 15 pF at which the
pad's tables end, the rising and falling delays grow almost alike, and their
difference grows by only 0.03 ns at the slow corner. Whatever your traces add between a data line and
``out_clk_fwd`` at the receiver comes out of the valid window that the
interface guide gives (section Output timing), together with your receiver's
own setup and hold.

Sign-off times only the rising edge of ``out_clk_fwd``. If you capture on its
falling edge, that edge must come at least 1.5 ns plus your receiver's setup
time after the rising edge of ``out_clk_fwd`` at its pin, and at least 1.5 ns
plus your receiver's hold time before the next one. The table gives the high
and low times of ``out_clk_fwd`` at its pad with 10 pF, for an ``out_clk``
of 100 MHz with a duty cycle of 50% at its pin. They are the flow's timing of
the routed chip in the release 1.8 build, one corner a session, with late
arrivals and late delays (``runs/38_release_1_8.rst``). The early figures
differ from them by 0.048 ns at most. The input pad and the
clock tree lengthen the high time at the slow corner, and the 16 mA pad's
rising delay shortens it again by the table's rising less falling delay. Choose the duty cycle of ``out_clk`` to keep the falling edge
inside the bounds above.

.. list-table::
   :header-rows: 1

   * - Corner
     - High time (ns)
     - Low time (ns)
   * - slow
     - 5.407
     - 4.593
   * - typical
     - 5.081
     - 4.919
   * - fast
     - 4.955
     - 5.045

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
the drop on IOVDD. This section gives both from a simulation in ngspice of the
kit's own netlist of the pad cells with the kit's device models, for
sg13g2_IOPadOut16mA, which the chip carries, and for sg13g2_IOPadOut30mA as a
comparison. ``make sso`` runs it from the chip's pad list. The figures come
from its run on the pad list of the release 1.4 build
(``runs/30_release_1_4.rst``). The release 1.8 build has the same pads in the
same order, and its run gave the same figures (``runs/38_release_1_8.rst``).
``runs/27_output_bounce.rst`` records how the simulation is built.

The I/O supply rails run through every pad cell and the corner cells, so all
five IOVSS pads feed one ring and all five IOVDD pads another. An output's
current is taken to return mostly through the supply pads nearest to it. Each
side is therefore simulated alone, returning through its own supply pads only,
which is the worse case, and the whole ring with all five IOVDD and five IOVSS
pads as the better case. The west side carries no output and is simulated
only as part of the ring.

.. list-table::
   :header-rows: 1

   * - Side
     - Outputs of the group (pins)
     - Victims, low and high
     - IOVSS pads (pins)
     - IOVDD pads (pins)
   * - South
     - ``out_valid``, ``out_start`` and ``out_data[0:9]``, 12 (9 to 23)
     - ``out_data[0]`` and ``out_data[1]``
     - 1 (15)
     - 1 (11)
   * - East
     - ``out_data[10:24]`` and ``out_clk_fwd``, 16 (24 to 46)
     - ``out_data[10]`` and ``out_data[11]``
     - 2 (29 and 44)
     - 1 (37)
   * - North
     - ``out_data[25:31]``, 7 (47 to 55)
     - ``out_data[25]`` and ``out_data[26]``
     - 1 (56)
     - 2 (49, and 63 among the pixel inputs)
   * - West
     - None
     -
     - 1 (76)
     - 1 (85)
   * - Whole ring
     - 35
     - ``out_data[0]`` and ``out_data[1]``
     - 5
     - 5

Set-up
^^^^^^

Every output of the group but the two victims switches on the same edge, all
rising or all falling, from an ideal ramp on ``c2p`` with an input slew of
0.1 ns (10% to 90% of VDD), because every bus line is launched by the same
edge from a register beside its pad. ``out_clk_fwd`` switches with the data
lines on both edges, as an upper bound. The victims are the first two data
lines of the group in pin order, one held low and one held high. With one
node for each rail, which lines are the victims makes no difference. Every
output drives 10 pF to the board's ground. The bounce is read at the victim's
pad pin against the board within 25 ns of the edge: the highest level of the
low victim above the board's ground, and the lowest level of the high victim
below the board's IOVDD.

The on-die IOVDD and IOVSS of a group are one node each, loaded by every pad
cell of the group as the kit's netlist draws it: the outputs, the inputs, the
core supply pads and the I/O supply pads with their clamps, 23 cells on a side
and 92 on the ring. ``irq`` on the south side is held low, and the pin of
every input pad is held low by a board driver of 50 ohm. The corner and
filler cells hold no devices in the kit's netlist. The rails' own wiring is
left out, both its resistance along the ring and its capacitance. Core VDD and
VSS are ideal, with VSS at the board's ground.

Each I/O supply pad reaches the board's ideal IOVDD or ground through 5 nH and
0.1 ohm in series, with no coupling between the leads and without the board's
vias and planes. No figure for the package's inductance is on the build
machine, and the specification names only a package of 100 leads. 5 nH is a
typical figure for the supply path of a wire-bonded quad flat package of that
size, about 2 nH for a bond wire of about 2 mm, at about 1 nH a millimetre,
and about 3 nH for the package lead. The resistance is about that of the bond
wire in 25 um gold, and the lead adds little. A lower resistance would damp
the ringing less.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core and I/O supply (V)
     - Temperature (C)
     - Device models
   * - slow
     - 1.08 and 3.0
     - 125
     - ``mos_ss``, ``res_wcs``
   * - typical
     - 1.2 and 3.3
     - 25
     - ``mos_tt``, ``res_typ``
   * - fast
     - 1.32 and 3.6
     - -40
     - ``mos_ff``, ``res_bcs``

The corners are those of the kit's I/O Liberty files
(``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C``). Pad cells of one kind in one state are
simulated as one cell whose devices each stand for all of their copies in
parallel. That is exact while each rail is one node, and ``make sso`` runs the
falling edge of the south side at the typical corner once more with its 23
cells netlisted one by one, which gives the same readings within 0.1 mV in
145 s against 9 s.

With the kit's diode models, ngspice 45 stops on the small gate diodes of the
output clamps at the typical and fast corners and crawls at the slow corner.
The runs therefore use a copy of those models in which the transit time of the
antenna diodes (0.7 us) is zero. These diodes conduct forward only through a
series resistance of kilo-ohms. Where the kit's models run through, at the
typical and fast corners with the gate diodes left out, one pad's delays and
edges differ from those with the copy by under 1 ps
(``runs/27_output_bounce.rst``).

The specification gives no noise budget for the I/O supplies. These notes
assume 0.4 V on either rail, half of the 0.8 V highest input low level of
3.3 V LVTTL and LVCMOS inputs (JEDEC JESD8C), such as those of your FPGA. The
other half is left for the pad's own low output level under load, crosstalk
and the board's noise. The high level leaves a wider margin, so the same
0.4 V on IOVDD is a cautious limit.

Check against the Liberty
^^^^^^^^^^^^^^^^^^^^^^^^^

Before the bounce runs, one pad of each kind on ideal supplies into 10 pF is
held to the kit's Liberty at each corner. The delay runs from 50% of VDD at
``c2p`` to 50% of IOVDD at the pad, and the edge from 10% to 90% of IOVDD,
which are the thresholds of the Liberty files (their slew derate is 1). The
Liberty figures are interpolated at 10 pF and at the input slew of 0.1 ns.
Each cell of the table gives the simulated figure, then the Liberty's.

.. Generated by make sso (scripts/sso/simulate.py), Liberty comparison, from the pad list of runs/30_release_1_4.rst. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pad
     - Rising delay (ns)
     - Falling delay (ns)
     - Rising edge (ns)
     - Falling edge (ns)
   * - slow
     - sg13g2_IOPadOut30mA
     - 3.80 and 4.11 (-7.6%)
     - 3.58 and 3.91 (-8.4%)
     - 2.34 and 2.44 (-4.0%)
     - 2.45 and 2.54 (-3.8%)
   * - slow
     - sg13g2_IOPadOut16mA
     - 3.95 and 4.27 (-7.4%)
     - 3.71 and 4.05 (-8.5%)
     - 3.67 and 3.75 (-2.2%)
     - 3.47 and 3.54 (-2.0%)
   * - typical
     - sg13g2_IOPadOut30mA
     - 2.36 and 2.54 (-6.9%)
     - 2.00 and 2.19 (-8.5%)
     - 1.54 and 1.62 (-4.8%)
     - 1.59 and 1.67 (-4.4%)
   * - typical
     - sg13g2_IOPadOut16mA
     - 2.43 and 2.60 (-6.8%)
     - 2.07 and 2.26 (-8.4%)
     - 2.38 and 2.45 (-2.8%)
     - 2.21 and 2.27 (-2.3%)
   * - fast
     - sg13g2_IOPadOut30mA
     - 1.71 and 1.83 (-6.4%)
     - 1.33 and 1.46 (-8.9%)
     - 1.12 and 1.18 (-5.3%)
     - 1.16 and 1.22 (-5.3%)
   * - fast
     - sg13g2_IOPadOut16mA
     - 1.72 and 1.84 (-6.6%)
     - 1.37 and 1.50 (-8.6%)
     - 1.67 and 1.73 (-3.4%)
     - 1.57 and 1.61 (-2.8%)

.. End of the generated Liberty comparison

Every figure agrees within 10%. The simulated delays are 6 to 9% shorter at
every corner, and the edges 2 to 5% shorter. The cause of that difference was
not found.

The kit's Liberty gives sg13g2_IOPadOut4mA a delay of 8.6 ns and edges of 13.3
and 14.2 ns into 10 pF at the slow corner, and edges of 8.5 and 9.2 ns at the
typical corner. Its edge alone is longer than the 10 ns period of ``out_clk``
at the slow corner, so it cannot carry the bus and was not simulated.

Bounce
^^^^^^

The tables give the bounce at 5 nH a supply pad. For each victim the first
figure is that of the edge that drives it, falling for the low victim and
rising for the high victim. The budget judges the largest of the four
figures.

.. Generated by make sso (scripts/sso/simulate.py), bounce tables, from the pad list of runs/30_release_1_4.rst. Do not edit by hand.

.. list-table:: sg13g2_IOPadOut30mA, 5 nH a supply pad
   :header-rows: 1

   * - Group
     - Corner
     - Low victim, falling and rising edge (V)
     - High victim, rising and falling edge (V)
     - Within 0.4 V
   * - South
     - slow
     - 0.42 and 0.02
     - 0.30 and 0.20
     - no
   * - East
     - slow
     - 0.31 and 0.01
     - 0.38 and 0.28
     - yes
   * - North
     - slow
     - 0.27 and 0.01
     - 0.09 and 0.06
     - yes
   * - Whole ring
     - slow
     - 0.31 and 0.01
     - 0.21 and 0.15
     - yes
   * - South
     - typical
     - 0.79 and 0.04
     - 0.61 and 0.36
     - no
   * - East
     - typical
     - 0.66 and 0.03
     - 0.74 and 0.54
     - no
   * - North
     - typical
     - 0.58 and 0.03
     - 0.22 and 0.15
     - no
   * - Whole ring
     - typical
     - 0.66 and 0.04
     - 0.45 and 0.32
     - no
   * - South
     - fast
     - 1.16 and 0.07
     - 1.00 and 0.52
     - no
   * - East
     - fast
     - 1.04 and 0.06
     - 1.16 and 0.80
     - no
   * - North
     - fast
     - 0.94 and 0.06
     - 0.41 and 0.26
     - no
   * - Whole ring
     - fast
     - 1.04 and 0.07
     - 0.76 and 0.50
     - no

.. list-table:: sg13g2_IOPadOut16mA, 5 nH a supply pad
   :header-rows: 1

   * - Group
     - Corner
     - Low victim, falling and rising edge (V)
     - High victim, rising and falling edge (V)
     - Within 0.4 V
   * - South
     - slow
     - 0.24 and 0.01
     - 0.19 and 0.05
     - yes
   * - East
     - slow
     - 0.17 and 0.00
     - 0.25 and 0.07
     - yes
   * - North
     - slow
     - 0.15 and 0.01
     - 0.06 and 0.02
     - yes
   * - Whole ring
     - slow
     - 0.18 and 0.01
     - 0.13 and 0.04
     - yes
   * - South
     - typical
     - 0.48 and 0.02
     - 0.41 and 0.09
     - no
   * - East
     - typical
     - 0.37 and 0.02
     - 0.50 and 0.13
     - no
   * - North
     - typical
     - 0.33 and 0.02
     - 0.14 and 0.04
     - yes
   * - Whole ring
     - typical
     - 0.38 and 0.03
     - 0.30 and 0.08
     - yes
   * - South
     - fast
     - 0.80 and 0.04
     - 0.69 and 0.15
     - no
   * - East
     - fast
     - 0.62 and 0.03
     - 0.82 and 0.20
     - no
   * - North
     - fast
     - 0.55 and 0.05
     - 0.28 and 0.08
     - no
   * - Whole ring
     - fast
     - 0.62 and 0.05
     - 0.54 and 0.14
     - no

.. End of the generated bounce tables

With the 30 mA pads the south side is over the budget at every corner, with
0.42 V at the slow corner and 1.16 V at the fast corner, and every side and
the ring are over it at the typical and fast corners. The 16 mA pads lower the
bounce by 29 to 45%. With them every side and the ring meet the budget at the
slow corner, and the north side and the ring also at the typical corner. At
the fast corner every side is over it, by most on the east side (0.82 V),
where 14 lines switch against one IOVDD pad.

After the edge the victims ring below the board's ground and above its IOVDD,
by up to 1.46 V with the 30 mA pads and 0.83 V with the 16 mA pads at the
fast corner (``runs/27_output_bounce.txt``). The budget does not count these
swings, because they move each line away from your receiver's threshold, but
check them against its input ratings. They last longer than the 10 ns period
of ``out_clk``, so the next edge starts before they end, and the simulation
takes one edge alone.

Inductance at the budget
^^^^^^^^^^^^^^^^^^^^^^^^

The inductance a supply pad at which each group meets 0.4 V was searched at
each corner for both pads. From 5 nH the inductance is halved or doubled
until the budget lies between two runs, up to 20 nH, and that bracket is then
narrowed to 3%. The table gives the largest inductance that met the budget.

.. Generated by make sso (scripts/sso/simulate.py), inductance table, from the pad list of runs/30_release_1_4.rst. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Group
     - 30 mA, slow (nH)
     - 30 mA, typical (nH)
     - 30 mA, fast (nH)
     - 16 mA, slow (nH)
     - 16 mA, typical (nH)
     - 16 mA, fast (nH)
   * - South
     - 4.62
     - 1.56
     - 0.67
     - 10.98
     - 3.65
     - 1.50
   * - East
     - 5.32
     - 1.97
     - 0.90
     - 9.92
     - 3.53
     - 1.50
   * - North
     - 8.37
     - 2.83
     - 1.24
     - over 20
     - 6.83
     - 2.84
   * - Whole ring
     - 6.91
     - 2.33
     - 1.04
     - 16.59
     - 5.48
     - 2.30

.. End of the generated inductance table

With the 16 mA pads the bus meets the budget at every corner only if each I/O
supply pad's path has at most 1.50 nH on the south and east sides and 2.84 nH
on the north side. With the 30 mA pads the south side needs 0.67 nH.

As a cross-check, the formula V = N × L × I / t, with N the outputs that
switch on one supply pad, L = 5 nH, and I / t the pad's drive current from the
kit's drive strength simulation (SimOutDriveStrength, in the documentation of
its pad library) over the Liberty's edge, gives 2.26 V on IOVSS for the south
side and 1.28 V for the whole ring at the fast corner with the 30 mA pads. The
simulation gives 1.52 V and 1.58 V on the on-die IOVSS rail, and 1.16 V and
1.04 V at the low victim's pad, which stays below the rail behind its own
driver and its 10 pF load. The formula puts the ring 43% below the south side,
while the simulation puts it 10% below at the victim and 4% above on the
rail, so sharing the supply leads of the whole ring helps far less than the
count of outputs per supply pad suggests.

The chip therefore carries sg13g2_IOPadOut16mA on ``out_data``,
``out_valid``, ``out_start`` and ``out_clk_fwd``. It lowers the bounce at
every side and corner, its delay into 10 pF is within 0.16 ns of the 30 mA
pad's at every corner in the kit's Liberty, and the clock
and the data keep one pad type, so their skew stays the register and pad
mismatch. It does not meet the budget at the typical and fast corners with
5 nH a supply pad. With the pad order and the board as they are, a package
whose I/O supply paths have at most 1.5 nH is what the budget needs.
``make checks`` holds the chip's output pads, as its pad list names them, to
the budget, and fails on the 16 mA pads for that reason.

These items stay open.

.. list-table::
   :header-rows: 1

   * - Item
     - What is needed
   * - Package inductance
     - The inductance of the package's I/O supply leads and bond wires,
       which replaces the assumed 5 nH, held to the table above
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
activity the chip's static drop is 1.18% on VDD and 0.85% on VSS, and each
lane's own drop is 0.07%, against the specification's 3% shared as 2% for the
chip and 1% for each lane. The drop leaves the pads' own current out. The
workload's power is 227.6 mW, of which the pads take 84.8 mW. These figures
come from the sign-off runs of the release 1.8 build
(``runs/38_release_1_8.rst``). With sg13g2_IOPadOut30mA on the bus the pads
took 108.5 mW in release 1.3 (``runs/28_release_1_3.rst``).

Hand-off views
--------------

The layout, the netlists, the parasitics and the timing views are build
results and are not kept in the repository. ``make handoff`` builds them from
a clean checkout and copies each level's set into ``build/handoff/vlane`` and
``build/handoff/runnel``, with ``manifest.txt``, which gives each file's size
and SHA-256 checksum. The chip's set comes from its routed database in
``build/runnel``.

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

The lane's abstract gives each signal pin the gate area behind it, but
neither the lane's own metal nor its drivers and diodes, since these can join
the pin only above the pin's layer. A router's antenna check at the chip then
treats each lane net as one that nothing inside the lane protects. The lane
carries a diode beside each gate that one of its input ports drives, and the
chip places a diode beside each lane input pin, each gate that a lane output
drives and each SRAM input that no tie cell holds. If you route to the lane
yourself, check the merged layout's antenna ratios with
``scripts/checks/antenna_gds.py``, which reads the drawn metal of the lanes
and the SRAMs.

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

.. Generated by scripts/checks/macro_clock_table.py from the databases of runs/38_release_1_8.rst at commit 47c364a. Do not edit by hand.

The arrivals below come from runs/38_release_1_8.rst at commit 47c364a.

Slow corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         1.406    1.394              1.405          1.418            +0.001
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        2.906    2.930              2.936          2.941            -0.030
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         2.915    2.932              2.940          2.944            -0.026
``u_core.u_llbuf.u_macro``             B_CLK core_clk 48       32        2.914    2.812              2.938          2.963            -0.024
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        2.906    2.908              2.955          2.995            -0.049
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        2.902    2.908              2.954          2.995            -0.052
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        2.928    2.842              2.953          3.060            -0.026
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        2.923    2.849              2.950          3.060            -0.027
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        2.887    2.866              2.948          3.021            -0.061
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        2.906    2.866              2.947          3.020            -0.041
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.984    2.874              2.977          2.992            +0.007
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.985    2.968              2.980          2.992            +0.005
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         3.005    2.970              2.985          2.997            +0.020
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        3.006    2.968              2.982          2.997            +0.024
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.966    2.856              2.959          2.975            +0.007
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.967    2.950              2.962          2.975            +0.005
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         2.988    2.952              2.967          2.980            +0.020
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        2.988    2.951              2.964          2.979            +0.024
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

Fast corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         0.581    0.575              0.582          0.587            -0.001
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        1.256    1.273              1.277          1.278            -0.020
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         1.240    1.285              1.290          1.294            -0.051
``u_core.u_llbuf.u_macro``             B_CLK core_clk 48       32        1.240    1.220              1.287          1.294            -0.048
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        1.262    1.301              1.311          1.325            -0.049
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        1.252    1.283              1.310          1.325            -0.058
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        1.245    1.240              1.280          1.334            -0.036
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        1.241    1.253              1.281          1.334            -0.041
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        1.235    1.276              1.305          1.333            -0.070
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        1.251    1.276              1.304          1.333            -0.053
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.275    1.225              1.269          1.278            +0.006
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.276    1.266              1.272          1.278            +0.004
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.290    1.267              1.275          1.282            +0.014
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.290    1.266              1.273          1.282            +0.017
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.262    1.212              1.257          1.265            +0.006
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.263    1.253              1.259          1.265            +0.004
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.277    1.255              1.262          1.269            +0.014
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.278    1.253              1.261          1.269            +0.017
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

.. End of the generated tables

Open items
----------

Every whole and release sign-off run of release 1.8 passes
(``runs/38_release_1_8.rst``). These items are still open and concern you as
an integrator. ``signoff/pending`` lists the open items of the sign-off rows
with their figures.

.. list-table::
   :header-rows: 1

   * - Item
     - What it means for you
   * - Ground bounce of the output bus, simulated in section Simultaneous
       switching of the outputs, over the assumed 0.4 V budget at 5 nH a
       supply pad at the typical and fast corners with the chip's 16 mA
       pads, reaching 0.82 V at the fast corner
     - Hold your package's supply lead inductance to that section's table of
       the inductance at the budget before you fix the package. The 16 mA
       pads need at most 1.5 nH a supply pad.
