Stripes lost at a level count increase after a short tile
==========================================================

Simulation of the release 1.5 RTL at the rated clocks, with ``out_hold`` low
and the interface guide's gap, lost a stripe where the guide allows none. A
four-level 9/7 frame of one 147-row tile (tile height 224) was followed after
1,456 pixel clock cycles by a five-level 5/3 frame of two rows. The two-row
tile's level-5 stripe was refused, none of its chunks was sent, and the
output overrun flag was set. The same stripe was lost with a one-row second
frame, with 9/7 in the second frame and with 2,000 cycles of gap, and the
level-4 stripe with three levels in the first frame and four in the second.
Random sequences of short frames with the guide's gap lost a stripe in the
same way in 3 of 100 sequences. The case now has a bench run that fails on
the release 1.5 RTL and passes on the mended RTL.

Cause and fix
-------------

``cb_asm`` refuses a stripe whose buffer words hold the unsent LL stripe of an
older tile with fewer levels, so that no copied LL word is overwritten. The
scheduler holds the pass that would open such a stripe, but only while the
older tile had its full height. The stripes of a short tile held nothing, and
the design relied on the guide's gap after a short tile. That gap was derived
for a new frame whose stripes take the buffers of the short tile's last full
stripes, which the bus sends before the tile's last stripes. At a level count
increase the new frame's stripes of the levels above the short tile's last
level take the words of that level's LL stripe instead. The reader serves the
lowest level first, so the short tile's own LL stripe is the last of its
stripes to leave. In ``level_rise_short_tile`` with ``+verbose``, the tile's
last row ends at about 209.3 us, its remaining stripes go out without a pause
from about 210.6 us, and its level-4 LL stripe is received at 240.55 us, 22
row times after that row. On the release 1.5 RTL the first header with the
output overrun flag starts at about 232.1 us, so the two-row frame, sent
after the guide's gap, opened its level-5 stripe in those words about 16 row
times after the tile's last row.

The scheduler now holds that pass whatever the older tile's height, while a
configuration bank still records the older tile. The hold of a pass whose
stripe would open on an unsent stripe in the same buffer still leaves out
short tiles, so the below-gap parts of ``short_tile_gap`` and
``short_frame_gap`` still drop a stripe as they expect. The hold ends when the
LL stripe has left, and as before no hold lasts while an urgent level-1 row
cannot start.

Bench run
---------

``short_tile_level_increase`` sends six cases at the guide's gap with
``out_hold`` low at the rated clocks: the reported case
(``level_rise_short_tile``), a one-row second frame, three levels then four
after the same 147-row tile, and frames of 35, 36 and 34 rows going from one
to two, two to three and four to five levels before a frame of one to four
rows. On the release 1.5 RTL every case loses its new tile's top-level HL
and LL chunks, 14 chunks in all::

    294405.8 ns chunk tile 1 level 5 HL stripe 0 chunk 0 rows 1 last (header a01d4008) never arrives
    294405.8 ns chunk tile 1 level 5 LL stripe 0 chunk 0 rows 1 last (header a01d0008) never arrives
    294405.8 ns ERROR 2 chunks of case level_rise_short_tile never arrive
    876000.0 ns chunk tile 1 level 4 HL stripe 0 chunk 0 rows 1 last (header a01c4008) never arrives
    876000.0 ns ERROR 2 chunks of case level_rise_three_four never arrive

On the mended RTL every chunk of the six cases arrives, and ``irq`` stays low.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 RTL
     - Mended RTL
   * - ``short_tile_level_increase``
     - fails (6 of 6 cases, 14 chunks)
     - passes
   * - The twelve runs of ``design.json`` and the eleven earlier extra runs
     - pass
     - pass
   * - ``FIGURE row_cycles``
     - 170
     - 170

A search with the case run over first frames of 34 to 37 rows (tile heights
of 64, 128 and 256, both filters) followed by a frame of one to four rows
with one level more (tile height 96, both filters) lost a stripe in 360 of
768 cases on the release 1.5 RTL and in none on the mended RTL. The search's
scripts are not in the repository.

Random sequences
----------------

``make random-frames`` has a second draw, ``--draw short``. Each sequence
has eight frames of 1 to 40 rows, each with its own filter, one to five
levels, a tile height of 64 to 256 rows in steps of 32 and a gap of 1,456 to
1,755 cycles after it, at the rated clocks. The run fails on a lost input
row, a wrong chunk or a missing summary, and on a stripe dropped before the
first frame with fewer levels has started, since only a level count decrease
may drop a stripe with ``out_hold`` low. Drops after a decrease are reported
with the frames around them.

.. list-table::
   :header-rows: 1

   * - RTL and seed
     - Sequences
     - With dropped stripes
     - Of those, before a decrease
   * - Release 1.5 scheduler, seed 1
     - 100
     - 2
     - 1
   * - Mended RTL, seed 1
     - 100
     - 0
     - 0
   * - Release 1.5 scheduler, seed 2
     - 1,000
     - 30
     - 6
   * - Mended RTL, seed 2
     - 1,000
     - 0
     - 0

Each of the 30 drops on the release 1.5 scheduler is of the reported kind: a
frame of one to four rows with one to four levels more than a frame of 11 to
38 rows before it. The 1,000 sequences took 218 s with ``--jobs 4``. The
three-frame draw of ``31_rows_under_hold.rst`` gives on the mended RTL, for
seeds 7 and 11, no lost input row in 600 runs, and at the rated clocks the
one run of seed 11 that drops stripes loses the same 8 chunks at a level
count decrease as before.

The unit benches and ``make row-sched-proof`` pass on the mended RTL. In
CI of commit f933807 the proof took 349 s, against 129 s on the release 1.5
RTL, and the whole CI run 13 min 54 s.

Not checked
-----------

The guide's gap after a short tile still rests on the case search of its
section Gaps after short tiles, and the gap figures were not searched again
on the mended design. The script's rule that a drop before the first level
count decrease fails does not bound how long the drops after a decrease may
last, so the 24 drops on the release 1.5 scheduler that came after a
decrease in seed 2 were only reported. The short draw runs at the rated
clocks only.
