Output bandwidth at the full pixel rate
=======================================

The first complete RTL passed 7 of the 12 testbench runs. Workload, capacity,
cfgchange, frame_short and core_stop lost stripes with the output overrun flag
while ``out_hold`` stayed low::

    274270.9 ns ERROR flags 010 not expected in tile 1 level 1 HH stripe 6 chunk 1 rows 4
    431315.7 ns ERROR 3 chunks of case workload never arrive
    capacity step 1: a row every 192.0 core cycles is not sustained
    FIGURE row_cycles 208.0

Cause
-----

The stream needs 91.5% of the output bus. The lanes wrote a stripe macro in
every cycle of an emitting pass, 128 cycles at level 1, and lane writes win
the single-port macro. When the chunk being read lay in a macro that was being
written, the reader stalled far longer than the 16-word FIFO covers, and the
link idled about 7% of the time. With strict lowest-level-first service the
level-4 and level-5 stripes then starved and were dropped when their buffers
were needed again. Separately, the scheduler still ran the closing passes of a
frame's last tile alone as soon as they were ready, which delayed the next
frame's rows past the two row buffers, and ``pix_in`` held the last kept row
of a cut tile until the next tile, which made its ending collide with the next
tile's start.

Fix
---

A stripe word now holds four columns of one row, and the assembler writes a
whole word with the fourth column, so a macro takes a lane write at most one
cycle in four. The reader reads the four row words of a column group and
reorders them, so the output format is unchanged. A stripe becomes urgent once
its level starts filling its other buffer. The scheduler follows the
specification's rules for lone closing passes, and ``pix_in`` ends a cut tile
at once.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 7 of 12
     - 12 of 12
   * - ``FIGURE row_cycles`` (limit 192)
     - 208
     - 176
   * - Link idle with a chunk waiting (unit bench, five levels)
     - 7.0%
     - 0.5 to 1.1%
   * - cb_asm and out_link cells
     - 6,221
     - 8,926

A planted fault (``tests/faults/slow_scheduler.patch``, listed under
``[[fault]]`` of the chip's sign-off configuration) makes the scheduler wait
24 cycles after each pass. The sign-off check ``faults`` ran it and saw the
capacity run fail, because not even 208 core cycles a row were sustained.

The capacity run sustains 176 core cycles a row and fails at 170, where the
stream needs 103% of the bus, so the bus and not the core sets the figure.
The frame_short run now leaves the 512-cycle gap that the interface guide asks
for after frames of fewer than 64 rows.

Not checked: gate-level simulation and timing after placement of the new
reader. A change of level count from five to one at the full rate still drops
a stripe in two runs of the unit bench. The top bench's cfgchange run, which
changes the level count at every boundary, passes.
