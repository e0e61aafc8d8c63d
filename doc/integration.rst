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
length and load, and capture the bus with it. Drive ``pix_clk`` from the same
source as the pixel data so that the pixel bus's window holds at the pads.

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
``core_clk`` at 40 ns. Both modes load every output with 10 pF.

Frames and gaps
---------------

Send each 256-column strip of your image as one frame. Between frames keep
``pix_fval`` low for at least the gap that the interface guide gives (section
Pixel bus), which depends on the height of the frame's last tile.

Supplies and power
------------------

The core takes its supply from its twelve VDD and VSS pads through a ring on
TopMetal2 and a grid of Metal5 and TopMetal1 straps. With the workload's
activity the chip's static drop is 1.15% on VDD and 0.89% on VSS, and each
lane's own drop is 0.07%, against the specification's 3% shared as 2% for the
chip and 1% for each lane. The workload's power is 253.8 mW. These figures
come from the sign-off run of ``runs/15_closure_signoff.rst``, which leaves the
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
     - ``vlane_func.sdc``, ``vlane_shift.sdc``, and ``final.sdc`` as the
       flow applied it
     - ``runnel_func.sdc``, ``runnel_shift.sdc``, and ``final.sdc`` as the
       flow applied it
   * - Pad list
     -
     - ``pad_list.csv`` and ``pad_list.txt``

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

.. Generated by scripts/checks/macro_clock_table.py from the databases of the chip's closure run (runs/15_closure_signoff.rst, flow at commit 2b8e8f7). Do not edit by hand.

The arrivals below come from the chip's closure run (runs/15_closure_signoff.rst, flow at commit 2b8e8f7).

Slow corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         1.319    1.303              1.312          1.333            +0.007
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        2.915    2.900              2.951          2.968            -0.036
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         2.947    2.873              2.879          2.887            +0.069
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        2.947    2.753              2.893          3.034            +0.055
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        2.904    2.876              2.930          2.992            -0.026
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        2.926    2.875              2.925          2.992            +0.001
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        2.874    2.908              2.944          2.984            -0.069
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        2.855    2.908              2.944          2.984            -0.089
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        2.924    2.906              2.950          3.015            -0.026
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        2.902    2.906              2.951          3.015            -0.049
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.761    2.865              2.969          2.978            -0.208
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.761    2.967              2.974          2.980            -0.212
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         2.749    2.967              2.976          2.984            -0.226
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        2.749    2.965              2.974          2.984            -0.225
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         2.738    2.842              2.946          2.955            -0.208
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        2.738    2.944              2.951          2.957            -0.212
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         2.727    2.944              2.953          2.961            -0.226
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        2.727    2.942              2.951          2.961            -0.225
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

Fast corner
^^^^^^^^^^^

====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
Macro                                  Pin   Clock    Flops in Flops out Pin (ns) Earliest flop (ns) Flop mean (ns) Latest flop (ns) Pin - mean (ns)
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============
``u_core.u_ibuf.u_macro``              A_CLK pix_clk  33       0         0.553    0.544              0.548          0.561            +0.005
``u_core.u_ibuf.u_macro``              B_CLK core_clk 9        24        1.289    1.275              1.309          1.317            -0.020
``u_core.u_llbuf.u_macro``             A_CLK core_clk 27       0         1.302    1.260              1.264          1.269            +0.038
``u_core.u_llbuf.u_macro``             B_CLK core_clk 44       32        1.302    1.205              1.270          1.330            +0.032
``u_core.u_sb_hh_ping.u_macro``        A_CLK core_clk 74       64        1.272    1.259              1.301          1.329            -0.029
``u_core.u_sb_hh_pong.u_macro``        A_CLK core_clk 74       64        1.279    1.259              1.299          1.329            -0.020
``u_core.u_sb_hl_ping.u_macro``        A_CLK core_clk 74       64        1.236    1.260              1.281          1.317            -0.045
``u_core.u_sb_hl_pong.u_macro``        A_CLK core_clk 74       64        1.229    1.260              1.280          1.317            -0.051
``u_core.u_sb_lh_ping.u_macro``        A_CLK core_clk 74       64        1.266    1.275              1.300          1.328            -0.034
``u_core.u_sb_lh_pong.u_macro``        A_CLK core_clk 74       64        1.246    1.284              1.302          1.328            -0.055
``u_core.u_vlane0/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.201    1.235              1.281          1.287            -0.080
``u_core.u_vlane0/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.201    1.280              1.283          1.287            -0.082
``u_core.u_vlane0/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.196    1.281              1.285          1.289            -0.089
``u_core.u_vlane0/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.197    1.278              1.284          1.293            -0.088
``u_core.u_vlane1/u_state_hi.u_macro`` A_CLK core_clk 43       0         1.178    1.212              1.258          1.265            -0.080
``u_core.u_vlane1/u_state_hi.u_macro`` B_CLK core_clk 9        32        1.178    1.257              1.261          1.264            -0.082
``u_core.u_vlane1/u_state_lo.u_macro`` A_CLK core_clk 43       0         1.174    1.258              1.263          1.267            -0.089
``u_core.u_vlane1/u_state_lo.u_macro`` B_CLK core_clk 9        32        1.174    1.256              1.262          1.270            -0.088
====================================== ===== ======== ======== ========= ======== ================== ============== ================ ===============

.. End of the generated tables

Listed misses
-------------

The chip is not signed off. These misses of its latest whole run concern you
as an integrator. ``signoff/pending`` lists every open item with its figure.

.. list-table::
   :header-rows: 1

   * - Miss
     - What it means for you
   * - Setup at the slow corner, 11 core register endpoints by up to
       0.222 ns
     - The core is not guaranteed at 135 MHz at the slow corner. The pads'
       timing is met.
   * - Hold in scan shift mode, 3 endpoints by up to 0.102 ns
     - Scan shift is not guaranteed on those paths. The shift simulation with
       the routed delays of the fast corner passes on every chain.
   * - Slew and capacitance, 4 and 4 pins
     - Four address pins of one stripe buffer see slow edges at the slow
       corner.
   * - Frames whose last tile is short, with the 9/7 filter and one or two
       levels
     - A stripe can be lost whatever the frame gap. The interface guide
       (section Pixel bus) gives the cases.
