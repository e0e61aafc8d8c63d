Design review
=============

The plan was reviewed against the requirements before the design started, in
readings of normal operation, of limits and mode changes, and of the budgets.
A second reading of the plan added cases S1 to S4. Each fault below was shown
with a failing case. The table gives the fix that the specification now
contains and the test or run that covers it. The column "Status" gives the
outcome of the latest run of the named test.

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
     - skew 0.517 ns and the chip's SRAM pins within 0.095 ns of the flop
       mean at the slow corner (``runs/15_closure_signoff.rst``); the lane's
       SRAM pins within 0.017 ns of their flops' mean at both corners on the
       rebuilt lane (*Lane SRAM clock taps*), open until the chip is rebuilt
       on that lane
   * - R8
     - The pixel clock tree from a corner pad is too slow for the 1.5 ns hold
       window
     - medium
     - ``pix_clk`` pad in the middle of the pixel group, 1.25 ns budget to the
       capture flops
     - Hold at both corners on the ``pix_*`` ports
     - passes (sign-off, every corner)
   * - R9
     - A stopped core clock lets the pixel domain overwrite unread rows
     - medium
     - Per-slot release and free handshakes, whole rows dropped with the
       input overrun flag, restart at the next tile
     - Bench runs ``core_stop``, ``core_reset``, ``out_reset`` and
       ``first_cycle``
     - passes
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
       closes as a short tile
     - Bench run ``core_stop``
     - passes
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
       level and a last tile of 1, 2, 17, 18, 34 or 66 rows, or two levels
       and a one-row last tile, a stripe is lost whatever the gap.
     - medium
     - None in the design. The interface guide asks for 1,456 cycles after
       such a frame and 128 cycles of line blanking before a one-row last
       tile, and states the loss with fewer levels.
     - Bench run ``short_tile_gap``, at the gap and below it
     - passes; open with one or two levels (9/7), where the bench
       run ``short_tile_levels`` fails and CI runs it as a listed miss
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
