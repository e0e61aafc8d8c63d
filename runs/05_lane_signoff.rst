First whole sign-off run of the lane
====================================

The lane was taken through the clock tree, timing repair at both corners,
global and detailed routing, filler cells and a KLayout GDS, and then through
a whole ``signoff run signoff/vlane.toml``. It gave 25 passed checks and
failed ``gatesim``, ``structure``, ``electrical`` and ``record``::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": sample_tag[0]
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_state_lo.u_macro/A_ADDR[7] 0.6421 ns (at most 0.5952)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: mem_1p_256x64.sv:47: Assertion failed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL vlane (not signed off): 25 passed; failed: gatesim, structure, electrical, record

Cause and fix
-------------

Gate-level simulation starts every flip-flop at a random value or at one.
The assertions in the memory wrappers and in four units sampled their
operands at the first clock edge, before reset had acted, and fired. Each
check is now armed only after its reset has been seen low. With that change
the ``gatesim`` check passes 24 of 24 runs on the lane's synthesized and final
netlists (``--only gatesim``). Bit 0 of the pass tag is reserved and never
read, and the lane's sign-off configuration now lists it under ``[[allow]]``,
after which ``structure`` passes 7 of 7.

The slew at ten inputs of the lower state memory is 0.642 ns against the
macro's limit of 0.595 ns at the slow corner. The flow does not yet repair
slew to the macro's limit. ``record`` fails because ``runs/signoff.csv`` does
not exist yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - Setup slack, slow corner
     - +0.197 ns
   * - Hold slack, fast corner
     - +0.122 ns
   * - Clock latency and skew, slow corner
     - 1.183 ns, 0.027 ns
   * - DRC violations (kit deck), router violations
     - 0, 0
   * - Static IR drop
     - 0.12% (limit 1%)
   * - Power on the workload run
     - 37.7 mW
   * - Cells
     - 7,602 logic cells, 9,791 placed

Not checked: the whole run was not repeated after the fixes. The flow's RTL
stamps rebuild the lane from the changed RTL on its next run, and those runs
are not recorded here.
