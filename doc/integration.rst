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

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA, which drives
30 mA. The core supply is VDD and VSS at 1.2 V, on three pads of every side.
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
delay grows with its load. The table gives that growth and the pad's edges at
each corner. They are read from the kit's Liberty of sg13g2_IOPadOut30mA
(``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C``) at 10 pF and an input slew of 0.1 ns.
Edges are taken from 10% to 90% of the I/O supply, and delays at the
threshold of the window (interface guide, section Output timing).

.. list-table::
   :header-rows: 1

   * - Corner
     - I/O supply (V)
     - Delay per pF, rise and fall (ns)
     - Edge, rise and fall (ns)
     - Rising less falling delay (ns)
   * - slow
     - 3.0
     - 0.106 and 0.090
     - 2.44 and 2.54
     - 0.21
   * - typical
     - 3.3
     - 0.070 and 0.058
     - 1.62 and 1.67
     - 0.35
   * - fast
     - 3.6
     - 0.051 and 0.042
     - 1.18 and 1.22
     - 0.37

The slow corner leaves the least margin, which the design specification
gives (section Output clock as built). From that margin and the table,
5.2 pF more on ``out_clk_fwd`` than on a data line, or 6.7 pF less on a
data line than on ``out_clk_fwd``, uses up the hold margin at the slow corner,
and 3.5 pF more on a data line uses up the setup margin. With equal loads
above about 32 pF on every line, an estimate from the slopes at 10 pF, hold fails, because the pad's rising delay,
which the clock takes, grows faster with load than the falling delay of a
data line. Whatever your traces add between a data line and ``out_clk_fwd``
at the receiver comes out of the valid window that the interface guide gives
(section Output timing), together with your receiver's own setup and hold.

Sign-off times only the rising edge of ``out_clk_fwd``. If you capture on its
falling edge, that edge must come at least 1.5 ns plus your receiver's setup
time after the rising edge of ``out_clk_fwd`` at its pin, and at least 1.5 ns
plus your receiver's hold time before the next one. The high time of
``out_clk_fwd`` is that of ``out_clk`` at its pin, shortened by the rising
less falling delay of the output pad in the table, and changed by whatever the
input pad, the clock tree and the forwarded clock's launch cells do to the
duty cycle, which was not measured. Choose the duty cycle of ``out_clk`` to
keep the falling edge inside those bounds.

The delay from ``out_clk`` to ``out_clk_fwd`` and the words that still arrive
after ``out_hold`` rises are given in the interface guide (sections Output
timing and Output hold). Size your receiver's buffer for those words plus the
time that your own logic takes to raise ``out_hold``.

Simultaneous switching of the output pads and coupling between neighbouring
pads were not analysed. Up to 34 bus outputs, each a 30 mA pad, can switch on
the same edge, and the ``out_clk`` input (pin 35) stands beside the
``out_clk_fwd`` output (pin 36).

Frames and gaps
---------------

Send each 256-column strip of your image as one frame. Between frames keep
``pix_fval`` low for at least the gap that the interface guide gives (section
Pixel bus), which depends on the height of the frame's last tile.

Supplies and power
------------------

The core takes its supply from its twelve VDD and VSS pads through a ring on
TopMetal2 and a grid of Metal5 and TopMetal1 straps. With the workload's
activity the chip's static drop is 1.25% on VDD and 0.87% on VSS, and each
lane's own drop is 0.07%, against the specification's 3% shared as 2% for the
chip and 1% for each lane. The workload's power is 253.3 mW. These figures
come from the sign-off run of ``runs/24_release_1_1.rst``, which leaves the
pads' own current out.

Hand-off views
--------------

The layout, the netlists, the parasitics and the timing views are build
results and are not kept in the repository. ``make handoff`` builds them from
a clean checkout and copies each level's set into ``build/handoff/vlane`` and
``build/handoff/runnel``, with ``manifest.txt``, which gives each file's size
and SHA-256 checksum.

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

.. Generated by scripts/checks/macro_clock_table.py from the databases of runs/24_release_1_1.rst at commit 59ee1e4. Do not edit by hand.

The arrivals below come from runs/24_release_1_1.rst at commit 59ee1e4.

Slow corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         1.343    1.335              1.343          1.358            +0.000
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        3.097    2.898              3.007          3.022            +0.090
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         2.993    3.061              3.092          3.222            -0.099
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        2.992    2.900              3.064          3.223            -0.071
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        3.067    3.073              3.188          3.229            -0.121
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        3.021    3.073              3.188          3.229            -0.167
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        3.215    3.095              3.141          3.219            +0.074
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        3.238    3.095              3.140          3.219            +0.098
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        3.067    3.075              3.211          3.268            -0.144
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        3.060    3.075              3.212          3.268            -0.152
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         3.210    3.093              3.199          3.213            +0.011
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        3.211    3.194              3.203          3.213            +0.008
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         3.221    3.197              3.206          3.218            +0.015
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        3.222    3.197              3.205          3.218            +0.017
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         3.184    3.066              3.172          3.186            +0.011
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        3.184    3.167              3.176          3.186            +0.008
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         3.195    3.171              3.179          3.191            +0.015
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        3.195    3.170              3.178          3.191            +0.017
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

Fast corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         0.561    0.558              0.564          0.569            -0.003
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        1.370    1.275              1.323          1.329            +0.047
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         1.313    1.328              1.346          1.427            -0.033
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        1.313    1.276              1.333          1.427            -0.020
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        1.368    1.334              1.524          1.557            -0.156
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        1.339    1.334              1.523          1.557            -0.184
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        1.433    1.355              1.384          1.414            +0.049
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        1.442    1.355              1.384          1.414            +0.058
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        1.364    1.333              1.530          1.574            -0.166
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        1.362    1.333              1.531          1.574            -0.169
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.394    1.341              1.387          1.394            +0.008
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.395    1.385              1.389          1.394            +0.005
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.403    1.387              1.392          1.401            +0.011
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.404    1.386              1.391          1.400            +0.013
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.365    1.311              1.357          1.365            +0.008
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.365    1.355              1.360          1.365            +0.005
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.374    1.358              1.363          1.371            +0.011
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.374    1.356              1.362          1.371            +0.013
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

Listed misses
-------------

The chip is not signed off. These misses of its latest whole run concern you
as an integrator. ``signoff/pending`` lists every open item with its figure.

.. list-table::
   :header-rows: 1

   * - Miss
     - What it means for you
   * - One net over the antenna ratio, 407.7 against 200, on Metal2 at the
       reset pin of a register near the north edge
     - The chip's layout is not clean for antennas. Gate damage there in
       manufacture would show as a register that does not reset. Timing,
       DRC and LVS are clean.
   * - Four stripe buffers clocked up to 0.184 ns ahead of their flops
     - Their clock pins lie outside the plan's 0.1 ns (the table above).
       Sign-off meets setup and hold on their paths at every corner.

