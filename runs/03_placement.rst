Placement of both levels at 135 MHz
===================================

Both levels were taken through detailed placement with ``make place-runnel``
(which builds the lane first) on the RTL of the bandwidth fix. Timing is read
at the slow corner (1.08 V, 125 C) with 5% OCV, 220 ps setup uncertainty, scan
flip-flops in the netlist and ideal clocks, so the figures come before any
clock tree and before timing repair.

The lane is 703.2 by 759.8 um with its two state memories against its north
and south edges, pins facing the logic between them. The chip is 2,599 um
square with a core of 1,898 by 1,894 um, set by the 53% rule from the
synthesized cells and the twelve SRAMs (52.7% of the core).

Cause and fix
-------------

The first placement of the chip read -3.896 ns in the group of the forwarded
output clock::

    1    10.000    2.439    4.311    5.176 ^ u_pad_out_data_1/pad (sg13g2_IOPadOut30mA)
                                     1.280   data required time
                                    -3.896   slack (VIOLATED)

Before the tree the forwarded clock is ideal, so its own multiplexer, buffer
and pad (about 4.5 ns into the 10 pF board load) are missing while the data
carries the same pad delay. The chip's functional constraints now give the
forwarded clock that delay as a source latency until the tree is built. After
the tree the clock is propagated and the estimate is not set. The core clock
group was -0.018 ns on the same run and +0.117 ns on the next, after synthesis
of the changed RTL.

.. list-table::
   :header-rows: 1

   * - Group
     - First run (ns)
     - Second run (ns)
   * - ``vlane`` core_clk
     - +0.383
     - +0.383
   * - ``runnel`` core_clk
     - -0.018
     - +0.117
   * - ``runnel`` pix_clk
     - +0.941
     - +0.943
   * - ``runnel`` out_clk
     - +4.430
     - +5.039
   * - ``runnel`` out_clk_fwd
     - -3.896
     - +0.221
   * - ``runnel`` crossings (max delay)
     - +0.861
     - +0.862

Both levels meet the target of at most 0.37 ns negative slack at placement.
Hold is not repaired at this stage. The SRAM inputs miss hold by 0.49 to
0.69 ns, as the plan's hold budget expects, and get delay cells after the
tree.

Not run or not checked: the clock trees, routing, extraction, the fast corner,
and whether the pixel capture flops lie within 1 mm of the ``pix_clk`` pad.
Only the lane's two scan chains are stitched. The chip's chains 4 to 7 have no
end point in the synthesized netlist, because their scan outputs are tied low
in the RTL and synthesis folds the test multiplexers.
