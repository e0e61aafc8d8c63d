Output clock rebuilt as a matched structure
===========================================

The release build met the output bus window with +0.016 ns of setup and +0.396
ns of hold at the slow corner (*Clean-checkout sign-off and release 1.0*), and
the design review's cases C2 to C7 stood open against its output clock. The
bus registers hung on the tree builder's ``out_clk`` tree, whose leaves stood
where the stripe buffers left room, behind 193 balance buffers that were
balanced only on estimated wires. The forwarded clock shared nothing with the
data below the tree's root buffer, reached its launch cell over a feed of its
own, and left through an ``sg13g2_buf_1``, while eight data bits passed a scan
multiplexer and a repair buffer. The ``out_clk`` multiplexer stood 840 um from
its pad from the clock tree stage on, and no stage after the tree timed the
bus.

The chip was not synthesized again. This run starts from the detailed
placement of the baseline build that *Pad feeds and route prediction* also
starts from. A script that is not part of the flow edited that placement to
hold the new forwarded clock cells of ``rtl/clock_buffer.sv``. The clock tree,
shift mode hold, global route and detailed route stages and the extraction
then ran on it at 4 threads.

Fix
---

The clock tree stage first fixes both test-mode clock multiplexers on legal
sites beside their pads (FIRM), and the floorplan check fails a multiplexer
more than 100 um from its pad. It then takes every buffer off the paths from
the bus registers and from the forwarded clock's launch to their pads (17 on
this database) and marks those nets dont-touch, which global placement also
does from now on.

The 34 bus registers and the launch get a branch of their own from a root
buffer at the multiplexer. The branch is a binary tree laid along the output
channel, each parent midway between its children, with eight groups of four or
five loads at one depth, and every wire at a depth gets the repeaters that the
longest wire there needs, so that every load passes the same eight buffers::

    Fixed u_core.u_out_clock_mux.u_mux at (2241.6, 1300.3) um beside u_pad_out_clk
    Fixed u_core.u_pix_clock_mux.u_mux at (352.3, 1901.3) um beside u_pad_pix_clk
    Took 17 buffers off the paths to 35 output pads and kept repair off those paths
    Laid the output bus clock: 35 loads in 8 groups, 0/2/1/0 repeaters at depths 0/1/2/3
    Moved 23 other loads of u_core.out_clock to output_clock_fifo_root_net for the tree builder

The other 23 registers of the domain hang on a second root buffer, whose net
the tree builder grows. Both roots are fixed before the tree builder runs,
because a trial showed that it moves the driver of a net that it is given
toward the middle of the sinks, about 900 um here. The earlier branch is then
delayed to the other's mean arrival::

    Output clock branches: bus registers at 1.997 ns, the other 23 registers at 1.691 ns
    Output clock branches: bus registers at 1.937 ns, the other 23 registers at 1.900 ns
    Added 2 buffers to balance the output clock's branches

The forwarded clock now leaves through an ``sg13g2_mux2_1`` with both data
inputs on the clock and its select tied low, the cell type of the scan
multiplexers, behind an ``sg13g2_buf_1`` that stands in for the registers'
clock-to-output. Without that buffer the slow corner kept +0.337 ns of setup
against +0.640 ns of hold in a trial on the same database, and with it +0.440
and +0.518 ns. ``flow/bus_timing.tcl`` opens a stage's database with one
corner loaded a session, slow, fast and then typical, and fails the stage on a
negative slack of the bus or between the two branches. Make runs it after
every stage from the clock tree on.

Results
-------

The "Before" column gives the baseline build's own stages. Figures are
``flow/bus_timing.tcl``'s, one corner a session, on the flow's extraction of
the detailed route scaled to each corner's RC, or on wires estimated from
placement where the row says so. Sign-off was not run on either database.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Before
     - This run
   * - Bus setup / hold, slow, detailed route
     - +0.147 (``out_data[2]``) / +0.361 (``out_data[27]``)
     - +0.356 (``out_data[2]``) / +0.593 (``out_data[8]``)
   * - Bus setup / hold, typical, detailed route
     - +0.655 / +0.514
     - +0.705 / +0.712
   * - Bus setup / hold, fast, detailed route
     - +0.894 / +0.647
     - +0.886 / +0.826
   * - Worst setup bit, slow, detailed route: register clock, pad pin
     - 3.389, 8.482
     - 1.860, 7.084
   * - Forwarded clock, slow, detailed route: launch cell output, pad pin
     - 3.172, 7.171
     - 1.997, 5.996
   * - Worst setup bit, fast, detailed route: register clock, pad pin
     - 1.422, 3.645
     - 0.795, 3.063
   * - Forwarded clock, fast, detailed route: launch cell output, pad pin
     - 1.429, 3.187
     - 0.841, 2.599
   * - Common path credit, worst setup bit, slow and fast, detailed route
     - 0.178, 0.072
     - 0.164, 0.070
   * - Setup into the bus registers from the other ``out_clk`` registers,
       slow, detailed route
     - -1.005 (``_36834_``)
     - +0.551 (``_36834_``)
   * - Bus setup / hold after the clock tree stage, placed wires, slow,
       typical, fast
     - +0.368 / +0.357, +0.782 / +0.400, +0.899 / +0.466
     - +0.441 / +0.514, +0.754 / +0.646, +0.913 / +0.770
   * - ``out_clk`` registers after the clock tree stage, slow: mean and spread
     - 3.292, 0.195
     - 1.924, 0.126
   * - ``pix_clk`` registers after the clock tree stage, slow: mean and spread
     - 1.528, 0.053
     - 1.596, 0.061
   * - Cells added to ``out_clk`` by the clock tree stage
     - 193 balance buffers and the tree builder's
     - 25 on the bus branch and the two roots, 2 balance buffers, and the
       tree builder's for 23 registers
   * - Worst setup / hold of the clock tree stage, two corners
     - +0.051 / +0.023
     - +0.034 / +0.042
   * - Shift mode hold after its stage
     - -0.002
     - -0.017
   * - Worst setup / hold after global route, two corners
     - +0.336 / +0.038
     - +0.349 / +0.047

The worst bus setup stays on a bit behind a scan multiplexer at every corner.
The setup path into the bus registers from ``_36834_`` runs through nine
placement buffers of its fan-out to the 34 registers and four hold delay
cells, and it is the closest of the paths between the two branches.

Between the branches the worst hold into the bus registers is +0.088 ns at the
fast corner after the clock tree stage's hold repair, and in a trial session
before that repair the same path read -0.055 ns at the fast corner and -0.059
ns at the typical corner, and ``flow/bus_timing.tcl`` failed that database.
The script also failed a copy of the clock tree stage's database with ten
buffers in front of the forwarded clock's launch (hold -0.481 ns on
``out_start`` at the slow corner). The floorplan check failed a copy of that
database with the output clock's multiplexer moved to (1402.6, 1292.8) um,
883.8 um from its pad, and passed both multiplexers at 44.8 and 45.0 um on the
database itself.

Shift mode hold ends its stage 0.017 ns short, against 0.002 ns in the
baseline. The flow repairs it next in the ECO stage's shift mode round, which
was not run here.

Not checked
-----------

Route repair, the ECO stages, the final stage and sign-off were not run, so
the bus was not judged by sign-off's extraction and the route repair and ECO
stages' edits are not in these figures. Make's calls of
``flow/bus_timing.tcl`` were checked only by a dry run of make, and the script
itself ran on each stage's database by hand, on the SPEF for the detailed
route. Global placement was not run with the new scripts, so the pixel clock's
multiplexer beside its pad and the stripped pad paths come from the clock tree
stage alone on this database. The changed ``rtl/clock_buffer.sv`` passed
sign-off's design and bench checks. Gate simulation, coverage, mutants and
equivalence were not run on it. The detailed route left 16 nets with antenna
violations for the later stages (the baseline's left 22). The floorplan check
also fails on the baseline's own synthesis (cells and SRAMs fill 0.530 of the
core against a target of 0.53), which this run does not change.
