Clean-checkout sign-off and release 1.1
=======================================

This run makes release 1.1 from commit 59ee1e4. It cloned the repository
into a fresh folder, checked out 59ee1e4 with an empty ``build/`` and an
empty ``HOME``, and ran ``make signoff`` at 8 threads without a stop. The
lane's whole run goes beside the chip's layout on 6 cores. ``make checks``
and both release runs started in the same checkout as soon as the chip's GDS
was written, beside the chip's whole run, since they read only the built
databases and write folders of their own. The lane passes. The chip's whole
run fails one check, a single net over the antenna ratio that the ECO stage
left, so the chip is **not signed off** in this release.

Changes since release 1.0
-------------------------

The code-block assembler picks its offered slot one-hot, and the output link
and its FIFO select words one-hot (README, section RTL freeze). The output
clock is rebuilt as a matched structure (``22_output_clock.rst``). Input pads
drive their far loads through a buffer beside the pad, and global route
estimates its wires with layer RC fitted to the chip's extraction
(``23_route_prediction.rst``). The power grid stage and the floorplan check
agree on via landings by their geometry, the lane's abstract carries antenna
figures on its pins, and the repair sequence and the clock delay buffer
removal are one procedure each. The chip's mutant 6 and four of the lane's
control mutants are proved equal to the design at their units (``make
row-sched-proof``, ``make vlane-proof``), and ``make unit-benches`` runs the
unit benches that no target ran before.

First clean build
-----------------

A clean checkout of cbeb47d, which held all of the above, built and signed
off the lane (SIGNOFF PASS, 28 checks) and took the chip to the ECO stage.
There the functional round took the worst setup slack from +0.190 ns to
-0.837 ns on the flow's cell Liberty::

    ECO func mode: worst setup slack 0.190 ns, worst hold slack -0.067 ns before the ECO
    ECO func mode: worst setup slack -0.837 ns, worst hold slack 0.048 ns after the ECO

The round's repair estimates the nets it changes by wire load models
(EST-0027). It split a net over the fanout limit with ``fanout17711``, an
``sg13g2_buf_1``, which drove 241 fF of routed wire with 1.505 ns of slew and
added 1.323 ns to the path from ``_33038_`` to ``_31790_``. The build was
stopped there. Commit 59ee1e4 bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from
both ECO rounds. The functional round of the fixed script, run on that
build's route repair database in another folder, ended at +0.012 ns::

    ECO func mode: worst setup slack 0.012 ns, worst hold slack 0.048 ns after the ECO

The release build then started again from an empty ``build/`` at 59ee1e4.

Layout
------

Global route now repairs on estimates that read close to the extracted
wires on average, so it repaired 466 endpoints and left +0.158 ns. Routed,
the worst setup was -0.534 ns before route repair and +0.190 ns after it,
and the ECO stage's functional round ended at +0.012 ns. These figures read
the kit's newer cell Liberty::

    Clock tree worst setup slack 0.039 ns, worst hold slack 0.027 ns
    Global route worst setup slack 0.158 ns, worst hold slack -0.171 ns
    Routed worst setup slack -0.534 ns, worst hold slack -0.218 ns before repair
    Routed worst setup slack 0.190 ns, worst hold slack -0.067 ns after repair
    ECO func mode: worst setup slack 0.012 ns, worst hold slack 0.048 ns after the ECO
    ECO shift mode: worst setup slack 1.047 ns, worst hold slack 0.049 ns after the ECO

The gap of 0.69 ns between global route and the routed database is traced
in ``23_route_prediction.rst``: the estimate is right on average and reads
long nets on the paths that its own repair left worst about 15% light. The
output bus was timed one corner a session after every stage from the clock
tree on, and never came under +0.367 ns::

    Output bus at the slow corner on extracted wires, worst setup slack 0.367 ns (out_data[2])
    Output bus at the slow corner on extracted wires, worst hold slack 0.565 ns (out_data[24])

Both clock multiplexers stand beside their pads on the final database, at
44.8 um (``out_clk``) and 45.0 um (``pix_clk``). The picture
``runnel_routed.png`` is this build's final GDS, drawn by
``flow/layout_picture.py``.

Sign-off
--------

The lane passes its whole run. The chip's whole run passes every check but
the antenna check, which finds one net over the ratio::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    FAIL  antenna      0 of 1 items passed, 118 s
            fail nets: 1 nets break an antenna rule: net17729 on Metal2 at _33108_/RESET_B (ratio 407.73, at most 200.00)
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 188 s
    SIGNOFF FAIL runnel (not signed off): 30 passed; failed: antenna; not applicable: frozen, rebuilt, record

The net is a reset net that the ECO stage's functional round split for its
fanout. Repair there estimates a changed net by wire load models, and it put
the new driver, ``fanout17730``, at (1290, 1181) um, up to 1.9 mm from the
flops that it took over near the north edge. The round's three rounds of
antenna repair then placed a diode beside the pin each time, six in all, and
left the Metal2 run to ``_33108_`` at a ratio of 407.7. The stage reports a
net left over the ratio but does not stop on it. The same kind of new
driver, placed by the same repair, set off the setup loss of the first
clean build.

The antenna check's note names only the output pads' inputs as lacking a
gate area in their LEF, and the lane's pins now carry theirs. Every
timing check meets. The output bus keeps at least 0.3 ns of setup and
of hold at every corner, the review's target for the rebuilt output clock.
The lane's SRAMs now sit within 0.017 ns of their flops' mean, and the pad
feed of ``pix_data[1]``, which broke the slew limit at 1.356 ns in the
earlier build, is within it.

.. list-table::
   :header-rows: 1

   * - Figure (chip, slow corner unless named)
     - Build of e0d9cdf
     - This run
   * - Setup, functional mode (sign-off)
     - +0.015 ns (output bus)
     - +0.140 ns
   * - Hold, both modes (sign-off, fast)
     - +0.072 ns
     - +0.061 ns
   * - Output bus setup and hold, slow
     - +0.015 and +0.403 ns
     - +0.388 and +0.575 ns
   * - Output bus setup and hold, typical
     - +0.552 and +0.591 ns
     - +0.725 and +0.706 ns
   * - Output bus setup and hold, fast
     - +0.812 and +0.744 ns
     - +0.898 and +0.827 ns
   * - Worst bit at slow, register clock and pad pin
     - 3.356 and 8.442 ns (``out_data[1]``)
     - 1.914 and 7.123 ns (``out_data[2]``)
   * - Forwarded clock at slow, launch input and pad pin
     - not given and 7.015 ns
     - 1.605 and 6.049 ns
   * - Worst bit at fast, register clock and pad pin
     - not measured
     - 0.815 and 3.077 ns
   * - Forwarded clock at fast, launch input and pad pin
     - not measured
     - 0.676 and 2.613 ns
   * - ``pix_data[1]`` pad feed slew
     - 1.356 ns (limit 1.2)
     - within the limit
   * - Flat timing, functional setup on the newer cell Liberty
     - -0.168 ns
     - +0.000 ns
   * - Global route and routed before repair, flow
     - +0.336 and -1.005 ns
     - +0.158 and -0.534 ns
   * - Static IR drop, VDD and VSS
     - 1.19% and 0.85% (release 1.0)
     - 1.25% and 0.87%
   * - Core clock insertion and skew (own check)
     - 3.252 and 0.485 ns
     - 3.488 and 0.596 ns
   * - Hold buffers
     - 2.61%
     - 2.55%
   * - Antenna nets over the ratio (sign-off)
     - 0
     - 1

The register and pad times of this run come from the flow's bus timing of
the final database, one corner a session, and those of the build of e0d9cdf
from that build's sign-off report, which does not give the forwarded
clock's launch input.

The project's own checks
------------------------

``make checks`` passed every script::

    PASS floorplan_targets: utilization 0.5810, die, pads and layers as planned
    PASS hold_buffers: 24277 um2 of 951959 um2, 2.55% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.488 ns, skew 0.596 ns; fast insertion 1.682 ns, skew 0.416 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/rc2/build/checks/macro_clock_table.rst; largest offset -0.184 ns (u_core.u_sb_hh_pong.u_macro/A_CLK at fast)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1015 to 1016 flops, no bit lost with fast corner delays (5.7 min)
    PASS flat_timing: worst setup/hold slack (ns) func/slow 0.000/0.171, func/fast 0.885/0.049, shift/slow 1.047/0.171, shift/fast 6.197/0.049

Three of these pass by a hair. The core clock's insertion is 12 ps and its
skew 4 ps inside their limits, because route repair balances the register
taps on the routed wires to the latest of them. Flat timing, which reads the
kit's newer cell Liberty, meets functional setup at the slow corner with no
margin. Four stripe buffers (``u_sb_hh`` and ``u_sb_lh``, ping and pong)
have their clock pins 0.12 to 0.17 ns ahead of their flops' mean at the slow
corner, and up to 0.184 ns at the fast one, against the 0.1 ns that design
review R7 allows. The lanes' SRAMs lie within 0.017 ns of theirs.

Release runs
------------

The lane passes its release run::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's first release run started with the whole run, before that run
had written its figures to ``runs/signoff.csv``, so its record check
compared the new build with release 1.0's figures and failed beside the
antenna check::

    FAIL  record       14 of 17 items passed, 0 s
            fail setup_slack_ns: 0.1398, recorded as -0.01311 (within 0.148)
    SIGNOFF FAIL runnel (not signed off): 30 passed; failed: antenna, record; not applicable: frozen, rebuilt

The chip's release run was then made again in the same checkout after the
whole run had ended, and it fails on the antenna net alone::

    FAIL  antenna      0 of 1 items passed, 83 s
    SIGNOFF FAIL runnel (not signed off): 31 passed; failed: antenna; not applicable: frozen, rebuilt

``make handoff`` was first started at 4 threads. The thread count is part of
every stage's stamp, so it began to build the lane again from synthesis and
was stopped in the lane's route repair stage. By then it had written the
lane's stage databases again, but not its final database, GDS, abstract or
timing views, which sign-off reads. Their checksums match the inputs that
the lane's whole run and release run list. The lane was then built again at 8
threads in another clone of the same commit, to its timing views. Its final
database and its four views came out identical to the release build's, and
its stage databases and stamps were copied into the release checkout.
``make handoff`` at 8 threads then found every stage up to date and wrote and
read back the views of both levels.

Time of each part
-----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Start (UTC)
     - Elapsed
     - Result
   * - ``make signoff``, both levels from an empty ``build/``
     - 18:34:48
     - 2 h 46 min
     - lane PASS, chip FAIL (antenna)
   * - of which the chip's layout, floorplan to GDS
     - 18:45:05
     - 1 h 54 min
     - written at 20:39
   * - ``make checks``
     - 20:39:34
     - 8 min 20 s
     - every script passes
   * - ``signoff run signoff/vlane.toml --release``
     - 20:39:34
     - 27 min 26 s
     - PASS
   * - ``signoff run signoff/runnel.toml --release``, first
     - 20:39:34
     - 33 min 3 s
     - FAIL (antenna, record)
   * - ``signoff run signoff/runnel.toml --release``, again
     - 21:21:59
     - 30 min 18 s
     - FAIL (antenna)
   * - ``make handoff`` at 8 threads
     - 21:26:23
     - 53 s
     - both levels written and read back

The checks and the first release runs ran beside the chip's whole run, so
their times include that load.

Not checked
-----------

The chip is not signed off, on the one antenna net. No flow change for it
has been built: the ECO rounds should place a fanout buffer by its loads or
leave fanout to the split of the extracted nets, and the antenna loop should
stop the stage on a net it leaves over the ratio. The ECO's functional round
still takes 0.18 ns of setup from the route repair database with the weak
buffers barred (+0.190 to +0.012 ns), and that loss was not traced. The flow's
final stage reads the extracted wires without the corner scale that sign-off
and the ECO stage use, so its own figure (+0.334 ns) is not comparable.
Global route still reads the worst routed paths 0.69 ns optimistically
(``23_route_prediction.rst``), against the aim of about 0.1 ns. The core
clock's insertion and skew and flat timing pass with almost no margin, and
four stripe buffers miss design review R7's 0.1 ns. ``make handoff`` did not
run as one uninterrupted step, as told above. The chip's typical corner was
timed by sign-off but not by ``make checks``, whose flat timing reads the slow
and fast corners.
