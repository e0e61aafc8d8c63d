Input rows lost under output back-pressure after release 1.4
============================================================

Simulation of the release 1.4 RTL under output back-pressure lost input rows
where the interface guide allows only stripes to drop. Three frames of one
full tile each (9/7 with one level, 5/3 with three levels and 9/7 with four
levels, 128 rows, the guide's gap) lost rows 90 to 127 of the third tile with
the input overrun flag, under ``out_hold`` high for 2 us of every 3 us and
with ``out_hold`` low and ``out_clk`` at 33.6 MHz. A five-level 9/7 frame of
130 rows, a clear word and a three-level 5/3 frame of 64 rows, with
``out_clk`` at 18.9 MHz, cut the 64-row tile to 28 rows. Each case now has a
bench run that fails on the release 1.4 RTL and passes on the mended RTL.

Cause and fix
-------------

A pass that opens a stripe waits while the buffer that the stripe takes still
holds an unsent stripe. While it waits, the levels below it fill their two LL
row slots and queue passes, until the level-1 pass of an accepted row cannot
start. The scheduler then released every hold 32 cycles after the row was
accepted, but stage B still took the highest ready level first. In the duty
hold case a level-4 pass waited 37 us for the second tile's unsent level-3 LL
stripe, and after the release two passes of level 4 and two of level 3 ran
before the level-2 pass that freed level 1's LL slot. The level-1 pass
started 239 cycles after its row was accepted, while the pixel domain needs
the row's buffer again about 190 cycles after the release. While the holds
are released for a waiting level-1 row, stage B now takes the lowest ready
level first, so one pass of each level runs ahead of the row's pass.

The random sequences below found a second way to the same loss, which the
first fix made more frequent. A three-level 9/7 frame of 158 rows ends in a
30-row tile whose closing passes of level 2 wait for that tile's own unsent
stripes. With a slow ``out_clk`` they were still waiting when the next frame,
a one-level 9/7 tile, had started. That tile's level-1 pass of row 8 writes
its LL row into the ring words that the older tile's level-2 LL slots hold,
so it waited for two level-2 closing passes and two level-3 passes of the
older tile, 203 cycles in all. The scheduler now holds only passes of the
newest tile. Once a newer tile has started, the older tile's remaining passes
go ahead and drop their stripes if the buffers are still taken.

The level-1 waits above come from a display of the wait added to a scratch
copy of the scheduler, which is not in the repository. With both fixes the
longest wait in the three new runs is 150 cycles, and in ``workload`` and
``capacity`` it stays at 122 cycles.

Bench runs
----------

``duty_hold`` sends the three full-tile frames with ``out_hold`` high for 2
us of every 3 us and steps the hold's phase over 12 values.
``slow_output`` sends them with ``out_clk`` at 29.773 ns and steps the start
of the stimulus over four quarters of an output period.
``slow_output_short_tile`` sends the 130-row and 64-row frames at 52.872 ns,
and then the 158-row three-level frame and a 73-row one-level frame at 57.1
ns, each over four steps. Each step may drop stripes, but every chunk that
arrives must be right, dropped stripes must carry the output overrun flag,
no header may carry the input overrun flag, and ``irq`` must fall once the
output overrun flag is cleared. On the release 1.4 RTL::

    1946930.9 ns ERROR unexpected chunk tile 2 level 1 HL stripe 11 chunk 0 rows 1 last (header a0214b0b)
    2053387.7 ns case full_tile_frames: 481 chunks dropped, 37 wrong chunks, 59 headers with the input overrun flag, irq 1
    8236348.1 ns 4 of 12 duty hold steps lost input rows
    2719892.2 ns 4 of 4 slow output steps lost input rows
     391548.8 ns case slow_output_short_tile: 305 chunks dropped, 0 wrong chunks, 37 headers with the input overrun flag, irq 1
    2022899.2 ns case short_tile_one_level: 382 chunks dropped, 16 wrong chunks, 41 headers with the input overrun flag, irq 1

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 RTL
     - Lowest level first alone
     - Mended RTL
   * - ``duty_hold``
     - fails (4 of 12 steps)
     - passes
     - passes
   * - ``slow_output``
     - fails (4 of 4 steps)
     - passes
     - passes
   * - ``slow_output_short_tile``
     - fails (both parts, 4 of 4 steps each)
     - fails (second part)
     - passes
   * - The twelve runs of ``design.json`` and the eight earlier extra runs
     - pass
     - pass
     - pass
   * - ``FIGURE row_cycles``
     - 170
     - 170
     - 170

The unit benches, ``make back-drop-fault``, ``make row-bit-check`` and
``make row-sched-proof`` pass on the mended RTL.

Random sequences
----------------

``make random-frames`` (``scripts/random_frames.py``) writes random sequences
of three frames with the reference model. Each frame has its own filter, one
to five levels, a tile height of 64, 96 or 128 rows, and one tile and 0 to 39
more rows, and the frames are sent with the interface guide's gap. A word
that clears the output overrun flag follows a frame that ends in a short
tile. Each case runs on the testbench that sign-off builds with ``out_hold``
low and ``out_clk`` at a random period of 16 to 60 ns (slow), at 100 MHz with
``out_hold`` high for 2 us of every 3 us from a random phase (duty), and at
the rated clocks with ``out_hold`` low (rated). A run fails on a lost input
row, a wrong chunk or a missing summary. Each seed below is 100 cases, and
each took about 70 s with ``--jobs 6``.

.. list-table::
   :header-rows: 1

   * - RTL and seed
     - Slow, runs that lost rows
     - Duty, runs that lost rows
     - Rated, runs that dropped stripes
   * - Release 1.4 scheduler, seed 11
     - 19 of 100
     - 22 of 100
     - 1 of 100
   * - Mended RTL, seed 7
     - 0 of 100
     - 0 of 100
     - 0 of 100
   * - Mended RTL, seed 11
     - 0 of 100
     - 0 of 100
     - 1 of 100

Every run of the slow and duty variants dropped stripes, as the guide
allows. The one rated run that dropped stripes lost the same 8 chunks on
both RTLs. It goes from three levels to two after a frame that ends in a
31-row tile, where the guide's section Drops at a level count decrease
allows the drop. Before the script was written, a harness outside the
repository with the same draws ran the slow and duty variants. With the
lowest level first alone it lost rows in 1 and 1 runs of seed 7 and in 2 and
2 of seed 11, mostly at level count decreases after a frame that ends in a
short tile, which led to the second fix. The release 1.4 RTL lost rows in 16
and 9 runs of seed 7 there.

Not checked
-----------

The bound of about 160 cycles on the level-1 wait is derived in the
specification's section Scheduling rules and was measured only in these runs.
The random sequences cover three frames of tile heights 64, 96 and 128 with
the guide's gap, and no other gaps, blanking or tile heights. The second part
of ``slow_output_short_tile`` fails on the release 1.4 RTL only in a narrow
band of output periods around 57 ns. The gaps of the interface guide were
not searched again on this design.
