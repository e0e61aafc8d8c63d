Pad feeds and route prediction
==============================

This record covers two faults of the chip's last clean build. Sign-off's
electrical check failed on ``u_pad_pix_data_1/p2c`` with 1.356 ns of slew
against the pad's limit of 1.2 ns, and global route read setup 1.3 ns better
than the routed and extracted wires. Both were traced on a copy of the
databases of a baseline build whose stage inputs match commit e0d9cdf, and
each changed stage was run again in a scratch folder at 1 to 3 threads. The
changes are:

* ``flow/pad_nets.tcl`` (new) buffers the far loads of every input pad and
  reports every pad's core net, called from ``flow/detail_place.tcl``.
* ``flow/settings_runnel.tcl`` gives the chip's global-route RC by layer,
  and ``flow/open.tcl`` applies it at each corner's capacitance scale.

Pad feeds
---------

An input pad drives its core pin about as weakly as the smallest buffer. The
pixel capture flops sit near the ``pix_clk`` pad, up to 1.3 mm from the low
data pads, and ``pix_data[0]`` to ``pix_data[3]`` also reach the lanes' scan
inputs. Placement estimated these wires well inside the limit, so repair left
them, and the routed wires broke it. Repair does buffer a pad's net when its
estimate is over the margin: a trial with a margin of 50% on the baseline's
detailed placement buffered ``pix_data_p2c[1]``. The pad's net in the new
report on the baseline's detailed placement, its slew there (placed estimate,
0.312 pF) and on the baseline's routed wires (0.496 pF extracted), at the slow
corner::

    u_pad_pix_data_1       p2c   pix_data_p2c\[1\]                        u_pad_pix_data_1/p2c                 2    1767    1289  _35230_/D
    u_pad_pix_data_1/p2c ^ 0.36:0.87 v 0.37:0.80
    u_pad_pix_data_1/p2c                    1.20    1.36   -0.16 (VIOLATED)

The same line after the change::

    u_pad_pix_data_1       p2c   pix_data_p2c\[1\]                        u_pad_pix_data_1/p2c                 1      50      50  pad_feed_u_pad_pix_data_1/A

Repair does not mend it later. The baseline's route repair, which repairs on
the extracted wires, reports the same pin after its repair::

    u_pad_pix_data_1/p2c                    1.20    1.36   -0.16 (VIOLATED)
    Routed worst setup slack -0.647 ns, worst hold slack 0.024 ns after repair

On the global routes of the re-run below, ``repair_design`` left
``pix_data[0]`` at 1.09 ns against its target of 0.96 ns, also with the
placement wire figure raised to 0.26 fF a micron. Why it leaves a pad's net on
routed or global-routed wires was not found. The fix is therefore made in
placement.

Detailed placement now moves every load farther than 100 um from an input
pad's core pin onto a new net, driven by an ``sg13g2_buf_4`` placed at the
core edge beside the pad, and repair then treats that net like any other.
Clock pads are left to the tree. The stage ends with a table of every pad's
core net: its driver, its pins' half perimeter and its farthest load. On the
baseline's global placement 31 pad nets took a buffer. Where an SRAM or a lane
stands at the core edge, the legalizer put the buffer past it, so the longest
pad net that remains is 392 um (``pix_data[6]``).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed estimate)
     - Baseline
     - This change
   * - Longest input pad net, half perimeter
     - 1,857 um
     - 392 um
   * - Worst input pad slew (``p2c``)
     - 0.91 ns (``pix_data[0]``)
     - 0.29 ns
   * - Pixel input setup slack before the tree
     - +0.660 ns
     - +0.607 ns
   * - Placed worst setup slack
     - -0.545 ns
     - -0.544 ns

Route prediction
----------------

Global route estimates wires with each layer's resistance and capacitance. The
flow set none, so the estimate took the technology LEF's (0.515 ohm and 0.093
fF a micron on Metal2 to Metal5) and applied no corner scale, while route
repair reads the kit's extraction with its capacitance scaled by 1.12 at the
slow corner. On the routed baseline the extracted wires give 0.44 ohm and
0.149, 0.162, 0.172 and 0.176 fF a micron on Metal2 to Metal5, and 20 ohm a
via. Over every net the estimate held 0.58 of the extracted capacitance.

The fix gives global route per-layer figures fitted by least squares to the
baseline's extracted nets over the lengths that the global router gives each
layer, with the corner's scale on capacitance. Those lengths read longer than
the routed wires on Metal2, where the router reaches the pins, so the fit
gives Metal2 less per micron than it extracts. The fit reads nets over 200 um
within 3% and nets under 50 um 1.4 to 1.6 times too high, so paths of short
nets read pessimistic. The committed figures are the fit less 5%. That scale
was chosen on this database and on a second chip, which the fit had not seen,
the routed and extracted database of *Output clock rebuilt as a matched
structure*. The lane's routes fit lower figures (0.094 to 0.159 fF a micron),
so the chip takes its own, and the lane keeps the LEF's figures, since it is
signed off.

Each estimate below times one global route database in an OpenROAD session of
its own, which opens it as the flow's stages do, estimates the global routes,
and then reads the extracted SPEF at each corner's scale as route repair does.
The netlist is therefore the one that was routed. The per-net figures come
from the SPEF that the estimate writes, set against the extracted one. Lines
for the baseline::

    GR flow RC worst setup slack 0.336 ns, worst hold slack 0.038 ns, tns 0.000      (LEF figures)
    GR flow RC worst setup slack -0.983 ns, worst hold slack 0.030 ns, tns -48.023   (committed)
    Routed SPEF worst setup slack -1.005 ns, worst hold slack 0.014 ns, tns -61.124

.. list-table::
   :header-rows: 1

   * - Worst setup slack, slow corner
     - LEF figures
     - Lane fit
     - Chip fit
     - Committed
     - Extracted
   * - Baseline
     - +0.336 ns
     - -0.508 ns
     - -1.128 ns
     - -0.983 ns
     - -1.005 ns
   * - Second chip
     - +0.349 ns
     - not run
     - -0.710 ns
     - -0.560 ns
     - -0.533 ns

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - LEF figures
     - Committed
     - Extracted
   * - Baseline total negative slack
     - 0.000 ns
     - -48.0 ns
     - -61.1 ns
   * - Second chip total negative slack
     - 0.000 ns
     - -43.3 ns
     - -34.1 ns
   * - Capacitance over extracted, every net (baseline)
     - 0.577
     - 1.025
     - 1
   * - The same, 796 nets of the 50 worst paths (baseline)
     - 0.566
     - 1.020
     - 1
   * - The same, 708 nets of the 50 worst paths (second chip)
     - 0.561
     - 1.010
     - 1
   * - Resistance over extracted, every net (baseline)
     - 1.303
     - 1.036
     - 1

The baseline's worst path, under every estimate and on the extracted wires,
runs from the output FIFO's read pointer (``_36834_``) through placement
buffers and four hold delay cells to an output register (``_35093_``). Its
first buffer, ``place15103`` (``sg13g2_buf_1``), drives 0.236 pF extracted,
and 0.196 pF in the lane fit's estimate. The next paths start at ``_36442_``
in the chip fit and on the extracted wires. On the second chip the committed
figures put ``_36495_`` to ``_36555_`` first at -0.560 ns and ``_36441_`` to
``_34503_`` at -0.531 ns, and the extracted wires put ``_36441_`` first at
-0.533 ns and that path at -0.501 ns.

The nets that differ most are long bus wires on Metal4, such as ``net14297``
from ``place14298``: 1,604 um of global route, 1,591 um routed, 299 fF in the
chip fit and 415 fF extracted. Their global routes are as long as their routed
wires, so detours round the SRAMs are already in the estimate. What is missing
is the coupling of dense parallel wires, up to 0.23 fF a micron on that net,
which a per-layer figure cannot carry.

Global route was then run again from the baseline's hold-repaired clock tree
database, once with the fit and once with the committed figures. With the
committed figures its setup repair started from -0.996 ns on 493 endpoints,
upsized 291 cells, added 128 buffers and left 23 endpoints, and hold repair
added 82 delay cells. Hold ends 8 ps short after the stage's last repairs::

    Global route worst setup slack 0.336 ns, worst hold slack 0.038 ns        (baseline)
    Global route worst setup slack -0.305 ns, worst hold slack 0.008 ns       (chip fit)
    Global route worst setup slack -0.190 ns, worst hold slack -0.008 ns      (committed)

The lane's global routes read the same way: +0.284 ns with the LEF's figures,
-0.152 ns with the lane's own fit and -0.033 ns extracted.

Both changes in the flow
------------------------

Both changes together ran from the baseline's global placement through the
clock tree, shift hold repair and global route at 2 threads, with the lane's
fit in place of the chip's, since the chip's fit was made while the run went
on. Detailed routing was stopped in its pin access: the baseline's took 193
CPU minutes, more than the time left for this run at 2 threads. The run's
global routes were then timed with the committed figures::

    Clock tree worst setup slack 0.051 ns, worst hold slack 0.024 ns
    Global route worst setup slack 0.040 ns, worst hold slack 0.050 ns        (lane fit)
    GR estimate worst setup slack -0.219 ns, worst hold slack 0.038 ns, tns -1.527   (committed)

On the same estimate the baseline's global routes read 1.09 ns of slew at
``u_pad_pix_data_1/p2c``, which routed at 1.36 ns.

.. list-table::
   :header-rows: 1

   * - Figure (global routes, committed figures)
     - Baseline
     - This run
   * - Worst input pad slew (``p2c``), slow
     - 1.09 ns (``pix_data[1]``)
     - 0.43 ns (``test_mode``)
   * - Worst pixel pad slew, slow
     - 1.09 ns
     - 0.39 ns
   * - Pixel input setup slack
     - +1.963 ns
     - +1.857 ns
   * - Pixel input hold slack
     - +0.528 ns
     - +0.647 ns
   * - Worst setup slack
     - -0.983 ns
     - -0.219 ns

In the first clean build
------------------------

The first clean build with both changes (commit cbeb47d) ended its global
route stage at +0.158 ns of worst setup slack after the stage's repair, and
route repair read -0.534 ns on the routed wires before its own repair, 0.69 ns
apart. Two OpenROAD sessions at one thread and the slow corner only opened the
build's databases as the flow's stages do, with the corner's layer figures.
One estimated the saved global routes of ``8_global_route.odb``, and the other
read ``8_route.odb`` with the extraction scaled to the slow corner, as route
repair reads it. Both give the stage's own figures, so the routes read back are
the ones the stage timed::

    gr worst setup slack 0.158 ns, worst hold slack 0.053 ns, tns 0.000
    routed worst setup slack -0.534 ns, worst hold slack -0.068 ns, tns -3.460

The two databases hold the same 90,715 instances with the same masters, since
detailed routing changes no cell. The antenna diodes (240 at the lane's pins and
60 from antenna repair) and the repair's layer jumpers are in place before the
stage's last estimate. The fill cells come after it and have no signal pins.
Only 4 diode pins sit on the 168 nets of the 50 worst routed paths. None of
them explains the gap.

Each of the 50 worst routed endpoints was timed on the global routes as well.
For 48 of them the worst path has the same startpoint, and 37 start at
``_35007_`` (``u_core.u_out_link.land_memory[1]``), which also starts all 15
routed endpoints that miss. The slack each path loses splits as follows.

.. list-table::
   :header-rows: 1

   * - Slack lost, global route to routed (slow corner)
     - Worst endpoint ``_32750_/D``
     - Mean of the 50 worst
   * - Data path, startpoint clock pin to endpoint
     - 0.614 ns
     - 0.510 ns
   * - Capture clock earlier
     - 0.105 ns
     - 0.115 ns
   * - Launch clock earlier (a gain)
     - -0.039 ns
     - -0.064 ns
   * - Clock reconvergence pessimism and setup time
     - 0.012 ns
     - 0.014 ns
   * - Total
     - 0.692 ns
     - 0.575 ns

The data path carries the gap. On the worst path seven stages lose 0.645 ns,
each behind one of four long nets that the estimate reads light. Their guides
run as long as the routed wires or longer, so the detailed router made no
detours. Their resistance agrees within 8%, except that ``_09289_`` extracts
713 ohm against 571 ohm estimated. The slow corner's stages, with pin
capacitance in the load column::

    Stage              Net        Routed   Load (GR / routed)   Delay (GR / routed)
    _25445_/Y          _09289_     707 um   0.135 / 0.160 pF     0.574 / 0.651 ns
    place14355/X       net14354   2280 um   0.417 / 0.493 pF     0.597 / 0.652 ns
    place14354/X       (its input wire, net14354)                0.844 / 1.002 ns
    place13749/X       net13748    778 um   0.145 / 0.174 pF     0.773 / 0.880 ns
    _25514_/X          (its input slew, net13748)                0.456 / 0.508 ns
    place13577/X       net13576   1989 um   0.377 / 0.458 pF     0.850 / 0.979 ns
    _25793_/Y          (its input slew, net13576)                0.683 / 0.750 ns

Over the 168 nets of the 50 paths the estimate holds 0.865 of the extracted
capacitance and 1.011 of the resistance, with guides 1.108 times the routed
length. Over every net it holds 1.005 and 1.031. The estimate reads long nets
low and short nets high.

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Capacitance, estimate over extracted
     - Extracted, fF a micron
   * - Under 50 um
     - 18,167
     - 1.325
     - 0.178
   * - 50 to 200 um
     - 5,708
     - 1.028
     - 0.176
   * - 200 to 500 um
     - 1,406
     - 0.958
     - 0.183
   * - 500 to 1,000 um
     - 515
     - 0.942
     - 0.186
   * - 1,000 to 1,500 um
     - 264
     - 0.892
     - 0.200
   * - Over 1,500 um
     - 167
     - 0.933
     - 0.190

The 28 nets over 500 um on the 50 paths read lower still, because they couple
more. Coupling is 55% of their extracted capacitance, at 0.210 fF a micron,
against 50% and 0.191 fF a micron on the other 918 nets of that length.

The clock gives 0.066 ns on the worst path. The estimate reads the trunk from
the ``core_clk`` pad heavy, since its nets of about 400 um extract at 37 to 42
fF against 59 to 75 fF estimated. The trunk is common to launch and capture, so
both clocks arrive about 0.10 ns earlier and that cancels. The launch branch
then loses 0.066 ns at ``clock_tap_east_0_delay_10``, a delay buffer on
the east spine's net, whose total capacitance and resistance agree within 3%.
Why that tap reads later on the routed spine was not traced.

Global route's repair changed 9 of the 218 cells on the 50 paths, upsizing 7
and adding 2 buffers. On the worst path it upsized ``_25445_`` to
``sg13g2_nand2_2`` and left the path at +0.158 ns, short of its margin of
0.35 ns. The cells were sized on the light estimate, but the gap is in the
wires that the estimate reads.

The cause is the spread of the estimate from path to path, not a bias of the
layer figures. Over the 7,636 endpoints in both reports the estimate reads
slack 0.036 ns low on average, with a standard deviation of 0.200 ns, and on
the 50 worst endpoints of the global routes it reads 0.098 ns low. Global
route's repair uses this estimate, so it works on every path that the
estimate reads short of its margin, and the paths left worst after routing are those whose long nets
it reads lightest. The agreement within 0.03 ns above was measured on
databases built before this change, whose repair at global route read other
figures and so selected no such paths.

Two uniform raises of the capacitance of Metal2 to Metal5 were timed on the
same global routes. Each narrows the gap on the worst endpoint only by reading
every endpoint more pessimistic on average. These are trials on this database
only, and no repair ran on them.

.. list-table::
   :header-rows: 1

   * - Metal2 to Metal5 capacitance
     - Committed
     - 1.10 times
     - 1.20 times
   * - Global route worst setup slack
     - +0.158 ns
     - -0.262 ns
     - -0.682 ns
   * - Endpoints that miss on the global routes
     - 0
     - 4
     - 154
   * - Worst endpoint, global route less routed
     - 0.692 ns
     - 0.272 ns
     - -0.148 ns
   * - Every endpoint, mean of the same
     - -0.036 ns
     - -0.171 ns
     - -0.308 ns

The worst endpoint is ``_32750_/D`` under every figure. No small fix was found,
so the flow is unchanged. Route repair, which repairs on the extracted wires,
brought this build's setup slack to +0.190 ns. Its log reads::

    Routed worst setup slack -0.534 ns, worst hold slack -0.218 ns before repair
    Routed worst setup slack 0.190 ns, worst hold slack -0.067 ns after repair

Not checked
-----------

The fit was made on the baseline database, and its 5% scale on that and the
second chip, so two routed chips stand behind the figures. Neither change was
routed in this run, so the routed slew of the pad nets and the agreement of
global route with routed timing after this run's own repair are not shown. No
sign-off run was made. The output clock pad's core net (0.78 ns on the
committed estimate) is left to its tree. The repair margin of global route
(0.3 ns above the setup margin) was set for the old estimate and is unchanged,
as is the placement estimate, which also carries no corner scale. The lane
keeps the LEF's figures, and its gap of 0.32 ns stands. Why ``repair_design``
leaves a pad's net on extracted and global-routed wires was not found.

In the first clean build only the slow corner and setup were compared. The
per-endpoint spread was not measured on the baseline or the second chip, the
launch tap's 0.066 ns was not traced to its wire, and a larger setup margin at
global route was not tried.
