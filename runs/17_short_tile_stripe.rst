Last stripe of a short 9/7 tile with one level
==============================================

The bench run ``short_tile_levels`` (design review A4) sends a 9/7 frame of
one level that ends in an 18-row tile, then a 64-row frame at the interface
guide's gap. On the RTL of ``16_eco.rst`` it lost the tile's last level-1
stripe whatever the gap::

    210230.9 ns ERROR flags 010 not expected in tile 1 level 1 HL stripe 1 chunk 0 rows 4      (header a0114132)
    375149.4 ns ERROR 16 chunks of case short_tile_levels never arrive
    375149.4 ns run short_tile_levels done: 147 faults, 416 chunks and 27040 words received, 0 holds of five edges

Cause
-----

The tile's nine level-1 rows fill stripes of four, four and one row, in the
ping, pong and ping buffers. A level-1 row normally comes every two row
times, but the 9/7 pass of the tile's last input row emits the last LL row
right after the one before it. A trace of the assembler showed the lane
starting stripe 2 (``lane1_start`` in ``cb_asm``) 37 core cycles before the
reader's ``stripe_done`` freed the ping buffer, whose stripe 0 was in its
last chunk. ``lane1_conflict`` was set, so ``start_refuse`` dropped the stripe
and set the output overrun flag. The output bus was busy throughout, so no
reader order could have sent stripe 0 sooner. No 5/3 case tried lost a
stripe.

The last tiles of one or two rows fail the same way, but there the unsent
stripe belongs to the full tile before. Line blanking before the short tile
lets those through on the old RTL too.

Fix
---

``cb_asm`` now gives ``row_sched`` two registered signals for each level:
``stripe_wait``, set while the buffer that the level's next stripe would use is
occupied, and ``stripe_wait_tile``, the tile number of the stripe in it. The
scheduler holds a pass that would emit the first row of a stripe while that
buffer holds an unsent stripe of the pass's own tile. Only a tile's last row
pass or one of its closing passes can be held, because only they emit rows
early. A first attempt held every such pass whatever its tile, and whatever
the kind of pass. That version kept every stripe but held the input during
the long hold of the bench run ``hold`` (input overrun instead of output
overrun) and kept the stripes that the gap runs must see dropped below the
least gaps. A second attempt compared three bits of the tile number and
caught a tile eight frames older in the three-row frames sent below their gap.
The lane does not change.

The interface guide now asks for 256 pixel clock cycles of line blanking
before a last tile of one or two rows, instead of 128 before a last tile of
one row. The bench's ``case`` run gave these least blanking figures on the
new RTL at tile heights of 64, 128 and 256 rows, and the same on the old RTL
where it was tried (one and two levels, 128-row tiles):

.. list-table::
   :header-rows: 1

   * - Last tile, 9/7
     - Fails at (cycles)
     - Passes at (cycles)
   * - One row, one level
     - 192
     - 224 (128-row tiles), 256 (64 and 256)
   * - One row, two levels
     - 128
     - 160 (128-row tiles), 192 (64 and 256)
   * - One row, three to five levels
     - 0
     - 128
   * - Two rows, one level
     - 0
     - 64 (128-row tiles), 128 (64 and 256)

``short_tile_levels`` now also sends a one-level frame whose last tile has one
row, at 256 cycles of blanking and at 192, where a stripe must be dropped. It
stands among the sign-off's extra bench runs, and the listed-miss script and
its CI step are gone.

Results
-------

A sweep with the ``case`` run sent 9/7 frames of 128 + n rows at 128-row
tiles with one or two levels, then a 64-row frame at a gap of 1,456 cycles
and no blanking.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``16_eco.rst``
     - This run
   * - ``short_tile_levels`` (18-row tile)
     - fails, 16 chunks lost
     - passes
   * - One level, n of 17, 18, 33, 34, 50, 65 and 66
     - every one loses a stripe
     - every one passes
   * - One level, n of 1 and 2, no blanking
     - loses a stripe
     - loses a stripe (blanking of 256 cycles needed)
   * - Two levels, n of 1, 2 and 17
     - n of 1 loses a stripe
     - n of 1 loses a stripe (blanking needed)
   * - Drops below the least gaps in ``short_tile_gap`` and ``short_frame_gap``
     - 2, 6, 2, 1 and 53 chunks
     - the same

A second sweep with 9/7 and 5/3, one, two, three and five levels and last
tiles of 1, 2, 3, 9, 17, 18, 34 and 66 rows lost a stripe only with a last
tile of one row, or of two rows with one level, and no blanking. Every case
passed with 128 cycles of blanking before every row.

Sign-off's function checks (``signoff run --only
lock,design,bench,coverage,mutants -j 4``) gave::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 522 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/row_sched.sv:649: u_core.u_row_sched.candidate_has_close is never reset
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    figures: bench_row_cycles=176

.. list-table::
   :header-rows: 1

   * - Figure
     - ``14_frame_gaps_and_mutants.rst``
     - This run
   * - Mutants killed, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30, one more drawn and found equivalent)
   * - Control mutants killed
     - 100% (20 of 20)
     - 100% (20 of 20, one more drawn and found equivalent)
   * - Same, by the design's own bench alone
     - 93.3% and 95.0%
     - 93.3% and 95.0%
   * - Lines and branches covered
     - 98.5% and 98.1%
     - 98.5% and 98.1%
   * - Core cycles a row in the capacity run
     - 176
     - 176

The fault check (``--only faults``) still sees the capacity run fail with
the slow-scheduler patch, whose hunk moved by 14 lines::

    PASS  faults       1 of 1 items passed, 90 s

The project's four-state reset simulation (``scripts/checks/reset_sim.py``)
passes, with no unknown control output in 2,898 samples.

The surviving mutant is mutant 6 of ``14_frame_gaps_and_mutants.rst``, whose
line moved with the new code.

Not checked
-----------

The chip was not synthesized or laid out again, so the timing of the new
compare in the scheduler's readiness stage and the cell count are not known.
Gate-level simulation was not run. The sweeps ran at the full clock rates
only and were not exhaustive, and their cases were written for the search and
not kept.
