Output bounce simulation
========================

The integration notes estimated the bounce of the output group by the formula
N × L × I / t and found 2.26 V on the south side and 1.28 V over the whole
ring at the fast corner with the chip's sg13g2_IOPadOut30mA, against an
assumed budget of 0.4 V. This run replaces that estimate with a simulation in
ngspice 45 of the kit's pad netlist and device models, for the 30 mA pad and
for sg13g2_IOPadOut16mA, so that the swap of the output pads can be decided.
It was made with::

    make sso PAD_LIST=/var/cache/runnel-rel12/runnel/pad_list.csv \
      SSO_FLAGS="--run runs/26_release_1_2.rst --document doc/integration.rst"

on the pad list of the release 1.2 build, four ngspice runs at a time. It took
8 min 14 s for 251 runs (1,902 s of simulation). Two earlier runs of the
script gave the same figures in 7 min 38 s and 8 min 36 s. The set-up and the
tables are in the integration notes (section Simultaneous switching of the
outputs), and ``27_output_bounce.txt`` holds the script's own tables, with the
readings on the on-die rails and the victims' ringing.

Set-up on the way
-----------------

With the kit's models as they are, the first deck of one pad on ideal
supplies stopped at the typical and fast corners::

    doAnalyses: TRAN:  Timestep too small; time = 3.1225e-09, timestep = 6.25e-24:
      trouble with node "d.x1.xnclamp.xdgate.d1#internal"

The node is the internal node of the 0.31 um2 gate diode of the output clamp
(``dantenna``). At the slow corner the same deck had not finished its 60 ns
after 120 s, and with the gate diodes left out it went on from 3.6 ns in time
steps well under 1 ps. Setting the transit time of the kit's ``darea`` and
``dperim`` models (0.7 us) to zero let every corner run in a few seconds. At
the typical corner, removing their breakdown or their series resistance
instead also let the deck run. The script therefore writes a copy of the kit's
``diodes.lib`` with that transit time at zero. One pad of either kind at the
typical and fast corners, with the gate diodes left out and the kit's diode
models, gave the same delays and edges as with the copy to the three decimals
in ns that the comparison prints.

ngspice took no multiplier on an instance of a pad cell (``Mismatch: 0 formal
but 1 actual params``), since the cells have no parameters. The script
flattens each cell to the kit's leaf devices and merges equal devices on the
same nodes with their own multiplier (``m`` for the transistors and resistors,
area, perimeter and corner count for the antenna diodes). A deck of one pad
also stopped on its very last time step, of about 1e-23 s, at every stop time
of whole nanoseconds that was tried with 10 ps steps, and ran through with a
stop time half a step later, so every deck now stops there.

Liberty check
-------------

Every delay and edge of both pads agrees with the kit's Liberty within 10%,
the largest difference being -8.9% (falling delay of the 30 mA pad at the fast
corner). The delays are 6 to 9% short at every corner and the edges 2 to 5%.
A run of the same deck at 2 pF and 30 pF, outside ``make sso``, put the
typical corner's rising delay of the 30 mA pad 0.171 ns and 0.213 ns under the
Liberty, against 0.174 ns at 10 pF, so the difference hardly grows with the
load. Its cause was not found.

Results
-------

The worst reading of each side at 5 nH and 0.1 ohm a supply pad, with the
formula's figures of the earlier notes, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Formula, IOVSS and IOVDD (V)
     - 30 mA pads, low and high victim (V)
     - 16 mA pads, low and high victim (V)
   * - South
     - 2.26 and 2.43
     - 1.16 and 1.00
     - 0.80 and 0.69
   * - East
     - 1.41 and 3.24
     - 1.04 and 1.16
     - 0.62 and 0.82
   * - North
     - 1.32 and 0.71
     - 0.94 and 0.41
     - 0.55 and 0.28
   * - Whole ring
     - 1.28 and 1.42
     - 1.04 and 0.76
     - 0.62 and 0.54

The 16 mA pads meet the budget at the slow corner everywhere and at the
typical corner on the north side and the ring, and miss it at the fast corner
on every side. They meet it at every corner only with at most 1.50 nH a supply
pad on the south and east sides. The script's own lines for the worst side::

    sso: [  130 s] bounce east 16mA fast: low victim 0.615 V falling, high victim 0.825 V rising, worst 0.825 V (21 of 24)
    sso: [  130 s] bounce south 16mA fast: low victim 0.801 V falling, high victim 0.694 V rising, worst 0.801 V (22 of 24)
    16mA  fast   south  1.50 (fails at 1.54)
    16mA  fast   east   1.50 (fails at 1.53)

A waveform of the south side's falling edge at the typical corner with the
30 mA pads, written once outside ``make sso``, shows the first peak of the low
victim about 1.4 ns after the core edge and ringing with a period of about
5 ns, which still swings by about 0.25 V 10 ns after the edge.

Check
-----

``scripts/checks/output_bounce.py`` in ``make checks`` reads these results and
the pad list of the chip as built. With the release 1.2 pad list, which
carries the 30 mA pads, it fails::

    FAIL output_bounce: 7 of 9 sides and corners over 0.4 V at 5 nH a supply pad: south slow 0.42 V, south typ 0.79 V, south fast 1.16 V, east typ 0.74 V, east fast 1.16 V, north typ 0.58 V, north fast 0.94 V

With the output pads changed to 16 mA in a copy of the pad list, it still
fails, at five of the nine sides and corners, with 0.82 V at most. ``make
bounce-stop`` runs it on the 30 mA pads at the fast corner and succeeds only
on its budget message::

    FAIL output_bounce: 3 of 3 sides and corners over 0.4 V at 5 nH a supply pad: south fast 1.16 V, east fast 1.16 V, north fast 0.94 V
    bounce-stop: the check fails on the 30 mA pads over the budget, as it must

Not checked
-----------

The on-die rails are one node for each group, without their wiring. The
leads have no mutual inductance and the board has no vias or planes. The input
pads stay low, so their own switching is left out. One edge is simulated
alone, although the ringing lasts past the next edge at 100 MHz. Coupling
between neighbouring pads was not simulated, and the bus window was not timed
with the 16 mA pads.
