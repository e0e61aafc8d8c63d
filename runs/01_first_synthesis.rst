First synthesis of both levels
==============================

Both levels were synthesized at full size from the first complete RTL with
the project's Yosys script (``make synth-vlane synth-runnel``), mapped to the
slow library with scan flip-flops. The table compares the standard cells with
the estimates of the plan. Pads, SRAMs and the lane instances are not counted
as standard cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Difference
   * - ``vlane`` (each)
     - 5,000
     - 7,669 (1,918 flip-flops)
     - +53%
   * - ``runnel`` top level
     - 21,400
     - 16,582 (3,590 flip-flops)
     - -23%
   * - Total (top and two lanes)
     - 31,400
     - 31,920
     - +1.7%

The total lies within 25% of the estimate, so the estimate in the
specification stands. The lane is larger than planned because each lifting
stage carries the state fields and the pass control through its pipeline:
flip-flops are 63% of the lane's area. The top level is smaller than planned
because the scheduler and the assembler need fewer cells than estimated.

After the output bandwidth fix (record 02) the stripe reader gained 512 bits
of group and word buffers. The top level then counts 19,865 cells and the lane
7,613, for 35,091 in all (+11.8% against the estimate).

Nothing in this record was checked beyond the cell counts.
