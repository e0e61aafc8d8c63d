The scaling stage's surviving mutant
====================================

Once the horizontal unit's constant products were summed with carry-save
adders, the chip's function check (``signoff run signoff/runnel.toml --only
lock,design,bench,coverage,mutants -j 4``) left mutant 8 alive beside mutant 6.
This work looked for a bench frame that shows mutant 8 and found that none
can, because the mutant changes no bit that the scaling stage registers. It
added a check that shows this for every operand and listed the survivor in
``signoff/pending``. The RTL, the bench and its cases did not change.

Cause
-----

The check reported::

    survivor 8 (all): rtl/hlift_product.sv:112: u_core.u_hlift.u_scale.u_high.g_level[3].g_reduce.g_group[0].second[1]
    stuck at 1 in 'first ^ second', in the logic of u_core.u_hlift.u_scale.u_high.g_level[4].g_reduce.g_group[0].first
    (Yosys's $xor, pin B, bit 1 of 31)

The mutant forces bit 1 of the second input of the K product's level-3 sum
row, in the sum row alone. The carry row of that level still takes the true
bit. The bit is not always 0. It is the carry of bit 0 of three level-1 rows,
which is the inverse of the operand's bit 0, so forcing it changes nothing for
an even operand. For an odd operand the sum row's bit 1 flips, with no carry
into bit 2, and the sum of the last two rows moves by +2 where it is 1 modulo
4 and by -2 where it is 3 modulo 4. The sum of the two 14-bit fractions moves
the same way and stays within its aligned group of four, so the carry out of
the fraction keeps its value. The scaling stage registers only bits 30 to 14
of each row and that carry, and none of them changes.

The same bit forced in the input row itself, so that the carry row sees it
too, adds 2 for every odd operand and changes the product for the operands
-26227, -9843, 6541 and 22925. A frame can show that change, but not the
survivor's.

Check
-----

``make row-bit-check`` (``scripts/row_bit_check.sh`` with
``tb/unit/hlift_row_bit_tb.sv``, also a CI step) writes a copy of the product
with the bit forced, and compares the registered fields with the design's for
all 65,536 operands. It then forces the same bit in the input row and expects
the fields to change, so that the comparison is seen to catch a change. It
fails too when the forced bit changes no row. It gave::

    row_bit_check: bit 1 forced in the sum, expecting sum to PASS
        hlift_row_bit: 32768 operands change a row, 0 change a registered field
    row_bit_check: bit 1 forced in the row, expecting row to FAIL
        hlift_row_bit: 32768 operands change a row, 4 change a registered field
    PASS row_bit_check: bit 1 of the sum row changes no registered field, and the comparison sees a change

With bit 4 instead (``bash scripts/row_bit_check.sh 4``) the check fails, as
it must::

    hlift_row_bit: 8192 operands change a row, 16 change a registered field
    FAIL row_bit_check: bit 4 forced in the sum gave FAIL, expected PASS

.. list-table::
   :header-rows: 1

   * - Bit forced to 1
     - Operands that change a row
     - Operands that change a registered field
   * - Bit 1, sum row only (the survivor)
     - 32,768
     - 0
   * - Bit 1, input row
     - 32,768
     - 4
   * - Bit 4, sum row only
     - 8,192
     - 16

A one-row 9/7 frame on a background of 2048 was also run on the chip's
bench, outside the bench's cases, with the pixel groups (895, 1694, 0, 0),
(3504, 4095, 4095, 4095), (4095, 939, 4095, 4095) and (4095, 801, 4095, 152)
at columns 23, 55, 87 and 119. It gives the scaling stage the odd inputs 4890
and 6541 and the even inputs -4267 and 3925. It passed on the design and with
mutant 8 on in the mutant check's own netlist. On a copy of the RTL with the
bit forced in the input row it failed::

    4230.9 ns ERROR chunk tile 0 level 1 HL stripe 0 chunk 1 rows 1 last (header a0014048): 1 of 64 words differ, first word 56 is 00001f6f, expected 00001f6e

Sign-off lines
--------------

The function check gave the same lines before this work and after it, since
the work changes no file of the design, its bench or its cases::

    PASS  mutants      2 of 2 items passed, 582 s
            note: survivor 6 (all): rtl/row_sched.sv:635: u_core.u_row_sched.candidate_has_close is never reset
            note: survivor 8 (all): rtl/hlift_product.sv:112: u_core.u_hlift.u_scale.u_high.g_level[3].g_reduce.g_group[0].second[1] stuck at 1 in 'first ^ second', ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``14``
     - This run
   * - Mutants killed, all
     - 96.7% (29 of 30)
     - 93.3% (28 of 30)
   * - Control mutants killed
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - Same, by the design's own bench alone
     - 93.3% and 95.0%
     - 90.0% and 95.0%

Not checked, and weaknesses
---------------------------

The check compares the product module at RTL. The form of the mutant, a forced
input of the sum row's XOR with the carry row left as it was, was read from
the mutant check's netlist and not from a gate-level run. The mutant check's
own proof does not finish at the chip's size, so mutant 8 stays a survivor in
every function check, and the figures above stay below those of ``14``. The
check covers this one bit. Other bits of the carry-save rows were not
searched for mutants of the same kind.

Later change
------------

Commit ffe7582 put the adder tree back into the lifting steps and kept the
carry-save rows in the scaling stage alone. The mutant draw follows the
netlist, so it changed with that commit. The function check on that RTL
(``--only lock,design,bench,coverage,mutants,faults -j 4``) leaves one
survivor, and this mutant is no longer drawn::

    PASS  mutants      2 of 2 items passed, 546 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/row_sched.sv:649: u_core.u_row_sched.candidate_has_close is never reset
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The row-bit check still runs in CI on the scaling stage's carry-save rows.
