Five RTL faults after release 1.3
=================================

Simulation of the release 1.3 RTL found five faults: input rows lost after an
output hold, stripes lost at two kinds of tile boundary with the gaps kept,
an LL buffer read and write of one address in one cycle, and a stripe lost
without its flag. Each has a bench run of its own, written from the interface
guide, which fails on the RTL of release 1.3 and passes on the mended RTL.
The runs are in the ``[[extra_bench]]`` entry of
``signoff/runnel_chip.toml``, so CI's coverage and mutant checks run them on
every landing. This record gives each fault's cause and fix and the bench
results before and after.

Faults and fixes
----------------

``hold_short_tile``. A 27-row frame, the interface guide's gap and a 128-row
frame, with ``out_hold`` high across the end of the first frame, cut the
second frame's tile to two rows with the input overrun flag. The same
happened with no hold and ``out_clk`` at 17.1 MHz, and with a held level-2
pass of a 38-row tile. The scheduler's hold for a tile's last stripes kept a
level-1 pass, and with it an input row slot or an LL row slot, until the bus
had sent the stripe in its way, however long the output was held. The
scheduler now releases every hold while an urgent level-1 row cannot start,
until that row's pass has started. On the release 1.3 RTL::

    92610.9 ns ERROR unexpected chunk tile 1 level 1 HL stripe 0 chunk 0 rows 1 last (header a011400b)
    849206.4 ns ERROR unexpected chunk tile 3 level 1 HL stripe 0 chunk 0 rows 1 last (header a039400b)
    ERROR last stripes of tile 2 never arrive

``level_increase``. A four-row five-level tile after a 128-row two-level tile
lost its stripes of levels 3 to 5 with ``out_hold`` low and the gaps kept.
The two-level tile's LL stripes lie in the HL words of levels 3 to 5, and the
assembler refused the new tile's stripes on them while they waited for the
bus. ``cb_asm`` now reports, from registers, which LL stripes of levels 1 to 4
are unsent and their tiles, and each level's next buffer. The scheduler holds
a pass whose stripe such an LL stripe of an older tile of full height covers.
On the release 1.3 RTL::

    chunk tile 3 level 3 HL stripe 0 chunk 0 rows 1 last (header a03b4008) never arrives
    ERROR 4 chunks of case level_increase never arrive

``short_last_tile``. A 6-row 9/7 tile after a 96-row tile of its frame, and a
9-row 5/3 tile after a 160-row one-level 9/7 tile, each lost a stripe with
the gap kept. The short tile's stripe opened in the buffer of the full
tile's unsent stripe, and the scheduler held a pass only for a stripe of its
own tile. It now also holds a pass for an unsent stripe of an older tile of
full height. The pixel domain marks the last row of a tile that ends before
its configured height (bit 5 of the release word), the scheduler keeps the
mark for that tile's bank, and the stripes of such a tile hold no later pass,
so that a frame sent with less than the guide's gap after a short tile still
loses a stripe. On the release 1.3 RTL::

    chunk tile 1 level 4 HL stripe 0 chunk 0 rows 1 last (header a0144008) never arrives
    ERROR 2 chunks of case short_last_tile never arrive
    ERROR 8 chunks of case short_last_tile53 never arrive

``ll_copy``. After a change to fewer levels, the LL copy went on reading a
queued row that it had marked aborted, at the LL buffer words that lane 0
wrote in the same cycle. An aborted row now reads nothing and ends once no
read of it is in flight. On the release 1.3 RTL the LL buffer wrapper's
assertion stops the run::

    [992421.0 ns] %Error: mem_2p_256x32.sv:69: Assertion failed in runnel_tb.dut.u_core.u_llbuf.g_conflict_check: mem_2p_256x32: read and write of address 0 in one cycle

``hold_stripe_free``. A stripe that opened in the cycle in which the output
link finished its buffer's last read was freed again by the later
assignment of the same ``always_ff``, and its writes were discarded without
a refuse event. The free now comes before the open, so the stripe keeps the
buffer. On the release 1.3 RTL, three of the run's 16 hold starts show it::

    ERROR chunk tile 1 level 1 HL stripe 2 chunk 0 rows 4 (header a0114230) never arrives, and 156 later chunks of its level lack the output overrun flag
    ERROR stripes were dropped, but no header carries the output overrun flag

Results
-------

The bench was built by Verilator from ``design.json``'s files, once on the
RTL of release 1.3 with the new runs and once on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 RTL
     - Mended RTL
   * - ``hold_short_tile``
     - fails
     - passes
   * - ``level_increase``
     - fails
     - passes
   * - ``short_last_tile``
     - fails
     - passes
   * - ``ll_copy``
     - fails
     - passes
   * - ``hold_stripe_free``
     - fails
     - passes
   * - The twelve runs of ``design.json`` and the three earlier extra runs
     - pass
     - pass
   * - ``FIGURE row_cycles``
     - 176
     - 170 (the run's lowest step)

The holds now keep stripes that were lost before in two cases of the earlier
runs. ``short_tile_gap`` sent the five-level one-row tile with 64 cycles of
line blanking and expected a drop. With the mended RTL every stripe of that
case arrives with no blanking (0 to 192 cycles tried with the ``case`` run),
so the run now sends it with none and requires every stripe. A one-level
one-row tile still loses a stripe with 192 cycles of blanking and keeps
every stripe from 208 cycles, because its level-1 pass holds the row's input
slot and is held for only 32 cycles. ``short_tile_levels`` still checks that
drop. The capacity run now sustains its lowest step of 170 core cycles a row.

The unit benches, ``make row-sched-proof`` and ``make back-drop-fault`` pass
on the mended RTL. Coverage reads 98.5% of lines and 98.0% of branches. The
mutant check catches 90.0% of all mutants and 95.0% of control mutants by
the design's own bench. The one survivor is again mutant 6
(``candidate_has_close`` never reset), for which ``make row-sched-proof``
stands in as before.

Not checked
-----------

``hold_stripe_free`` uses a hold of 7 us. The 57 us hold of the first report
drops several stripes with the flag before the lost one, so the flag cannot
tell the lost stripe apart at the pins. ``hold_short_tile`` compares every
chunk of the frame after the held one but requires only its last stripes,
because the interface guide allows the hold to drop its first ones. On the
release 1.3 RTL ``ll_copy`` stops at the first assertion, in the second
repetition of its first case, so its second case was seen to fail only with
Verilator's error limit raised. The new holds were not searched over other
tile heights, level counts and gaps beyond these runs and the earlier ones.
