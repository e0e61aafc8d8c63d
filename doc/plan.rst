Runnel-DWT design specification
===============================

Runnel-DWT is the wavelet front end of a JPEG 2000 encoder. It takes 12-bit
pixels two per word at 90 MHz, applies a two-dimensional lifting transform of
one to five levels (irreversible 9/7 or reversible 5/3) to tiles 256 columns
wide, and sends the subbands as four-row code-block stripes on a 32-bit bus at
100 MHz to tier-1 coders in the customer's FPGA. The core runs at 135 MHz. The
chip is built in IHP SG13G2 with a pad ring of 92 pads, twelve SRAM macros and
a vertical lifting lane that is hardened once and placed twice.

What you see at the pins is specified in the interface guide. This document
gives the number formats, the transform, the schedule, the units and their
interfaces, the memories, and the budgets that size the chip.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pix_in``
     - pix_clk
     - Pad capture, row and tile framing, configuration words, writes pixel
       pairs to the input row buffer, row release to the core
   * - ``row_sched``
     - core_clk
     - Four configuration banks, level scheduler, DC level shift, reads the
       input row buffer and the LL buffer, feeds the horizontal unit
   * - ``hlift``
     - core_clk
     - Horizontal lifting, one even and odd pair per cycle
   * - ``vlane`` (two copies)
     - core_clk
     - Vertical lifting of one column parity, one column per cycle, state in
       two memories
   * - ``ll_buf``
     - core_clk
     - LL rows of levels 1 to L-1 and the LL stripe of the last level
   * - ``cb_asm``
     - core_clk
     - Stripe buffers, ping-pong control, LL copy, stripe completion
   * - ``out_link``
     - core_clk, out_clk
     - Stripe reader, header words, asynchronous FIFO, output registers,
       hold and forwarded clock
   * - ``runnel_core``, ``runnel_chip``
     - all
     - Flags and ``irq``, reset synchronizers, clock and scan multiplexers,
       pads

Data flows from west to east. The input row buffer and the scheduler sit at
the west pads, the horizontal unit in the middle, one lane on each side, and
the stripe buffers and output link toward the east pads.

Number formats
--------------

Every sample and coefficient inside the core is a 16-bit two's complement
number. A pixel ``p`` (0 to 4095) enters the transform as ``x = (p - 2048) * 2``
for the 9/7 filter, which gives 9/7 coefficients one fractional bit, and as
``x = p - 2048`` for the 5/3 filter. A narrower pixel must be aligned to the
most significant bit of the 12-bit field by the source.

The 9/7 lifting constants are those of the reference thesis (Zhao, 2011,
section 5.2 and its appendix), rounded to 14 fractional bits.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Stored (Q14)
   * - alpha
     - -1.586134342
     - -25987
   * - beta
     - -0.052980118
     - -868
   * - gamma
     - 0.882911075
     - 14466
   * - delta
     - 0.443506852
     - 7266
   * - K
     - 1.230174105
     - 20155
   * - 1/K
     - 0.812893066
     - 13318

The product of a constant ``c`` and a sample ``v`` is rounded as
``R(c, v) = (c * v + 8192) >>> 14``, where ``>>>`` is an arithmetic shift.
``sat`` clips a value to -32768 to 32767.

One-dimensional transform
-------------------------

Both units apply the same one-dimensional transform, the horizontal unit along
rows and the lanes along columns. A sequence ``x[0..n-1]`` is split into even
samples ``s0[i] = x[2i]`` and odd samples ``d0[i] = x[2i+1]``.

9/7 filter
~~~~~~~~~~

A lifting step adds the products of two neighbours to a sample, the earlier
neighbour first, with a saturation after each addition::

    step(c, p, u, v) = sat(sat(p + R(c, u)) + R(c, v))

    d1[i] = step(alpha, d0[i], s0[i], s0[i+1])
    s1[i] = step(beta,  s0[i], d1[i-1], d1[i])
    d2[i] = step(gamma, d1[i], s1[i], s1[i+1])
    s2[i] = step(delta, s1[i], d2[i-1], d2[i])
    L[i]  = sat(R(1/K, s2[i]))
    H[i]  = sat(R(K, d2[i]))

Symmetric extension replaces a missing neighbour by its mirror: at the start
``d1[-1] = d1[0]`` and ``d2[-1] = d2[0]``, and at the end the missing
``s0``, ``s1``, ``d1`` or ``d2`` is the last existing one of that sequence. A
sequence of length one gives ``L[0] = x[0]`` and no H.

5/3 filter
~~~~~~~~~~

::

    d[i] = sat(d0[i] - floor((s0[i] + s0[i+1]) / 2))
    s[i] = sat(s0[i] + floor((d[i-1] + d[i] + 2) / 4))
    L[i] = s[i],  H[i] = d[i]

with the same mirrors. A sequence of length one gives ``L[0] = x[0]``.

A sequence of length ``n`` gives ``ceil(n/2)`` low and ``floor(n/2)`` high
coefficients. Rows are always of even length (256 / 2^(k-1) samples at level
``k``). Columns can be of odd length in a short tile.

Tiles, levels and passes
------------------------

A tile is 256 columns wide and ``H`` rows high, where ``H`` is 64 to 256 in
steps of 32. The last tile of a frame can be shorter. At level ``k`` the tile
is ``w_k = 256 / 2^(k-1)`` samples wide and ``n_k`` rows high, with
``n_1 = H`` and ``n_k = ceil(n_(k-1) / 2)``. Level ``k`` reads the LL rows of
level ``k-1``, and level 1 reads the pixel rows.

Each lane column at level ``k`` (there are ``w_k / 2`` of them, addressed by
``column`` 0 to ``w_k/2 - 1``) is transformed by a sequence of passes. A
*row pass* brings row ``r`` of the level, one new sample for every column. A
*closing pass* brings no sample and delivers the coefficients that wait for a
mirrored neighbour after the last row. The number of closing passes follows
from the filter and from ``n``:

.. list-table::
   :header-rows: 1

   * - Filter
     - ``n`` = 1
     - ``n`` even
     - ``n`` odd, at least 3
   * - 9/7
     - none
     - one (``close1``)
     - two (``close1``, ``close2``)
   * - 5/3
     - none
     - none
     - one (``close1``)

A closing pass of a tile is merged with the first or second row pass of the
next tile at the same level, so that it costs no cycles of its own: ``close1``
runs with row 0 of the next tile and ``close2`` with its row 1. The two parts
use different stages of the lane and write different state fields, so they
never conflict. When the next tile's row pass is not ready in time, or is itself
the last row of its level, the closing pass runs alone (see "Scheduling
rules").

Vertical lane
-------------

A lane keeps four 16-bit state fields ``F0`` to ``F3`` for each column of each
level. ``F0`` and ``F1`` live in ``u_state_lo`` (bits 15:0 and 31:16) and
``F2`` and ``F3`` in ``u_state_hi``. Level ``k`` uses addresses
``base_k + column``, with ``base`` = 0, 128, 192, 224 and 240 for levels 1 to 5.

9/7 passes
~~~~~~~~~~

The lane has four lifting stages in sequence, A (alpha), B (beta), G (gamma)
and D (delta). Each computes ``step(c, P, U, V)`` from the three operands that
the table gives as ``P, U, V``, where a zero operand adds nothing. A scaling
stage follows. ``x`` is the new sample and ``A``, ``B``, ``G`` are the results
of the stages above. For an odd row ``r = 2m + 1`` and for an even row
``r = 2m + 2``, so that both rows of one pair have the same ``m``.

.. list-table::
   :header-rows: 1

   * - Pass
     - A
     - B
     - G
     - D
     - Writes
     - Emits
   * - row 0
     - unused
     - unused
     - unused
     - unused
     - F0 = x
     - L[0] = x if n = 1
   * - odd row, not last
     - x, F0, 0
     - F0, F1, 0 (m >= 1); F0, 0, 0 (m = 0)
     - F1, F2, 0 (m >= 1); unused (m = 0)
     - F2, F3, 0 (m >= 2); F2, 0, 0 (m = 1); unused (m = 0)
     - F0..F3 = A, B, G, D
     - nothing
   * - odd row, last
     - x, F0, F0
     - F0, F1, A (m >= 1); F0, A, A (m = 0)
     - F1, F2, B (m >= 1); unused (m = 0)
     - F2, F3, G (m >= 2); F2, G, G (m = 1); unused (m = 0)
     - F1..F3 = A, B, G
     - L[m-1], H[m-1] if m >= 1
   * - even row
     - F0, x, 0
     - F1, A, 0 (m >= 1); F1, A, A (m = 0)
     - F2, B, 0 (m >= 1); unused (m = 0)
     - F3, G, 0 (m >= 2); F3, G, G (m = 1); unused (m = 0)
     - F0..F3 = x, A, B, G
     - L[m-1], H[m-1] if m >= 1
   * - close1, n even, m = (n-2)/2
     - unused
     - unused
     - F1, F2, F2
     - F2, F3, G (m >= 1); F2, G, G (m = 0)
     - nothing
     - L[m], H[m]
   * - close1, n odd, m = (n-3)/2
     - unused
     - F0, F1, F1
     - F1, F2, B
     - F2, F3, G (m >= 1); F2, G, G (m = 0)
     - F2, F3 = B, G
     - L[m], H[m]
   * - close2, n odd
     - unused
     - unused
     - unused
     - F2, F3, F3
     - nothing
     - L[(n-1)/2]

The emitted coefficients are ``L = sat(R(1/K, D))`` and ``H = sat(R(K, G))``,
except that a lone ``L[0]`` of a column of length one is the sample itself.
An unused stage may compute anything, and its result is not written. A merged
pass shares the stages as follows: ``close1`` uses G and D while row 0 uses
none, and ``close2`` uses D while row 1 (with ``m = 0``) uses A and B. Every
pass reads its state before it writes, so the merged write-back is
``F0 = x`` plus the closing pass's own fields.

5/3 passes
~~~~~~~~~~

The 5/3 filter keeps two 32-bit partial sums in the same words:
``P = F1:F0`` and ``Q = F3:F2`` hold sign-extended values at odd rows.

.. list-table::
   :header-rows: 1

   * - Pass
     - Computes
     - Writes
     - Emits
   * - row 0
     - nothing
     - F0 = x
     - L[0] = x if n = 1
   * - odd row, not last
     - ``P = 2x - F0 + 1``, ``Q = 4 F0 + 2 + (F1 if m >= 1)``
     - P, Q
     - nothing
   * - odd row, last
     - ``d = sat(x - F0)``, ``s = (4 F0 + 2 + (F1 if m >= 1 else d) + d) >>> 2``
     - nothing
     - L[m] = s, H[m] = d
   * - even row r >= 2
     - ``d = sat((P - x) >>> 1)``, ``s = (Q + d + (d if m = 0)) >>> 2``
       with ``m = r/2 - 1``
     - F0 = x, F1 = d
     - L[m] = s, H[m] = d
   * - close1, n odd
     - ``s = F0 + ((2 F1 + 2) >>> 2)``
     - nothing
     - L[(n-1)/2] = s

``d`` is saturated before ``s`` uses it, and ``s`` is saturated to 16 bits. These forms give exactly the 5/3 formulas
above, because ``floor((a + b) / 2) = -floor((1 - a - b) / 2)`` and
``floor((4p + u + 2 + v) / 4) = p + floor((u + v + 2) / 4)``.

Lane pipeline
~~~~~~~~~~~~~

The lane reads the state of a column when the sample enters and writes it
back at the end of its pipeline, at most 15 cycles later. The scheduler starts
two passes of one level at least 16 cycles apart, which only the 8 columns of
level 5 ever make it wait for. A column is therefore written back before it is
read again, and the macro never sees a read and a write of one address in the
same cycle. The lane asserts both in simulation.

Last-row flags
~~~~~~~~~~~~~~

Each emitted coefficient carries ``coef_last_low`` when it is the last L of
its column in the tile and ``coef_last_high`` when it is the last H. The LL
buffer passes the first flag on as the last-row flag of the next level.

Interfaces between units
------------------------

Pair interface (``row_sched`` to ``hlift``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pair a cycle at most, in column order, with the pass tag.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pair_valid``
     - 1
     - A pair (or a column slot of a closing pass) this cycle
   * - ``pair_even``, ``pair_odd``
     - 16 each
     - ``x[2i]`` and ``x[2i+1]`` after the level shift
   * - ``pair_index``
     - 7
     - ``i``, 0 to ``w_k/2 - 1``
   * - ``pair_final``
     - 1
     - Last pair of the pass
   * - ``pair_tag``
     - 30
     - The pass tag below

The pass tag is packed as follows (bit 29 first).

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``level``
     - 3
     - 1 to 5
   * - ``row_valid``
     - 1
     - The pass brings a row
   * - ``row``
     - 8
     - Row index ``r``
   * - ``last``
     - 1
     - ``r`` is the last row of the level in this tile
   * - ``filter``
     - 1
     - 0 for 9/7, 1 for 5/3, of the row's tile
   * - ``bank``
     - 2
     - Configuration bank of the row's tile
   * - ``close``
     - 2
     - 0 none, 1 ``close1``, 2 ``close2``
   * - ``close_row``
     - 8
     - Last row index ``n - 1`` of the tile being closed
   * - ``close_filter``
     - 1
     - Filter of the tile being closed
   * - ``close_bank``
     - 2
     - Bank of the tile being closed

A closing pass alone has ``row_valid`` = 0 and carries zero data.

Sample interface (``hlift`` to ``vlane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The horizontal unit sends ``L[i]`` to lane 0 and ``H[i]`` to lane 1 in the
same cycle, as ``sample_valid``, ``sample_data[15:0]``, ``sample_column[6:0]``
(= ``i``) and ``sample_tag[29:0]``. Column order is kept, and passes follow
each other without a gap.

Coefficient interface (``vlane`` out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``coef_valid``
     - 1
     - ``coef_low`` holds an L coefficient
   * - ``coef_high_valid``
     - 1
     - ``coef_high`` holds an H coefficient
   * - ``coef_low``, ``coef_high``
     - 16 each
     - Coefficients
   * - ``coef_level``
     - 3
     - 1 to 5
   * - ``coef_column``
     - 7
     - Lane column
   * - ``coef_row``
     - 8
     - Output row ``j`` of the subband
   * - ``coef_bank``
     - 2
     - Bank of the tile the coefficient belongs to
   * - ``coef_last_low``, ``coef_last_high``
     - 1 each
     - Last L or H row of the tile at this level

``coef_high_valid`` is never set without ``coef_valid``. Reset clears both
valid flags at once, and the other fields keep their values while
``coef_valid`` is low. Lane 0 gives LL
(``coef_low``) and LH (``coef_high``), and lane 1 gives HL and HH. The
coefficient at lane column ``c`` is at subband column ``c``.

LL buffer
~~~~~~~~~

``u_llbuf`` holds two LL rows of each level below the last, at
``llbase_k + (j mod 2) * w_k/4 + c/2``, with column ``c`` in bits 15:0 when
even and 31:16 when odd, written through the bit mask. ``llbase`` is 0, 128,
192 and 224 for levels 1 to 4 (a level-k LL row is ``w_k/2`` samples). In general
``llbase_k = 256 - 512/2^k``. For the last level ``L`` the words from
``llbase_L`` to 255 hold four rows of its LL as a ring, at
``llbase_L + (j mod 4) * w_L/4 + c/2``. Port A takes lane 0's writes and port
B serves ``row_sched`` first and the LL copy of ``cb_asm`` in the other
cycles. A row slot is written only after the level above has read the row
that used it, so port A and port B never meet on one address in a cycle.

``ll_buf`` reports each finished LL row to ``row_sched`` with its level, slot,
bank and last flag.

Stripe buffers
~~~~~~~~~~~~~~

Each of the six single-port macros holds one orientation of one stripe of
every level: HL, LH and HH, ping and pong. The stripes of one level alternate
between ping and pong, also across tile boundaries, so that a short tile's
single stripe never lands in the buffer that its predecessor's last stripe
still occupies. Level ``k`` starts at word ``sbase_k = 256 - 256/2^(k-1)``
(0, 128, 192, 224, 240) and takes ``w_k/2`` words. The HL memories also hold
the last level's LL stripe in the ``w_L/2`` words that follow its own.

A word holds four columns of one row of the stripe. Row ``t`` (0 to 3) of
subband column ``c`` is in word ``sbase_k + t * w_k/8 + c/4``, or
``sbase_L + w_L/2 + t * w_L/8 + c/4`` for LL, at bits
``16(c mod 4)+15:16(c mod 4)``. The lanes give the columns of a pass in order,
so the assembler holds three coefficients of each subband and writes the
whole word with the fourth. A macro therefore takes a lane write at most one
cycle in four. The LL copy joins two LL buffer words into one HL word. Every
write covers a whole word, and the bit mask is all ones.

Lane writes always win a stripe macro. The LL copy uses cycles in which
neither HL memory takes a lane write, because both HL memories share one
write data register. The stripe reader uses the cycles left. The wrapper of
each single-port macro asserts one request a cycle in simulation.

A stripe is ready to be sent once the lanes have written all of its rows. Its
LL chunks also wait until the copy has written its last LL row, which happens
while the other subbands go out. A stripe whose LL copy has not begun waits
for the whole copy. The reader sends one chunk at a time. For each group of
four columns it reads the four row words, then sends for each column the
word of rows 1 and 0 and the word of rows 3 and 2. Rows that a short stripe
does not have are not read and are sent as zero.

The reader picks the next chunk once it has issued every read of the current
one, so a chunk is never split. Each level offers the next chunk of its older
ready stripe, which keeps the stripes of a level in tile and stripe order.
The reader takes the first offered chunk in this order, and within each group
the lowest level first:

#. A stripe that holds up the LL copy (see below).
#. A stripe whose level has started filling its other buffer, because that
   level needs this buffer back when it starts the stripe after next.
#. Any other stripe.

This order meets the deadline of every level at the full pixel rate. A
level-1 stripe is ready two input rows before its level starts the next
stripe, and its buffer is needed again eight rows after that. Once its level
has started the next stripe, it waits at most for the chunk in progress
(65 words, 0.46 row times) and then goes before every stripe except one that
holds up the LL copy, which happens only when the level count drops. Its
780 words take 5.5 row times, so it is sent within 8 of the 10 row times it
has. With one level the stripe also carries LL (1,040 words, 7.3 row times),
and no other level competes with it. A 5/3 tile after a 9/7 tile starts its
first stripe two rows earlier, which leaves 8 row times, still enough in both
cases. A short last tile can start its stripes sooner than that, and the
scheduler then holds the pass that starts one (see below). A stripe of level ``k`` gets its buffer back ``8 * 2^(k-1)`` rows after
it becomes urgent. These periods divide each other, so serving the lower
level first among the urgent stripes keeps every level in time while the
stream stays below the bus rate.

When a tile has fewer levels than the one before, its LL region can overlap a
stripe of a higher level of the older tile that is still waiting to be sent.
The copy then waits for that stripe, and the reader sends it first. A copy row
that waits holds back only the later rows of its own stripe, because rows of
the older tile may be the ones that free the region. A stripe of the older
tile that starts after the newer tile's LL stripe is still taken while no LL
row of that stripe has been copied. Otherwise, and for a stripe of a newer
tile, the overlapping stripe is dropped, so that no copied LL word is
overwritten.

A stripe is dropped when, as it starts, the buffer it takes still holds an
unsent stripe, or the unsent LL stripe of an older tile with fewer levels
holds its words and the stripe may not go in ahead of it (above). The
output overrun flag is then set. A level's stripes take its two buffers in
turn, also a stripe that is dropped. A stripe that starts in the cycle in
which its buffer's last read is done takes the buffer. An LL stripe is also
dropped when the copy falls four rows behind. If some of its chunks have
already been sent, the stripe ends after the chunk in progress.

Three cases start a stripe sooner than the deadlines above allow. With the
9/7 filter the last row pass and the closing passes of a tile emit its last
LL rows closer together than its other passes do, so the last stripe of a
level can start before the bus has sent the stripe two before it. A short
last tile emits its stripes faster than its rows arrive, so its stripe of a
level can start while the full tile before it still has a stripe in the same
buffer, or while that tile's LL stripe still holds the words of a level that
the short tile has and it has not. A short frame after a short tile with
fewer levels can start a stripe of a level above that tile's last level while
the tile's LL stripe, which the reader sends after the tile's other stripes,
still holds its words. To keep such a stripe, the scheduler holds the pass
that starts it (see Scheduling rules).

Row budget
----------

A row of 256 pixels arrives every 192 core cycles at the full pixel rate, and
the chip may not count on line blanking or on gaps between tiles. Level ``k``
of a tile costs ``n_k`` row passes of ``w_k/2`` cycles. Five levels cost
``128 + 32 + 8 + 2 + 0.5 = 170.5`` cycles a row on average, in 1.94 passes a
row. Each pass costs at most ``o`` cycles of overhead, the cycles between the
last pair of one pass and the first pair of the next.

The closing passes of a tile cost 248 cycles at five levels (one pass of every
level, ``n_k`` even). Merged with the next tile's first passes they cost
nothing. Run alone they cost ``248 / H`` cycles a row, 3.9 at the smallest
tile height of 64 rows. The budget at 64 rows with every closing pass alone is
therefore ``170.5 + 3.9 + 1.94 o``, which stays within 192 cycles for ``o`` up
to 9 cycles. The scheduler aims at ``o`` of 2 cycles, which leaves 5% of the
row time as margin. The capacity run of the bench measures the real figure.

Scheduling rules
~~~~~~~~~~~~~~~~

``row_sched`` keeps, for each level, the tile it is working on, the next row
index and the closing passes still due. A pass is *ready* when its input row
is in the input row buffer (level 1) or complete in the LL buffer (levels 2 to
5), when the LL row it may emit has a free slot, and when the previous pass of
the same level started at least 16 cycles before.

- A due closing pass merges with the next tile's row pass at the same level
  (``close1`` with row 0, ``close2`` with row 1) when that row pass is ready
  first.
- A due closing pass runs alone when no other pass is ready, and always before
  a row pass that it cannot merge with (a row that is itself the last of its
  level).
- Among ready passes, a level-1 row that has waited 32 cycles or more goes
  first, and otherwise the highest level goes first. While the holds are
  released for a waiting level-1 row (below), the lowest ready level goes
  first.
- A pass of the newest tile that emits the first row of a stripe waits while
  the buffer that the stripe takes holds an unsent stripe of an older tile of
  full height, or of the same tile when the pass is the tile's last row pass
  or a closing pass. It also waits while the unsent LL stripe of an older
  tile with fewer levels holds the stripe's words, whatever that tile's
  height. ``cb_asm`` gives the scheduler, from registers, whether each
  level's next buffer is occupied and the tile number of its stripe, and for
  each LL stripe of levels 1 to 4 whether it is unsent and its tile number.
  The scheduler marks a tile that ends before its configured height when its
  last row arrives. The stripes of such a tile hold no pass of a later tile
  that would open a stripe in their own buffers, which the interface guide's
  gap after a short tile leaves the bus time to send, so a frame sent with
  less than that gap can lose a stripe there. A pass of an older tile never
  waits, because once a newer tile has started, the older tile's remaining
  passes free the LL slots and LL words that the newer tile's level-1 passes
  need.
- No pass waits for a stripe while a level-1 row that has waited 32 cycles or
  more cannot start. Once that happens, passes go ahead until the row's pass
  has started, and their stripes are dropped if their buffers are still
  taken. The input is therefore never held up by a stripe, and a long output
  hold loses only stripes.
- A new pass can start in the cycle after the last pair of the previous one.

Level 1 gets its place because its row slot must be read before the pixel
domain needs it again, one row time after the release. A lone closing pass of
level 1 (128 cycles) can delay a released row by at most 130 cycles, well
within that time. The higher levels give way only for a while, because a
level-1 pass that would fill an LL slot waits for level 2 to read it. A held
pass keeps the LL slots of the level below, and while the hold lasts the
passes of every level under it can fill their slots and queue up until the
level-1 row cannot start. The holds then end 32 cycles after the row was
accepted. Because the lowest ready level goes first, one pass of each level
from the held one down starts in turn, each freeing the LL slot that the
level below waits for, and the passes queued at the higher levels wait until
the row's pass has started. At five levels that takes at most
8 + 16 + 32 + 64 = 120 cycles of pairs, so with the 32 cycles of age and a
few cycles of selection the row's pass starts about 160 cycles after the row
was accepted, inside the row time.

Configuration banks
~~~~~~~~~~~~~~~~~~~

A merged closing pass ties the end of tile T at level ``k`` to the first LL
row of tile T+1 at level ``k-1``. For five levels of 9/7 that row comes from
input row 60 of tile T+1, so tile T is finished before tile T+2 starts when
``H`` is at least 64. A short last tile keeps its predecessor open until the
frame's closing passes run, so up to three tiles can be in flight. Four banks
cover every case. A tile takes a free bank when its first row arrives and
frees it when its last pass has left the lanes. A tile that finds no free bank
is dropped whole and sets the input overrun flag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports and clocks
     - Contents
   * - ``u_ibuf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A write on pix_clk, B read on core_clk
     - Two rows of 128 pixel pairs, slot ``s`` at ``128 s``
   * - ``u_vlane0/u_state_lo``, ``u_state_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A write, B read, core_clk
     - L columns, fields F0 to F3
   * - ``u_vlane1/u_state_lo``, ``u_state_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A write, B read, core_clk
     - H columns
   * - ``u_llbuf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A write, B read, core_clk
     - LL rows and the last level's LL stripe
   * - ``u_sb_hl_ping`` and the five others
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - single port, core_clk
     - One orientation of a stripe of every level

Each macro sits behind ``mem_2p_256x32`` or ``mem_1p_256x64``. The wrapper
ties A_DLY and B_DLY to 1, the BIST inputs and BIST_EN to 0, and unused bit
masks to all ones. Read data is registered in the first flop after the macro,
behind only the ping and pong select multiplexer.

Output bandwidth
----------------

The transform is critically sampled, so every input row of 256 pixels yields
256 coefficients, which are 128 output words. Headers add one word for each
chunk. A level-1 stripe covers eight input rows and has four chunks in each of
its three subbands, which is 1.5 headers a row. Levels 2 to 5 add 0.375,
0.094, 0.047 and 0.031, for 2.05 header words a row in all. A row arrives
every 1.422 us, in which the output bus carries 142.2 words at 100 MHz, so the
stream uses 130.05 / 142.2 = 91.5% of the bus. Short stripes, which send their
missing rows as zero, add a little at the bottom of each tile.

The order in which the reader serves stripes is given under "Stripe
buffers". Each level has a ping and a pong buffer, so a finished level-1
stripe has about one stripe time (eight rows, 11.4 us) before its buffer is
needed again. This is the slack that a hold on the output can use before a
stripe is dropped. The capacity run of the bench sustains its lowest step,
170 core cycles a row, at which the stream needs 103% of the bus. Over the
run's three 64-row tiles the stripe buffers, and the scheduler's holds at the
tile boundaries, take up the excess. Over a long run the output bus, which
the stream fills at about 176 core cycles a row, and not the core sets the
chip's capacity.

SRAM read path
--------------

The read of a 256-word macro is the longest path of the core. At the slow
corner the two-port macro gives its data 5.26 to 5.39 ns after its clock and
the single-port macro 5.15 to 5.29 ns. With the 5% late derate that is up to
5.66 ns. The period less the setup uncertainty leaves 7.19 ns, so 1.5 ns
remain for the ping and pong multiplexer, the wire to the first flop and its
setup. Read data is therefore registered at once, and those registers are
placed along the pin edge of the macro. An early SRAM clock helps this path
and is limited by the skew budget below. Every other path is pipelined to at
most 5.5 ns of logic at the slow corner before placement.

Hold into the SRAMs
-------------------

The macros want their address, data and enables held up to 0.85 ns after the
clock at the slow corner and up to 0.4 ns at the fast corner, while a flop
next to the macro changes its output after about 0.15 ns at the fast corner.
About 500 nets into the ten core-clock macros need two delay cells each, about
16,000 um2 or 2% of the cell area, against the limit of 8% for hold buffers.

Output bus
----------

``out_data``, ``out_valid`` and ``out_start`` must change within 1.5 ns of the
rising edge of ``out_clk_fwd`` at the pads, into 10 pF each. The bus is
therefore edge-aligned with that edge, and the receiver captures it between
two rising edges (interface guide, section Output timing). Data and
forwarded clock are launched by the same ``out_clk`` edge and leave through
the same pad cell (sg13g2_IOPadOut16mA), so only what differs between their
paths spends the window. The pad's delay into 10 pF is taken from its Liberty
tables at an input slew of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pad delay, rise (ns)
     - Pad delay, fall (ns)
     - Window for ``s`` (ns)
   * - slow
     - 4.268
     - 4.048
     - -0.81 to +0.85
   * - typical
     - 2.604
     - 2.260
     - -0.86 to +1.02
   * - fast
     - 1.841
     - 1.498
     - -0.94 to +1.10

Here ``s`` is the delay of the data from the point where its clock leaves the
forwarded clock's path to its pad's input, less the clock's delay over the
same stretch. For the data that is the rest of the branch to its register,
the register's clock-to-output, any test-mode multiplexer and the wire. For
the clock it is the rest of the branch, its launch cells and the wire. The
forwarded clock rises at its pad, while the data can rise or fall. With 5%
OCV on the pads, which share no path, setup needs
``s <= 1.5 - 0.22 - (1.05 Pd - 0.95 Pc)`` and hold needs
``s >= -1.5 + 0.05 + (1.05 Pc - 0.95 Pd)``, where ``Pc`` is the pad's rising
delay and ``Pd`` its delay for the data's edge. A rising data edge sets the
setup limit and a falling one the hold limit at every corner, which gives the
windows above.

The design therefore hangs the bus registers and the forwarded clock's launch
on one branch of the output clock, in which every load passes the same cells
(section "Clock tree budget"). The launch is an ``sg13g2_buf_1`` followed by
an ``sg13g2_mux2_1`` with both data inputs on the clock and its select tied
low. The buffer stands in for the registers' clock-to-output and puts ``s``
near the middle of the window at the slow corner. The multiplexer is the cell
type of the scan multiplexers in front of the ``out_data[7:0]`` pads, so the
clock's pad is driven as those pads are. What remains of each window pays for
the spread between bits (the scan multiplexers make ``out_data[7:0]`` the
latest), the spread between the branch's groups, and 5% OCV on the part of
the branch that a bit does not share with the forwarded clock. A register far
from its pad, a buffer on the pad path of one bit or of the clock alone, or a
scan chain's or hold feedback's wire on a register's output would each take
most of that margin, so none of them is allowed. The flow takes every buffer
off these pad paths and keeps repair off their nets.

A timing session that loads two corners gives the forwarded clock one
latency for both, so it cannot time the bus. The flow therefore times the bus
after every stage from the clock tree on, in a session of its own for each of
the slow, fast and typical corners, and fails the stage on a negative slack
of the bus or of the paths between the output clock's two branches.

Output timing check
~~~~~~~~~~~~~~~~~~~

The constraints check the bus against the edge of ``out_clk_fwd`` that the
same ``out_clk`` edge launches, for setup and for hold. Call that edge ``k``
and its time at the pad ``F(k)``. The output delays of -1.5 ns (maximum) and
1.5 ns (minimum) then require every bus line launched at edge ``k`` to change
at its pad no earlier than ``F(k) - 1.5`` ns and no later than
``F(k) + 1.5`` ns. In the SDC this is a setup multicycle of 0, which moves the
setup check from edge ``k + 1`` to edge ``k``, and a hold multicycle of -1,
which keeps the hold check on edge ``k`` as well.

This is the check that the receiver needs. It captures word ``k`` inside the
valid window from ``F(k) + 1.5`` to ``F(k + 1) - 1.5`` ns (interface guide,
section Output timing). Word ``k`` is stable over that window exactly when it
has changed by ``F(k) + 1.5``, which is the setup check at edge ``k``, and word
``k + 1`` has not begun to change before ``F(k + 1) - 1.5``, which is the hold
check at edge ``k + 1``. Both checks apply at every edge, so every word is
covered, and the proof needs nothing of the duty cycle or of the phase between
``out_clk`` and ``out_clk_fwd``.

The check is tighter than the default. Without the multicycles, setup is
checked on edge ``k + 1`` and would accept a change up to ``F(k) + 11.5`` ns,
anywhere in the next word's valid window, while hold stays on edge ``k``.
The multicycles therefore tighten setup by one period and leave hold as the
default has it, so no path that fails the default check passes this one.

Output clock as built
~~~~~~~~~~~~~~~~~~~~~

The chip is built with the output clock of section "Clock tree budget" and
the launch described above. The 34 bus registers and the launch hang in
eight groups of four or five on the bus branch, and the rest of the domain
on the tree builder's branch. The table gives the bus in the release 1.1
build, which had sg13g2_IOPadOut30mA on the bus. The margins are sign-off's,
each corner timed on its own, and the clock and pad pin times come from the
flow's bus timing of the final stage, one corner a session on the extracted
wires. A register clock is the arrival at the clock pin of the bit's
register, or for the forwarded clock at the input of its launch buffer. A pad
pin time is the arrival at the chip's output pin. Both are counted from the
``out_clk`` pin. The run record *Output clock rebuilt as a matched structure*
gives the bus of this structure on the detailed route, before sign-off, and
the integration notes (section Output bus on the board) give sign-off's
margins with the 16 mA pads.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.1 build (ns)
     - slow
     - typical
     - fast
   * - Bus setup and hold margin, sign-off
     - 0.388 and 0.575
     - 0.725 and 0.706
     - 0.898 and 0.827
   * - Worst setup bit (``out_data[2]``), register clock and pad pin
     - 1.914 and 7.123
     - 1.217 and 4.431
     - 0.815 and 3.077
   * - Forwarded clock, register clock and pad pin
     - 1.605 and 6.049
     - 1.013 and 3.753
     - 0.676 and 2.613

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad beside the south-west corner
     - 7.407 ns
     - Scheduler, lifting, lanes, assembler, FIFO write side
   * - ``pix_clk``
     - pad, forwarded by the pixel source
     - 11.111 ns
     - Pad capture, input buffer port A
   * - ``out_clk``
     - pad, from the board
     - 10.0 ns
     - FIFO read side, output registers
   * - ``out_clk_fwd``
     - generated on its output pad from ``out_clk``
     - 10.0 ns
     - Forwarded with the output data

The three clocks are asynchronous. Signals cross between them only through
two-flop synchronizers, per-slot toggle handshakes with held data, and the
Gray-coded pointers of the output FIFO. Each domain has its own reset
synchronizer, which asserts asynchronously and releases on the domain's own
clock.

Each synchronized reset reaches its flops through a buffer tree that the
detailed placement stage builds before the clock tree. The tree splits the
loads into clusters of at most eight, the kit's fanout limit, puts a buffer
in the middle of each cluster and repeats the split on those buffers, with a
strong root buffer beside the synchronizer. Later repair does not change the
tree's buffers, so no later stage splits a reset net again. Recovery and
removal are timed on every reset pin, like any other path of the domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - As above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Every domain on the ``core_clk`` pad at 40 ns through the clock
       multiplexers

Clock tree budget
-----------------

The core clock enters at the south-west corner, and the stripe buffers, the
output crossing and half of the state macros lie toward the east edge. The
tree is a trunk from the pad to the die centre, a balanced spine east and
west, and leaves with a fanout of at most 8. At the slow corner the budget is
0.2 ns for the pad, 0.15 ns for the test-mode multiplexer, 1.6 ns for trunk
and spine and 0.6 ns for the leaves, which is 2.55 ns against the limit of
3.5 ns. The lanes add their own latency of about 0.7 ns, which the tree takes
from their timing views.

The skew limit is 0.6 ns. SRAM clock pins are tapped at most 0.1 ns ahead of
the mean flop arrival and the flops lie within 0.15 ns of it, so the design
target is 0.4 ns including 5% OCV on the separate west and east branches.
Sign-off holds every clock pin to 150 ps of slew at the typical corner. The
tree builder puts branch points over the macros, and legalization moves them
to the nearest free rows, which can leave a leaf buffer in another channel
than its sinks. The clock tree stage therefore moves each tree buffer whose
farthest load lies more than 150 um away to the middle of its loads, from the
leaves up. The routed ECO round gives any leaf whose clock pins still have
more than 170 ps of slew at the slow corner (about 139 ps at the typical one)
an ``sg13g2_buf_16`` in the middle of its sinks.

``pix_clk`` has a local tree at the west pads. The capture flops meet the
1.5 ns hold window only if ``pix_clk`` reaches them within 1.25 ns of its pad
at every corner, test-mode multiplexer included, so its pad is in the middle
of the pixel group and the capture flops lie within about 1 mm of it.

Before any tree is built, the clock tree stage fixes the test-mode
multiplexers of ``pix_clk`` and ``out_clk`` on legal sites beside their pads.
The floorplan check fails a multiplexer that stands more than 100 um from its
pad. ``out_clk`` has two branches from its multiplexer. Two root buffers
(``sg13g2_buf_16``) are fixed beside the ``out_clk`` multiplexer, because the
tree builder moves the driver of a net that it is given toward the middle of
its sinks.

The first root drives the bus branch, which carries the 34 bus registers and
the forwarded clock's launch. It is a binary tree laid by script along the
output channel, each parent midway between its children, down to a power of
two of groups of at most eight neighbouring loads. Each group is driven by an
``sg13g2_buf_8``, and all groups hang at one depth. Every wire at one depth
gets the repeaters (``sg13g2_buf_16``, at most 400 um apart) that the longest
wire at that depth needs, so every load passes the same number of cells. The
second root drives the rest of the domain, the FIFO's read side, through a
tree that the tree builder grows. Those registers exchange data with the bus
registers, so the branch that arrives earlier is then delayed by
``sg13g2_buf_2`` cells, about 0.1 ns each at the slow corner, until the two
branches' mean arrivals lie within 0.05 ns.

Floorplan
---------

The die is square. Its side is the larger of the pad-limited ring and the
side of a core at 53% utilization. The ring has 23 pad sites of 80 um between
corners of 180 um on each side, which is 2,200 um plus the seal ring.
Utilization is the standard-cell area of both levels without fill, decap and
taps, plus the twelve SRAMs (1.137 mm2), over the core area. With about
0.75 mm2 of cells the core is about 1.9 mm and the die about 2.45 mm, so the
core sets the size. The first synthesis gives the measured cell area, and the
die is fixed at RTL freeze.

The input row buffer sits at the north-west with its pins facing south, and
the LL buffer at the south-west with its pins facing north. Lane 0 stands
against the west edge between them, and the scheduler and the horizontal unit
lie in the middle of the core. The stripe buffers and lane 1 stand in a column
toward the east edge, from north to south the HL pair, lane 1, the LH pair and
the HH pair. Each pair is the ping and pong macro of one subband, facing each
other across a channel of seven rows that holds their select multiplexers and
read registers, because the assembler registers the read data of both in one
flop per bit. The assembler and the output link's FIFO lie west of the column.
Macros are placed by a script that finds them by name, flush with the core
edge or in pairs facing each other across a shared pin channel, with halos of
40 um for the read registers and hold buffers. The lanes are fixed blocks with
their sample edge toward the horizontal unit.

The column stands off the east core edge, and its outer pairs off the north
and south edges, by an output channel, which is the halo followed by rows of
standard cells. The channel holds the output registers and the forwarded
clock's launch cells, each placed beside its pad, so that every register is a
short wire from its pad, and the output clock's bus branch runs along it. The
east rows are 57.6 um wide, because they must lie under a VDD and a VSS strap
of TopMetal1, the only layer that joins their rails to the grid. The column's
height leaves one row on the north and south edges, once the read channels and
the backs of the macros are on the row grid.

An input pad drives its core pin about as weakly as the smallest buffer, and
the pixel data pads reach capture flops up to 1.3 mm away and the lanes' scan
inputs. Detailed placement therefore moves every load farther than 100 um from
an input pad's core pin onto a net driven by an ``sg13g2_buf_4`` at the core
edge beside the pad. Clock pads are left to their trees.

Seal ring, bond pads and fill
-----------------------------

The pads stand 130 um inside the die edge. Outside each I/O pad lies its
bond pad, joined to the pad's outer edge by 8 um of TopMetal2, and outside the
bond pads lies the kit's seal ring. The table gives the depth of each part from
the die edge.

.. list-table::
   :header-rows: 1

   * - Part
     - From (um)
     - To (um)
   * - Space inside the die edge (the kit's edge box)
     - 0
     - 25.0
   * - Seal ring
     - 25.0
     - 36.4
   * - Space from the seal ring's Activ to the bond pad opening
     - 36.4
     - 64.1
   * - Bond pad, 60 um square, opening 2.1 um inside its metal
     - 62.0
     - 122.0
   * - Exit metal on TopMetal2
     - 122.0
     - 130.0
   * - I/O pad
     - 130.0
     - 310.0
   * - Margin to the core
     - 310.0
     - 350.0

The kit recommends 25 um from a bond pad's opening to the seal ring for wedge
bonding (Pad.dR), and the openings stand 27.7 um from it. The exit is longer
than the 7 um that Pad.fR recommends for metal leaving a pad, and it keeps each
opening 16 um from the pad cell's Activ, against the 11.2 um of Pad.d1R. The
script that adds the seal ring and bond pads stops with an error when an
opening comes closer to the ring than Pad.dR.

Fill is added last, on Activ with GatPoly and on every metal, 5 um or more
inside the seal ring. It stays out of the pad cells, out of the SRAMs on
Metal1 to Metal4, and out of the lanes on Metal1 to Metal5, since the lanes
carry their own fill. Tiles are placed largest first, each size on its own
grid. At the chip, the smaller tiles also take the channels between routed
wires where no larger tile fits, because without them the routed core holds
too little Metal2 for the minimum of 25% in every 800 um window (M2Fil.h).
The lane is filled without the channels, as in its signed-off layout. Run
``12_drc.rst`` gives the densities of every layer.

Power grid and layers
---------------------

The core ring is on TopMetal2, VSS inside VDD, and is fed from the twelve core
supply pads on TopMetal2. A VSS pad brings its supply to the core edge only on
TopMetal1, so its feed rises to TopMetal2 there and crosses the VDD ring
through a gap. The VDD ring is therefore six arcs, each fed by its own VDD pad
and joined to the others through the TopMetal1 straps. Each feed is three
strips of about 20 um, because TopMetal2 wider than 30 um needs slits. The
grid has Metal1 follow-pins, Metal5 horizontal straps, which
also cross the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps.
Metal5 runs parallel to the Metal1 rails, so only TopMetal1 ties the rails
together. Each lane therefore has Metal1 rails, Metal5 straps over its two
SRAMs and TopMetal1 straps at the top's pitch and offset as its supply pins.
The lane is placed on the top's TopMetal1 pitch so that the top's straps run
straight onto its pins, and the top's Metal5 stops at the lane's edge. At the
top, every rail has a via stack up to each TopMetal1 strap of its net that
crosses it. A rail that lies under a Metal5 strap of its own net gets these
stacks from the power grid script, because the grid generator joins such a
rail only to its strap, in one place. Signals
use Metal1 to TopMetal1 at the top and Metal1 to Metal5 in the lanes. The
static IR drop limit of 3% is shared as 2% for the top and 1% inside each
lane, because their drops add.

Scan
----

Eight balanced scan chains run on the core clock in shift mode, with their
inputs on ``pix_data[7:0]`` and their outputs on ``out_data[7:0]``. Each lane
contributes two segments through its ``scan_in[1:0]`` and ``scan_out[1:0]``.
No chain ends on the first stage of a synchronizer.
