Runnel-DWT interface guide
==========================

Runnel-DWT takes pixel rows of 256-column tiles on the pixel bus, transforms
each tile with a one- to five-level 9/7 or 5/3 wavelet, and sends the
subbands as code-block stripes on the output bus. This guide describes
everything that you see at the pins, with enough detail to verify the chip
from outside. The transform itself is defined in the design specification
(sections "Number formats" and "One-dimensional transform").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - Pixel clock, 90 MHz at most, forwarded by the pixel source
   * - ``pix_data``
     - in
     - 24
     - pix_clk
     - Pixel pair (bits 11:0 even column, 23:12 odd column) or a
       configuration word
   * - ``pix_fval``
     - in
     - 1
     - pix_clk
     - Frame valid
   * - ``pix_lval``
     - in
     - 1
     - pix_clk
     - Line valid
   * - ``pix_cfg``
     - in
     - 1
     - pix_clk
     - Marks ``pix_data`` as a configuration word
   * - ``out_clk``
     - in
     - 1
     -
     - Output clock from the board, 100 MHz at most
   * - ``out_clk_fwd``
     - out
     - 1
     -
     - ``out_clk`` forwarded with the output data
   * - ``out_data``
     - out
     - 32
     - out_clk_fwd
     - Header or coefficient word
   * - ``out_valid``
     - out
     - 1
     - out_clk_fwd
     - ``out_data`` holds a word
   * - ``out_start``
     - out
     - 1
     - out_clk_fwd
     - The word is a header
   * - ``out_hold``
     - in
     - 1
     - asynchronous
     - Asks the chip to pause the output
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of every domain, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable in test mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects scan test
   * - ``irq``
     - out
     - 1
     - asynchronous
     - Set while any error flag is set

The three clocks are asynchronous to each other. ``pix_data``, ``pix_fval``,
``pix_lval`` and ``pix_cfg`` are valid from 3.0 ns before to 1.5 ns after the
rising edge of ``pix_clk`` at the pads. ``out_data``, ``out_valid`` and
``out_start`` change with each rising edge of ``out_clk_fwd``, so you capture
them between two of its rising edges (section Output timing). Each output
drives up to 10 pF.

Pixel bus
---------

A frame is the time while ``pix_fval`` is high. A frame is a sequence of rows,
and each row is 256 pixels, so 128 words taken on rising edges of ``pix_clk``
with ``pix_lval`` high and ``pix_cfg`` low. ``pix_lval`` may stay high across
rows, which is how you send rows with no blanking; the chip counts 128 words a
row. Words outside a frame are ignored.

The rows of a frame are cut into tiles of ``H`` rows, where ``H`` is set by
configuration. The first row of a frame starts a tile. If the frame ends in
the middle of a tile, that tile ends with the last row of the frame and is
transformed as a shorter tile. Send the rows of each 256-column strip of your
image as one frame.

A row that ``pix_lval`` or the end of the frame ends before its 128th word is
replaced by a blank row, in which every pixel is 2048 (mid-scale), so the tile
keeps its height. The input overrun flag is set.

Short tiles need more time than their rows give. A short tile sends its
stripes padded to four rows, so it can need several times more output words
per row than a full tile, and the closing work and last stripes of a short
last tile fall into the first rows of the next frame. After a frame whose
last tile is shorter than the configured height, which includes every frame
of fewer than 64 rows, keep ``pix_fval`` low for at least 1,456 pixel clock
cycles. If the last tile of a frame has one or two rows, also keep
``pix_lval`` low for at least 256 pixel clock cycles before its first row.
With less, a stripe can be dropped with the output overrun flag. These
figures hold at the full rates of 90 MHz on ``pix_clk`` and 100 MHz on
``out_clk``, for both filters and one to five levels in every case tried.

Gaps after short tiles
~~~~~~~~~~~~~~~~~~~~~~

The gaps follow from the stripe buffers and the output bus. Each level has
two stripe buffers, which its stripes use in turn, and a stripe that finds
its buffer still waiting to be sent is dropped (section Output hold). At the full rate a row time
is 128 pixel clock cycles, in which the output bus carries 142.2 words. The
reader serves the lowest level first and finishes the chunk in progress
before it turns to another stripe.

The worst case is a frame whose last tile leaves a stripe of one row at
most levels, followed by a frame of a single row. That row opens a stripe at
every level within two row times, and each takes the buffer of the short
tile's last full stripe of its level. Level 5 is served last, so its stripe
is the last to leave. The largest case found is a 9/7 frame of one 193-row
tile at a tile height of 256, whose columns of 193, 97, 49 and 25 rows at
levels 1 to 4 end in stripes of one row. From the end of the tile's last
row, the bus is busy until the level-5 stripe has left, 12.94 row times
later. It sends the chunks of the following table, the first of which has
begun 0.12 row times before that row ended.

.. list-table::
   :header-rows: 1

   * - Words
     - Stripes
   * - 130
     - The rest of the second last level-1 stripe
   * - 780
     - The last full level-1 stripe
   * - 585
     - The rest of the second last level-2 stripe and the last full one
   * - 195
     - The last full level-3 stripe
   * - 99
     - The last full level-4 stripe
   * - 68
     - The first level-5 stripe
   * - 1,857
     - In all

The one-row frame opens its level-5 stripe 1.62 row times after its first
word, so the gap must be at least 12.94 - 1.62 = 11.32 row times (1,449
cycles). The guide asks for 11.375 row times (1,456 cycles).

Other cases need less. A 33-row frame followed by a one-row frame needs
1,208 cycles. A 5/3 tile of 34 rows after full 128-row tiles needs 557
cycles before a 64-row frame, because the tile's last level-1 stripe, padded
to 780 words, can be ready 3.51 row times after the next frame's first word
and then goes ahead of the tile's last full level-2 stripe, whose buffer the
next frame needs 9.0 row times after its first word. Frames of three rows
sent back to back need the most bus time for their rows in the long run:
each sends 1,302 words in 22 padded chunks, 9.16 row times of the bus, so it
needs a gap of 6.16 row times (788 cycles).

A last tile of only one row with the 9/7 filter opens its level-2 stripe as
soon as the full tile before it has closed its level-2 columns. That stripe
takes the buffer of the full tile's second last level-2 stripe, which waits
behind the full tile's second last level-1 stripe. The chip holds the single
row's level-2 pass until that stripe has left, so with five levels the row
needs no line blanking. With one level the single row opens its level-1
stripe at once, in the buffer of the full tile's second last level-1 stripe,
which is still being sent. That pass holds the row's input buffer, which the
chip never keeps waiting for a stripe, so the row needs between 192 and 208
cycles of blanking. The guide asks for two row times before every last tile
of one or two rows.

When the next frame has more levels than the short tile, its stripes of the
levels above the tile's last level take the words that the LL stripe of that
last level uses in the same buffer (design specification, section Stripe
buffers). That can be the short tile's own LL stripe, which the reader sends
after every other stripe of the tile. After a 147-row 9/7 tile of four
levels at a tile height of 224, it leaves about 22 row times after the
tile's last row, later than the gap allows for. The chip holds the pass that
opens the new frame's stripe until the LL stripe has left, so such a frame
needs no more gap than the others.

The testbench runs ``short_tile_gap``, ``short_frame_gap`` and
``short_tile_levels`` send each of these cases at the guide's gap and
blanking, where every stripe arrives, and below its own least gap or
blanking (1,440, 554, 1,200 and 736 cycles of gap, and 192 cycles of
blanking with one level), where a stripe is dropped with the output overrun
flag and ``irq``. ``short_tile_gap`` also sends the five-level one-row tile
with no blanking, where every stripe arrives. ``short_tile_levels`` also sends
a one-level frame that ends in an 18-row tile. The run
``short_tile_level_increase`` sends six frames with more levels after a short
tile at the guide's gap, where every stripe arrives. They are the 147-row
tile followed by frames of two rows and of one row, the same tile with three
levels followed by four, and frames of 34 to 36 rows with one, two and four
levels followed by a short frame of one level more. The times in row times
above are taken from these runs with ``+verbose``. The cases were found with the testbench's
``case`` run, which takes the gap from ``+gap`` and the blanking before one
row from ``+pause_row`` and ``+pause``. It was run over last tiles of 1 to 83
rows (9/7, 128-row tiles), of 8m + 1 and 8m + 2 rows (5/3, tile heights of
64, 128 and 256) and of 1 to 40 rows followed by a one-row frame, over a few
larger tiles followed by a one-row frame, over last tiles of 1, 2, 3, 9, 17,
18, 34 and 66 rows with one, two, three and five levels of either filter, and
over last tiles of one and two rows with one to five levels of 9/7 at tile
heights of 64, 128 and 256, with 0, 128, 192 and 256 cycles of blanking.
It was also run over first frames of 34 to 37 rows followed by a frame of one
to four rows with one level more. ``make random-frames`` with ``--draw
short`` sends random sequences of eight frames of 1 to 40 rows, each with its
own configuration and followed by 1,456 to 1,755 cycles of gap, at the full
rates. The search was not exhaustive. On this design the gaps above are enough, but they
need not be the least.

Configuration words
-------------------

A word with ``pix_cfg`` high is a configuration word. It is accepted at any
time, also between frames and in the middle of a row, and it is not counted
as pixel data.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 23:20
     - Kind
     - ``0xC`` sets the tile configuration, ``0xE`` clears flags
   * - 19
     - Filter (kind ``0xC``)
     - 0 for 9/7, 1 for 5/3
   * - 18:16
     - Levels (kind ``0xC``)
     - 1 to 5
   * - 15:12
     - Tile height / 32 (kind ``0xC``)
     - 2 to 8, for 64 to 256 rows
   * - 2:0
     - Flags to clear (kind ``0xE``)
     - Bit 0 input overrun, bit 1 output overrun, bit 2 bad configuration

Other bits are ignored. A word of another kind, or of kind ``0xC`` with a
field out of range, is ignored and sets the bad configuration flag. A
configuration takes effect at the next tile that starts after it. A tile
starts with the first word of its first row, so a configuration word inside a
tile's first row applies to the next tile. Every tile keeps the configuration
it started with until its last stripe is sent. After reset the configuration
is 9/7, five levels and 128 rows.

Output stream
-------------

Each level of each tile produces the subbands HL, LH and HH, and the last level
also LL. The chip cuts each subband into stripes of four rows, the last stripe
of a tile having one to four rows. Each stripe is sent in chunks of one
code-block width, 32 columns or the whole subband width if that is narrower
(16 at level 4 and 8 at level 5). A chunk is one header word followed by two
words for each column, left to right.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - first of a column
     - row 1 of the stripe
     - row 0
   * - second of a column
     - row 3
     - row 2

Rows that a short stripe does not have are sent as zero. A subband with no
rows in a tile, which happens to LH and HH at a level whose input is a single
row, sends no stripe. Coefficients are
16-bit two's complement numbers. 9/7 coefficients have one fractional bit, and
5/3 coefficients are integers.

The header word is marked by ``out_start``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - ``0xA``
   * - 27:20
     - Tile number, 0 for the first tile after reset, modulo 256. A tile whose
       first row finds no free row buffer is dropped whole and takes no
       number. A tile dropped for lack of a configuration bank takes its
       number.
   * - 19
     - Filter (0 for 9/7, 1 for 5/3)
   * - 18:16
     - Level, 1 to 5
   * - 15:14
     - Subband (0 LL, 1 HL, 2 LH, 3 HH)
   * - 13:8
     - Stripe index in the tile
   * - 7:6
     - Chunk index in the stripe
   * - 5:4
     - Rows in the stripe minus one
   * - 3
     - Last stripe of this subband in the tile
   * - 2:0
     - Error flags as the header enters the 16-word output FIFO (bit 0 input
       overrun, bit 1 output overrun, bit 2 bad configuration)

A stripe of a level is sent once that level has produced all of its rows. The
subbands of a stripe follow each other in the order HL, LH, HH, LL, and chunks
in column order. Stripes of one level are sent in tile and stripe order.
Between levels the order is free. The chip sends the lowest level first among
the stripes that are ready, except that a stripe whose level has already
started its next stripe goes ahead of the others. It can switch to a stripe
of another level between any two chunks, so you should sort chunks by their
headers.

Output timing
-------------

Every output word is launched by a rising edge of ``out_clk``, and the same
edge leaves the chip again on ``out_clk_fwd``. At the pads, ``out_data``,
``out_valid`` and ``out_start`` change within 1.5 ns of that rising edge of
``out_clk_fwd``, so the bus is edge-aligned with it. A word is valid from
1.5 ns after one rising edge of ``out_clk_fwd`` to 1.5 ns before the next,
which is 7.0 ns at 100 MHz. The rising edge itself falls where the bus
changes, so it cannot capture the word. Every time at the output pads is
taken where the pad's output crosses 50% of the I/O supply.

Receive the bus in the ``out_clk_fwd`` domain, with a capture edge inside the
valid window. That can be a copy of ``out_clk_fwd`` that your FPGA delays or
shifts in phase, or the falling edge of ``out_clk_fwd`` where the duty cycle
of ``out_clk`` allows it (integration notes, section Output bus on the
board). The specification fixes only the window at the pads, so the choice
is yours. Any difference in delay that your board adds between a bus line and
``out_clk_fwd`` comes out of the valid window.

``out_clk_fwd`` follows ``out_clk`` at the pins by 2.6 ns at the fast
corner to 6.0 ns at the slow corner, into 10 pF, which is 0.26 to 0.60 of an
output period. No phase between ``out_clk`` and the bus can be relied on, so
do not capture the bus on ``out_clk``. These figures come from the flow's
timing of the output bus on the final database of the release 1.1 build.

Only ``out_valid`` marks a word, and ``out_data`` and ``out_start`` mean
nothing while it is low. While the output domain is in reset its registers
are cleared and ``out_valid`` stays low, but ``out_clk_fwd`` runs whenever
``out_clk`` runs. With ``test_mode`` high, ``out_clk_fwd`` carries
``core_clk`` and ``out_data[7:0]`` carry the scan outputs (section Test
mode), which are timed against ``core_clk`` at the pads, not against
``out_clk_fwd``.

Output hold
-----------

While ``out_hold`` is high the chip pauses. Count the rising edges of
``out_clk`` at its pin from the time ``out_hold`` rises at its own pin.
``out_valid`` is low at the latest in the word launched by the fifth of those
edges, and it stays low while ``out_hold`` is high. You see that word with the
rising edge of ``out_clk_fwd`` that is forwarded from the same ``out_clk``
edge, one delay from ``out_clk`` to ``out_clk_fwd`` later (section Output
timing), which is the fifth or sixth rising edge of ``out_clk_fwd`` after
``out_hold`` rises. Up to five words with ``out_valid`` high can therefore
reach you after ``out_hold`` rises at its pin, and you must take every one of
them. No word is lost or repeated. When ``out_hold`` falls the stream
continues where it stopped.

The chip keeps two stripe buffers for each level, and the stripes of a level
take them in turn, also a stripe that is dropped. A new stripe is dropped (its
chunks are never sent) when the buffer it takes still holds a stripe that
waits to be sent, or when the unsent LL stripe of a tile with fewer levels
holds its words, and the output overrun flag is set. A stripe of an older tile
still goes in ahead of a newer tile's LL stripe whose copy has not begun
(section Drops at a level count decrease). The stripes already waiting are
kept. At the end of a tile, where a tile follows one of full height, and
where an older tile's LL stripe holds the words, the chip delays such a
stripe's start until its buffer is free, but not past the first row of the
next tile, and never while an input row waits for it. If you
hold the output long, new stripes are therefore dropped, and no input row is.

At the full pixel rate the stream fills 91.5% of the output bus. When a tile
with fewer levels follows one with more, the older tile's last stripes and the
new tile's first stripes can together outrun the bus for a while, and a stripe
can then be dropped even with ``out_hold`` low (section Drops at a level count
decrease). Leave line blanking in the rows around such a change if you cannot
accept that.

Drops at a level count decrease
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the older tile have ``L_old`` levels and the new tile ``L_new``, fewer
than ``L_old``. With ``out_hold`` low, only the stripes in the following table
can be dropped, and each drop sets the output overrun flag.

.. list-table::
   :header-rows: 1

   * - Tile
     - Stripes that can be dropped
     - Cause
   * - Older tile
     - A stripe of a level from ``L_new + 1`` to ``L_old`` that is still
       being filled when the new tile's first coefficients are produced
     - The new tile's LL stripe takes the buffer words of the levels above
       ``L_new`` (design specification, section Stripe buffers). A stripe of
       those levels that starts after the new tile has begun to copy LL into
       the same buffer is dropped, and so is the older tile's level
       ``L_old`` stripe if the new tile's LL rows reach one of its LL rows
       before it is copied.
   * - New tile, and a later tile while the drops last
     - A stripe that starts before the drops end
     - The stripe's buffer still holds a stripe that waited behind the older
       tile's last stripes, or its LL rows waited too long for the copy, which
       first waits for those stripes.

The drops begin once the new tile's first coefficients are produced, a few
rows after its first row has arrived. They end the first time that every
stripe of the older tile has been sent or dropped and no finished stripe
waits for the bus, which leaves ``out_valid`` low while ``out_hold`` is low.
From then on a stripe is dropped only if you hold the output. The older tile
keeps every stripe of levels 1 to ``L_new``.

In the back-end unit testbench runs ``level_change``, ``change_5_1_h128`` and
``change_5_1_h256``, a one-level tile that follows a five-level tile, 64, 128
and 256 rows high, loses its third stripe and no other. In ``level_change`` the drops end less than 100
core cycles before that tile's fourth stripe starts. The testbench fails a
run without a long hold that drops a stripe outside the table or outside the
time that the drops last.

Error flags and interrupt
-------------------------

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
   * - Input overrun
     - A pixel row that finds no free row buffer, a short row, or a tile that
       finds no free configuration bank
   * - Output overrun
     - A dropped stripe (section Output hold)
   * - Bad configuration
     - A configuration word of unknown kind or with a field out of range

Each flag is sticky. ``irq`` is high while any flag is set. A configuration
word of kind ``0xE`` clears the flags whose bits are set, and reset clears
them all. The flags also travel in every header word.

A short row sets the input overrun flag with the first word after it that has
``pix_lval`` and ``pix_cfg`` low, or when ``pix_fval`` falls. A clear word
before that word leaves the flag set.

``irq`` is a level that no clock of yours relates to, so read it through a
synchronizer of your own, for example two flops on your own clock. It comes
straight from one register of the core clock domain, so it never glitches. It
reaches its pin within 11 ns of the ``core_clk`` edge at the pad that sets or
clears a flag, which is the clock tree's limit of 3.5 ns plus one core period
for the register, its wire and its pad.

When the core cannot take a row because it has fallen behind, the chip drops
that row and every later row of the tile, ends the tile at the last row it
kept (which is then transformed as a short tile), and starts again at the next
tile.

Reset
-----

``rst_n`` resets all three clock domains at once. Each domain leaves reset on
the second rising edge of its own clock after ``rst_n`` rises, so a domain
whose clock is stopped at that time stays in reset until its clock runs
again. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain left in reset
     - What you see
   * - Pixel (``pix_clk`` stopped)
     - Nothing is taken from the pixel bus. Once the domain leaves reset it
       ignores the word on the edge that ends the reset, and waits for the
       start of a frame. A frame already in progress is ignored until
       ``pix_fval`` falls.
   * - Core (``core_clk`` stopped)
     - No row is consumed. The pixel domain drops rows as described above,
       which sets the input overrun flag when the core leaves reset. The
       output bus stays idle. A tile configuration taken meanwhile applies to
       the next tile as usual. Bad words and clear words taken meanwhile act
       on the flags when the core leaves reset.
   * - Output (``out_clk`` stopped)
     - ``out_valid`` stays low, and the core treats the link as held. Once the
       domain leaves reset, the output starts with the next header of a
       stripe that has not been sent.

Stop ``core_clk`` only while ``rst_n`` is low. The core domain then stays in
reset until ``core_clk`` runs again. ``out_clk`` can also stop without a reset,
and it then holds the link in the same way. The first word after the pixel
domain leaves reset is taken if it starts a frame, and the first output word
after the output domain leaves reset is a header.

Test mode
---------

With ``test_mode`` high, every clock domain runs from ``core_clk`` and the
flip-flops form eight scan chains. ``pix_data[7:0]`` carry the scan inputs and
``out_data[7:0]`` the scan outputs. ``scan_en`` high shifts the chains at up to
25 MHz. Hold ``test_mode`` low in normal operation.
