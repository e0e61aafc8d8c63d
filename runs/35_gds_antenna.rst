Antenna ratios in the GDS
=========================

The release 1.6 layout passes the router's antenna check and sign-off, but
its GDS breaks the technology's antenna ratio on nets into an SRAM and into
a lane. This record gives the check that now measures the GDS, the causes
and the fixes, and the chip built with them. The release build itself is
recorded in ``36_release_1_7.rst``.

The check
---------

``make antenna-gds`` runs a copy of the kit's antenna deck on each level's
``final.gds``, as ``scripts/checks/README.rst`` describes. The copy counts a
diode or a driver only from the layer that joins it to the gate, where the
kit's deck counts it on every layer once any layer joins it. ``make
antenna-gds-stop`` draws four inverter layouts and passes only when the check
fails on a long Metal2 wire without a diode and on the same wire with a diode
that only Metal3 joins, and passes on a short wire and on a diode that Metal2
joins. The kit's own deck passes the layout whose diode only Metal3 joins.

A clean clone of be88965 (release 1.6) was built again with ``make
gds-runnel`` at 8 threads, and the check marks four nets in its chip GDS.
The lane's own GDS passes::

    net of 2 marked gates: Ant.b_Metal2 ratio 226.2, worst 226.2, 6 rules
    net of 2 marked gates: Ant.b_Metal2 ratio 219.5, worst 219.5, 6 rules
    net of 2 marked gates: Ant.b_Metal2 ratio 212.3, worst 212.3, 6 rules
    net of 2 marked gates: Ant.b_Metal3 ratio 201.7, worst 201.7, 5 rules
    FAIL antenna_gds: final.gds: 4 nets, 46 markers (...), 16.9 min
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 1.8 min

Causes
------

The first three nets end at the LL buffer's SRAM, ``u_core.u_llbuf.u_macro``.
The router's checker reads the routed nets of its inputs ``B_ADDR[4]``,
``A_ADDR[5]`` and ``B_ADDR[5]`` at 151.65, 152.17 and 145.02 on Metal2, and
leaves out the SRAM's own Metal2 wire to the input gate, which the SRAM's LEF
gives as a partial metal area. That wire adds 14.73 um2 over 0.201 um2 of gate
(73.4) to the first and 13.27 um2 (66.1) to the other two, for 225.0, 218.2
and 211.1, within 1.3 of the GDS figures. The SRAM's own wire takes from 2% to
41% of the limit of 200 on its inputs, the most on the address pins.

The fourth net is the lane's ``scan_in[1]``. Inside the lane it runs on
Metal3 to the hold buffer ``hold5762``, and at the chip a Metal3 wire of about
40 um runs from the pin to the diode that the chip places beside it. The
router joined that diode to the wire through Metal4, so at Metal3 the hold
buffer's gate carries both wires alone. The chip's checker sees the lane's
gate area but not its metal, and the lane's checker sees no chip metal.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - A diode beside each SRAM input that no tie cell holds
     - global route stage of both levels, after the fanout splits and the
       repairs on global routes
     - the SRAM's own wire. Placed before those repairs, some diodes ended on
       the driver's side of a new buffer.
   * - A diode beside each gate that a lane input port drives, inside the lane
     - the lane's global route stage
     - the chip's wire to the port
   * - The SRAM, lane pin and port diodes given again to a net that lost them
     - each routed repair and ECO round
     - a repair that moves a pin to a new net leaves the diode behind. In the
       release 1.6 build one lane output, ``coef_row[0]`` of ``u_vlane0``,
       had lost its diode.
   * - Each routed antenna round gives diodes to every net within 10% of the
       ratio, and a round of nets lifted off Metal2 is followed by more rounds
     - routed stages of both levels
     - the GDS reads a ratio up to about 1% above the router's checker, and
       routing lifted nets again can push another net over
   * - The lane's abstract gives its pins their gate area only
     - lane abstract
     - the lane's driver or diode on a pin's net can join the pin only above
       the pin's layer

The diode procedures are in ``flow/diodes.tcl``.

Intermediate builds
-------------------

A build at 7a813d4 had the SRAM diodes, the restoring of lost diodes and the
repeated rounds after a lift, but not the other three rows of the table. In
its first form the chip's routed repair stopped, since routing two nets
lifted off Metal2 pushed ``u_core.u_out_link.hh_read[18]`` to 248 on Metal4.
With repair rounds after the lift it passed, and every SRAM net was clear in
the GDS, but two nets were still marked::

    net of 2 marked gates: Ant.b_Metal3 ratio 211.1, worst 211.1, 5 rules
    net of 2 marked gates: Ant.b_Metal4 ratio 200.3, worst 200.3, 4 rules
    FAIL antenna_gds: final.gds: 2 nets, 18 markers (...), 19.3 min

The first is the lane's ``scan_in[0]`` through the hold buffer ``hold5770``,
in the same way as ``scan_in[1]`` above. The second is the data net of the
flop ``_36147_``, which the router's checker reads at 199.38 on Metal4, so
no round repaired it. Commit 8764d40 added the port diodes and the rounds
within 10% of the ratio.

A clean clone of 8764d40 ran ``make signoff`` at 8 threads in 1 hour 9
minutes, and both whole runs end in SIGNOFF PASS. The GDS check cleared both
nets but marked a third::

    net of 2 marked gates: Ant.b_Metal4 ratio 494.7, worst 494.7, 4 rules
      gate at 1297.195 606.020 um in _36479_ (sg13g2_sdfrbpq_1), nearest input pin D on net u_core.lane1_coef_high\[2\]
    FAIL antenna_gds: final.gds: 1 nets, 8 markers (...), 20.6 min

That net runs about 750 um from ``coef_high[2]`` of ``u_vlane1`` to the flop
``_36479_``, mostly on Metal4, and the router joined the flop's diode through
Metal5, 9 um away. The lane's abstract gave the pin the diffusion area of the
lane's driver, so the chip's checker counted a driver at the pin's layer and
passed the net, while the GDS finds no driver joined below Metal5. Commit
30f543a gives the lane's pins their gate area only.

Results
-------

A clean clone of 30f543a built the release 1.7 layout (``36_release_1_7.rst``).
The GDS check marks no net at either level::

    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 2.0 min
    PASS antenna_gds: final.gds: 0 nets, 0 markers (none), 19.9 min

.. list-table::
   :header-rows: 1

   * - Build
     - Chip nets marked in the GDS (worst ratio)
     - Lane nets marked
     - Diodes placed by the guards (chip, each lane)
   * - be88965, release 1.6
     - 4 (226.2, Metal2)
     - 0
     - 240, none
   * - 7a813d4
     - 2 (211.1, Metal3)
     - 0
     - 819, 168
   * - 8764d40
     - 1 (494.7, Metal4)
     - 0
     - 820, 227
   * - 30f543a, release 1.7
     - 0
     - 0
     - 820, 227

The guards' diodes at the chip are 240 beside the lane pins and the gates
that the lanes drive, 578 at SRAM inputs and 2 that the routed repair gave
back to lane nets that had lost theirs. Each lane carries 168 at its SRAM
inputs, 57 at the gates behind its input ports and 2 that its routed repair
gave back to SRAM inputs. The antenna repair rounds add their own diodes to these.


Not checked
-----------

The check reads one GDS per level, built at 8 threads, and a new route can
move a net's ratio. The diodes beside the SRAM inputs stand in the rows
beyond the SRAMs' 40 um halo, so the router joins each of them through a wire
of at least that length, and only the GDS check shows whether it joined them
below the layer that needs them. The check names the pin nearest to a marked
gate, which is a guide only, and the nets above were named from the lane's
database and from the router's figures.
