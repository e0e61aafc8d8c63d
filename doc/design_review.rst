Design review
=============

The plan was reviewed against the requirements before the design started, in
readings of normal operation, of limits and mode changes, and of the budgets.
A second reading of the plan added cases S1 to S4. Each fault below was shown
with a failing case. The table gives the fix that the specification now
contains and the test or run that covers it. The column "Status" gives the
outcome of the latest run of the named test.

Cases F1 to F6 are faults of the RTL that simulation showed, each with its
failing case run on the testbench. F1 to F5 were found on the release 1.3
design, more failing cases of F1 on the release 1.4 design, and F6 on the
release 1.5 design. The fixes are in the RTL and in the specification.

Cases C1 to C13 come from the first review of the output channel change,
which placed the output registers in a channel beside their pads, gave the
output clock a last level of group buffers balanced by delay buffers, and
launched the forwarded clock from that tree. The review read the documents,
the flow scripts and constraints, the run records and the sign-off reports,
and ran timing sessions of its own in OpenROAD on the final database after
the ECO stage. For these cases the column "Fix" gives what the documents now
say or what the flow now builds. The output clock was rebuilt for cases C2 to
C7 (``runs/22_output_clock.rst``), and their status gives the figures of the
release 1.1 build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - 32-row tiles back to back at the full rate need 199.6 cycles a row
       when the closing passes run as extra passes
     - high
     - Closing passes merge with the next tile's first row passes. The
       smallest tile is 64 rows (specification, "Row budget").
     - Bench runs ``capacity`` and ``workload``
     - passes
   * - R2
     - Elapsed cycles per row equal 192 at the full rate whatever the
       real capacity
     - medium
     - The capacity run raises the pixel rate until a row is lost and prints
       ``FIGURE row_cycles``
     - Bench run ``capacity``, and a planted slower scheduler
     - passes
   * - R3
     - A new configuration is applied to the previous tile's closing work
     - high
     - Four configuration banks, a bank tag with every pass, separate tags for
       the closing part of a merged pass
     - Bench run ``cfgchange``
     - passes
   * - R4
     - LL and HL of the last level are both written to the single-port HL
       memory in one cycle
     - high
     - The last level's LL goes to a four-row ring in the LL buffer and is
       copied into the HL memory in cycles without a lane write. The
       single-port wrapper asserts one request a cycle.
     - Bench runs ``l1_97`` and ``l5_97`` with the assertion
     - passes
   * - R5
     - A 56-row last tile has 7-row columns at level 4, and the core cannot
       learn that the tile is short
     - high
     - A row is released with its last flag only when the next row starts or
       the frame ends. The lane closes odd columns with two closing passes.
     - Bench run ``frame_short``
     - passes
   * - R6
     - Lane straps on Metal5 run parallel to the Metal1 rails and join almost
       none of them
     - high
     - The lane's supply pins are TopMetal1 straps at the top's pitch, with
       Metal5 only over its SRAMs
     - Grid and IR checks of the lane's sign-off run
     - passes (IR 0.07%)
   * - R7
     - Early SRAM clock taps and OCV give 0.62 to 0.77 ns of skew
     - medium
     - SRAM pins at most 0.1 ns early, flops within 0.15 ns of the mean
     - Clock insertion and skew script
     - passes: skew 0.464 ns at the slow corner and 0.226 ns at the fast
       one in the release 1.8 build, with every SRAM pin of both levels
       within 0.070 ns of its flops' mean at both corners
       (``runs/38_release_1_8.rst``). The long tap feeds are repeated, route
       repair balances the taps to a common target, and the clock tree stage
       brings each far tree buffer to the middle of its loads.
   * - R8
     - The pixel clock tree from a corner pad is too slow for the 1.5 ns hold
       window
     - medium
     - ``pix_clk`` pad in the middle of the pixel group, 1.25 ns budget to the
       capture flops
     - Hold at both corners on the ``pix_*`` ports
     - passes (sign-off, every corner)
   * - R9
     - A stopped core clock lets the pixel domain overwrite unread rows. With
       the handshakes below, the core frees a row's slot when it starts the
       row's level-1 pass, and the pixel domain writes the next row but one
       into that slot at once. If ``core_clk`` stops outside reset during the
       128-cycle read, the core reads the rest of the row from that later
       row, and nothing but the input overrun flag of a dropped row shows
       it.
     - medium
     - Per-slot release and free handshakes, whole rows dropped with the
       input overrun flag, restart at the next tile. The interface guide
       (section Reset) allows ``core_clk`` to stop only while ``rst_n`` is
       low.
     - Bench runs ``core_reset``, ``out_reset`` and ``first_cycle``
     - fixed in the documents, and the runs pass. Bench run ``core_stop``
       stops ``core_clk`` outside reset and leaves that tile unchecked.
   * - S1
     - One closing pass cannot finish a 9/7 column of odd length
     - high
     - Two closing passes for odd columns, the second merged with the next
       tile's row 1, which uses other lane stages
     - Bench run ``frame_short``, lane unit test
     - passes
   * - S2
     - Three tiles can be in progress with two configuration banks
     - high
     - Four banks with two-bit tags, and both tiles' tags on a merged pass
     - Bench run ``cfgchange``
     - passes
   * - S3
     - The last-row flag of a short tile is known only after the row is
       written
     - high
     - The last flag travels with the row release, not in the buffer words
     - Bench run ``frame_short``
     - passes
   * - S4
     - After an input overrun the core holds a tile with no last row
     - medium
     - The row released before a dropped row is marked last, so the tile
       closes as a short tile. ``core_clk`` stops only while ``rst_n`` is
       low (R9).
     - Bench run ``core_stop``
     - passes, with the tile in which ``core_clk`` stops left unchecked
   * - A1
     - The lanes wrote a stripe macro in every cycle of a pass, so the reader
       stalled for up to 128 cycles, the link idled 7% of the time, and
       level-4 and level-5 stripes starved and were dropped at the full rate
     - high
     - A stripe word holds four columns of one row and takes one lane write
       in four cycles. A stripe turns urgent once its level fills its other
       buffer.
     - Bench runs ``workload`` and ``capacity``
     - passes
   * - A2
     - A short tile's stripe landed in the buffer that its predecessor's last
       stripe still held
     - medium
     - Stripes of a level alternate between ping and pong across tile
       boundaries
     - Bench run ``frame_short``
     - passes
   * - A3
     - Short frames sent back to back need more output words per row than the
       bus carries, because their stripes are padded to four rows
     - medium
     - None in the design. The interface guide asks for a gap after every
       frame whose last tile is short (row A4), which covers frames of fewer
       than 64 rows.
     - Bench runs ``frame_short`` and ``short_frame_gap``
     - passes with the gap
   * - A4
     - A frame whose last tile is short, followed at once by the next frame,
       loses that frame's first stripes with the output overrun flag. A
       frame of one row after a 193-row tile (9/7, 256-row tiles) needs
       1,449 pixel clock cycles of gap, and a one-row last tile (9/7) loses
       its own level-2 stripe whatever the gap. With the 9/7 filter, one
       level and a last tile of 17, 18, 33, 34, 50, 65 or 66 rows (of
       those tried), the tile's last stripe is lost whatever the gap,
       because it opens before the bus has sent the stripe two before it.
     - medium
     - The interface guide asks for 1,456 cycles after such a frame and 256
       cycles of line blanking before a last tile of one or two rows. The
       scheduler holds a pass that would open a stripe on an unsent stripe
       of the same tile at the tile's end, or of an older tile of full
       height, while no input row waits for it.
     - Bench runs ``short_tile_gap`` and ``short_tile_levels``, at the gap
       and blanking and below them
     - passes
   * - A5
     - Frames under 64 rows with the gap of 512 pixel clock cycles that the
       interface guide asked for lose the last one-row tile's eight chunks.
       Frames of three rows back to back need 788 cycles, and a one-row
       frame after a 33-row frame needs 1,208.
     - medium
     - None in the design. The interface guide's gap of 1,456 cycles after
       a short last tile covers these frames.
     - Bench runs ``short_frame_gap``, at the gap and below it, and
       ``frame_short``
     - passes
   * - C1
     - The interface guide and the integration notes told the board to
       capture the output bus on the rising edge of ``out_clk_fwd``, with
       which the bus changes. A receiver built that way takes words while
       they change.
     - high
     - The interface guide gives the valid window between two rising edges
       and a capture on a delayed or phase-shifted copy of ``out_clk_fwd`` or
       on its falling edge, and the integration notes follow it
     - Sign-off's output setup and hold at every corner
     - fixed in the documents
   * - C2
     - The specification said that data and forwarded clock share the output
       clock tree down to its last level, with its groups within 0.1 ns. In
       sign-off their common path ends at the root buffer (``clkbuf_0``) for
       the south bits and at the third level for the north bits, OCV on the
       rest is outside the budget, and the bus registers' clocks spread far
       wider, because the groups are balanced only at the clock tree stage on
       estimated wires and some hang on feeds without a buffer
       (``clkbuf_4_10_0`` at (1314, 1270) feeds ``output_clock_group_20`` at
       (2005, 2241)).
     - high
     - The bus registers and the forwarded clock's launch hang on a branch
       of their own, a binary tree along the output channel in which every
       load passes the same cells, and the rest of ``out_clk`` on another
       branch (specification, "Clock tree budget"). The flow times the bus on
       each stage's wires from the clock tree on (C7).
     - Sign-off's output setup and hold at every corner, and the flow's bus
       timing after every stage
     - closed (``runs/22_output_clock.rst``); bus setup 0.388 ns and hold
       0.575 ns at the slow corner in the release 1.1 build
   * - C3
     - The ``out_clk`` multiplexer stands beside its pad at (2241.6, 1300.3)
       after detailed placement and at (1402.6, 1292.8) from the clock tree
       stage on, 840 um away, so the pad's output wire carries 151 fF with a
       0.43 ns slew. The pixel clock's multiplexer moved from (526, 1947) to
       (739, 1985). The cause was not traced.
     - medium
     - The clock tree stage fixes both multiplexers on legal sites beside
       their pads before any tree is built, and the floorplan check fails a
       multiplexer more than 100 um from its pad
     - The floorplan check, seen to fail on a multiplexer moved 883.8 um from
       its pad
     - closed (``runs/22_output_clock.rst``); the ``out_clk`` and ``pix_clk``
       multiplexers 44.8 um and 45.0 um from their pads in the release
       1.1 build
   * - C4
     - The forwarded clock's launch cell, an ``sg13g2_buf_1``, drives its pad
       with a 0.26 to 0.30 ns slew, so the clock's pad is later than the
       windows assume and spends 0.133 ns of the slow hold window, of which
       0.110 ns are left. The flow matches clock and data at the pads'
       inputs, where this does not show.
     - medium
     - The forwarded clock leaves through an ``sg13g2_mux2_1`` with both data
       inputs on the clock, the cell type of the scan multiplexers, behind an
       ``sg13g2_buf_1`` that stands in for the registers' clock-to-output
       (``rtl/clock_buffer.sv``). The flow takes every buffer off the bus's
       and the clock's pad paths and keeps repair off those nets. The bus is
       timed at the output pins.
     - Sign-off's output hold at the slow corner
     - closed (``runs/22_output_clock.rst``); bus hold 0.575 ns at the slow
       corner in the release 1.1 build
   * - C5
     - The forwarded clock is fed from ``clkbuf_4_11_0`` at (1314.7, 1217.2)
       to its delay buffers at (2235.4, 1391.0), 440 fF over about 1.1 mm,
       on a path that no data bit shares. The flow measured the distance to a
       group buffer rather than to the leaf's driver.
     - medium
     - The launch is a load of the bus branch, in a group with its
       neighbouring bus registers, so it passes the same cells as every bit
       and has no feed of its own
     - Sign-off's output setup and hold at every corner
     - closed (``runs/22_output_clock.rst``); the forwarded clock at its
       launch 1.605 ns and at its pad pin 6.049 ns at the slow corner in
       the release 1.1 build
   * - C6
     - The FIFO's read-side groups are balanced to the bus's latest group. The
       path from ``_34932_``, clocked through eight balance buffers at
       3.203 ns, to ``_33353_``, clocked at 2.555 ns, keeps 0.0115 ns of setup
       at the slow corner, and four hold delay cells were added.
     - medium
     - The FIFO's read side hangs on a branch of its own from a second root
       buffer, which the tree builder grows, and only the earlier of the two
       branches is delayed, to the other's mean arrival. The flow's bus
       timing fails a stage on a negative slack between the branches.
     - Sign-off's setup at the slow corner, and the flow's bus timing after
       every stage
     - closed (``runs/22_output_clock.rst``); setup between the branches
       1.854 ns at the slow corner in the release 1.1 build
   * - C7
     - The flow cuts the output bus by a false path whenever a session loads
       both corners, because such a session gives the forwarded clock one
       latency for both. No flow stage times the bus after the clock tree
       stage, and ``final.sdc`` carried the cut of the 34 bus ports into the
       hand-off, where the integration notes offered it without saying so.
     - medium
     - ``make handoff`` ships the mode SDCs alone, and the integration notes
       say why. ``flow/bus_timing.tcl`` times the bus one corner a session
       after every stage from the clock tree on and fails the stage on a
       negative slack.
     - The flow's bus timing after every stage, seen to fail on a database
       with ten buffers in front of the launch, and sign-off's output setup
       and hold at every corner
     - closed (``runs/22_output_clock.rst``); the final stage's bus timing
       0.367 ns of setup and 0.565 ns of hold at its worst corner in the
       release 1.1 build
   * - C8
     - The documents gave the 10 pF load but not how the window depends on
       it. At the slow corner 1 pF more on ``out_clk_fwd`` than on a data line
       spends the hold margin, and the threshold and edges at which the window
       holds were not given.
     - medium
     - The integration notes ask for loads matched within about 1 pF and give
       the delay per pF, the edges and the threshold at each corner. Trace
       mismatch comes out of the valid window of the interface guide.
     - None
     - fixed in the documents
   * - C9
     - ``out_clk_fwd`` follows ``out_clk`` at the pins by 0.3 to 0.8 of a
       cycle, with no fixed phase. The stop after ``out_hold`` was counted on
       ``out_clk`` edges without saying at which pin, and ``out_valid`` falls
       about 8 ns after the counted edge at the slow corner, so a board that
       counts edges at its receiver takes more words than it expects.
     - medium
     - The interface guide counts the stop at the pins, names the
       ``out_clk_fwd`` edge with which it shows and the words that still come,
       and gives the delay from ``out_clk`` to ``out_clk_fwd``
     - Bench run ``hold``, for the stop in ``out_clk`` edges
     - fixed in the documents
   * - C10
     - In shift mode ``out_clk_fwd`` carries ``core_clk``, and no output is
       timed against it. In reset the output registers clear while
       ``out_clk_fwd`` runs. The output clock's balance buffers delay the
       output registers' clocks against their scan neighbours, which is the
       structural cause of chain 4's lost stage in the zero-delay shift
       simulation.
     - low
     - The interface guide says that only ``out_valid`` marks a word, and
       what ``out_clk_fwd`` carries in reset and in test mode
     - Own check ``scan_shift``
     - fixed in the documents; the shift simulation with routed delays
       passes on every chain (``runs/21_release_1_0.rst``, and again in
       ``runs/24_release_1_1.rst``)
   * - C11
     - Simultaneous switching and pad adjacency were not analysed. Up to 34
       outputs of 30 mA switch on one edge, and the ``out_clk`` input pad
       stands beside the ``out_clk_fwd`` output pad. A first estimate by
       formula, with an assumed 5 nH for each supply pad's bond wire and
       lead, gave 2.26 V of ground bounce on the south side at the fast
       corner, against an assumed budget of 0.4 V.
     - medium
     - The chip carries sg13g2_IOPadOut16mA on ``out_data``, ``out_valid``,
       ``out_start`` and ``out_clk_fwd``, with the pad order kept, and
       sign-off times the bus on these pads. The integration notes (section
       Simultaneous switching of the outputs) give the simulation and the
       package inductance at which each side meets the budget.
     - ``make sso``, an ngspice simulation of each side's pads with the kit's
       pad netlist and models, held to the kit's Liberty within 10%, and
       ``make checks``, which holds the chip's pads to 0.4 V. At 5 nH the
       16 mA pads give 0.82 V at most (east, fast) against 1.16 V for the
       30 mA pads (south and east, fast).
     - open, over the budget at the typical and fast corners with the 16 mA
       pads at 5 nH; met at every corner at 1.5 nH or less a supply pad;
       pad adjacency not analysed. The whole and release sign-off runs of
       the routed chip with the 16 mA pads pass in the release 1.8 build
       (``runs/38_release_1_8.rst``).
   * - C12
     - The README's output bus figure and the closure run's record describe
       the database before the ECO stage, and the ECO stage's record gave no
       bus figure.
     - low
     - The README names the database and gives the bus figures after the ECO
       stage, which the ECO stage's record quotes from its sign-off report
     - Sign-off's output setup and hold at every corner
     - fixed in the documents
   * - C13
     - This table had no case for the output channel change, which changed
       the floorplan and the clock structure after the plan was reviewed.
     - low
     - Cases C1 to C12
     - This review
     - fixed in the documents
   * - F1
     - A long ``out_hold`` or a slow ``out_clk`` over the end of a frame
       whose last tile is short (9/7, five levels, a 27-row frame, the
       interface guide's gap, a 128-row frame) cut the next frame's tile to
       one or two rows with the input overrun flag. A pass held for an
       unsent stripe of its tile kept an input row slot or an LL row slot.
       Three frames of one full tile each (9/7 with one level, 5/3 with
       three, 9/7 with four, the gap) under ``out_hold`` high for 2 us of
       every 3 us or with ``out_clk`` at 33.6 MHz cut the third tile to 90
       rows. After the holds were released, the higher levels' queued passes
       ran before the level-2 pass that freed level 1's LL slot. A one-level
       frame after a frame that ends in a short tile, with a slow
       ``out_clk``, lost rows behind the older tile's held closing passes,
       whose LL rows hold the ring words that the new tile's level 1 writes.
     - high
     - The scheduler holds only passes of the newest tile, releases every
       hold while an urgent level-1 row cannot start, until that row's pass
       starts, and meanwhile starts the lowest ready level first
       (specification, "Scheduling rules").
     - Bench runs ``hold_short_tile``, ``duty_hold``, ``slow_output`` and
       ``slow_output_short_tile``
     - passes
   * - F2
     - A four-row five-level tile after a 128-row two-level tile lost its
       stripes of levels 3 to 5 with ``out_hold`` low and the gaps kept,
       on the older tile's unsent LL stripes, which hold those levels' words.
     - medium
     - The scheduler holds a pass whose stripe the unsent LL stripe of an
       older tile covers.
     - Bench run ``level_increase``
     - passes
   * - F3
     - A short last tile of 6 or 9 rows behind a full tile of its frame lost
       a stripe with the gap kept, on the full tile's unsent stripe in the
       same buffer.
     - medium
     - The scheduler holds a pass whose stripe would open on an unsent
       stripe of an older tile of full height.
     - Bench run ``short_last_tile``
     - passes
   * - F4
     - After a change to fewer levels, the LL copy read LL buffer words
       that lane 0 wrote in the same cycle, which the macro does not define.
     - high
     - An aborted copy row reads nothing and ends once no read is in
       flight.
     - Bench run ``ll_copy``, with the LL buffer wrapper's assertion
     - passes
   * - F5
     - A stripe that opened in the cycle in which its buffer's last read was
       done was lost without the output overrun flag.
     - medium
     - The stripe takes the buffer.
     - Bench run ``hold_stripe_free``
     - passes
   * - F6
     - A two-row five-level 5/3 frame after a 147-row four-level 9/7 frame
       (224-row tiles) lost its level-5 stripe with ``out_hold`` low and the
       interface guide's gap kept, on the older tile's unsent level-4 LL
       stripe. The hold of F2 left out tiles shorter than their configured
       height, and the reader sends such a tile's LL stripe after its other
       stripes, 22 row times after its last row here.
     - medium
     - The hold of F2 covers the LL stripe of a short tile too.
     - Bench run ``short_tile_level_increase``
     - passes
