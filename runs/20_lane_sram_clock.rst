Lane SRAM clock taps
====================

This run rebuilt the lane from its clock tree stage to the GDS and its
timing views, with the detailed placement of the lane's last build held, and
took it through the lane's whole sign-off run. It ran at 4 threads::

    make THREADS=4 -o build/vlane/6_detail_place.odb gds-vlane abstract-vlane
    signoff run signoff/vlane.toml -j 4 --out build/signoff_vlane

The last lane build is the lane of *Rebuild of both levels and their whole
sign-off runs*, whose figures the README gives. The chip was not rebuilt on
this lane. Its figures below come from the chip database of *Closure run of
the chip*, timed with this lane's views.

Cause
-----

The lane has no scripted trunk. Its tree builder makes one tree for the
registers and a short one for the two SRAMs, and balances the two. The clock
tree stage then judged the SRAM pins against the flop mean, found them
0.068 ns early and left them on the short tree, since they were within the
limit of 0.1 ns (design review R7). Only after timing repair did the stage
buffer the long wires between the clock pin and the two roots. That repair
put a weak buffer pair on the register root and one buffer on each SRAM
branch, which delayed the flops by 0.33 ns and the SRAMs by 0.17 ns. Nothing
judged the SRAMs again, and route repair balances clock taps only where a
scripted trunk exists. The last build's clock tree log shows it::

    Clock taps (built tree) core_clk: 1898 flops, arrival 1.161 to 1.300 ns, mean 1.284 ns, spread 0.139 ns
      u_state_lo.u_macro/A_CLK                 1.216 ns, -0.068 ns from the flop mean
    Tapped 0 macros from the register trees and removed 0 idle clock buffers
    Clock taps (after repair) core_clk: 1898 flops, arrival 1.488 to 1.627 ns, mean 1.612 ns, spread 0.139 ns
      u_state_lo.u_macro/A_CLK                 1.384 ns, -0.228 ns from the flop mean

Fix
---

The long-wire repair now runs right after the tree is built, ahead of the
macro taps and of timing repair. The SRAMs then stood 0.23 ns early, so the
clock tree stage hung each one on a net of the register tree. The short tree
and its long-wire buffers were removed as idle. The lane aims each retapped
pin within 0.03 ns of the flop mean (``macro_clock_aim_ns``)::

    Tapped u_state_lo.u_macro (A_CLK B_CLK) from clknet_4_4_0_clk_regs: 1.588 ns for a target of 1.615 ns
    Tapped 2 macros from the register trees and removed 12 idle clock buffers

With that fix alone (first rebuild), the routed lane still had ``u_state_lo``
0.095 ns early, because its tap's feed runs about 0.5 mm and its routed wire
was faster than the estimate at placement. Route repair therefore balances
the retapped macros again on the extracted wires. It times each choice of up
to three delay buffers in place, after the tap, and keeps the one nearest the
flop mean. A second rebuild put the buffers before the tap instead. There
the new buffer's input left the feed's extracted wire, so the choice was
timed 0.05 ns short and the pin ended 0.063 ns late. The third rebuild,
which this record reports, placed them after the tap::

    Macro tap macro_clock_tap_1 at -0.097 ns from the core_clk flop mean: added sg13g2_buf_16, now -0.002 ns

The final stage then reads ``u_state_hi`` at +0.005 ns and ``u_state_lo`` at
+0.012 ns from the mean of all flops.

The chip takes none of the new steps. It has a scripted trunk, sets neither
lane setting, and holds no long-wire buffer on a clock net that the
idle-buffer removal could now take. To confirm this, the chip's clock tree
stage was run once with the new scripts into a scratch folder, at 4 threads,
from the closure run's detailed placement and with the lane views that run
used. Its ``7_cts.odb`` is byte for byte the closure run's, and its log
differs only in the path of the lane's abstract. At route repair the chip
takes the trunk branch, which is unchanged. That stage was not run.

Sign-off
--------

The lane's whole sign-off run passes::

    PASS  slack        42 of 42 items passed, 203 s
    PASS  clocks       10 of 10 items passed, 405 s
    figures: ... setup_slack_ns=0.32266 hold_slack_ns=0.063905 ...
    SIGNOFF PASS vlane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

``scripts/checks/macro_clock_table.py`` timed the chip's database of the
closure run with each lane (``--runnel`` and ``--vlane``), on the flow's
parasitics scaled to each corner::

    PASS macro_clock_table: 12 SRAMs at 2 corners written to build/checks/after/macro_clock_table.rst; largest offset -0.092 ns (u_core.u_sb_hl_pong.u_macro/A_CLK at slow)

Results
-------

Offsets are the table's pin less the mean of the flops on that pin's data
paths, the worse of the A and B pins. Both lane instances give the same
figures. Slack and clock figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last lane build
     - First rebuild
     - This run
   * - ``u_state_hi``, slow (ns)
     - -0.212
     - +0.011
     - +0.011
   * - ``u_state_lo``, slow (ns)
     - -0.226
     - -0.086
     - +0.017
   * - ``u_state_hi``, fast (ns)
     - -0.082
     - +0.008
     - +0.008
   * - ``u_state_lo``, fast (ns)
     - -0.089
     - -0.035
     - +0.013
   * - Setup slack, slow (ns)
     - +0.201
     - not run
     - +0.323
   * - Hold slack, fast (ns)
     - +0.071
     - not run
     - +0.064
   * - Clock latency and skew, slow (ns)
     - 1.531 and 0.137
     - not run
     - 1.472 and 0.162
   * - Hold buffers at the clock tree stage
     - 245
     - 268
     - 268
   * - Cell area (um2)
     - 209,973
     - not run
     - 209,879

The SRAM read paths lost the early clock. Their worst slack at the slow
corner fell from 1.21 to 1.08 ns in the flow's own timing of the final
database, and sign-off's worst setup path is a register path, as before
(``_11738_/Q`` to ``_12409_/D``). The routed flop spread grew from 0.144 to
0.169 ns, at the step that retapped the SRAMs (0.139 to 0.171 ns at
placement), which was not traced further. The earliest flop stays 0.128 ns
from the mean, within R7's 0.15 ns.

Not checked
-----------

The chip was not rebuilt on this lane, and its clock taps still count the
old lane's latency. Timed with this lane, the chip's database of the closure
run gives a core clock insertion of 3.256 ns and a skew of 0.489 ns at the
slow corner (``clock_tree.py``). These are not the figures of a chip built on
this lane. The chip rows of the clock table were therefore not written into
the integration guide, which keeps the closure run's table. The lane's
placement was held from its last build rather than remade. Every stage's
stamp lists the lane's settings, so a clean build remakes the lane from
synthesis, although only the clock tree and route repair stages read the new
settings. The first two rebuilds were not signed off.
