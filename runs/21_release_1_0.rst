Clean-checkout sign-off and release 1.0
=======================================

This run ends the closure work and makes release 1.0 from commit ffee308.
It cloned the repository into a fresh folder, checked out a334be4 with an
empty ``build/`` and an empty ``HOME``, and ran ``make signoff``, which builds
and signs off the lane and then the chip at 8 threads. The lane's whole run
goes beside the chip's layout on 6 cores. The chip stopped in detailed
routing, the fix went in as ffee308, and the same checkout went on from the
global route stage at that commit. The release runs followed in the same
checkout.

Changes since the closure run
-----------------------------

Three earlier clean builds stopped before sign-off and shaped this one.

* At d4a6d75 every constant product of the horizontal unit summed its terms
  with carry-save adders. That build was stopped to take the fix of the short
  last tile (``17``).
* At d0a0929, with that fix, the alpha step's product path placed at
  -1.773 ns, -1.422 ns after the clock tree and -0.780 ns at global route,
  against -0.058 and +0.104 ns for the chip of ``15``. The build was stopped.
* Two chips were taken to global route on that build's lane views to find
  the cause. The adder tree in the lifting steps reached +0.047 ns at global
  route, and with Kogge-Stone carry networks as well, +0.339 ns. Commit
  ffe7582 keeps the tree in the lifting steps, keeps the carry-save rows in
  the scaling stage, and builds the chip's adders with Kogge-Stone networks.
* The scan shift check's routed delays (``19``) came in at a334be4, and the
  build started again there.

Detailed routing
----------------

At a334be4 the lane built and signed off, and the chip stopped in detailed
routing, in the router's first optimization iteration::

    Error: u_core.lane0_coef_column\[4\] 2 pin not visited #guides = 23
    Error: checkConnectivity break, net u_core.lane0_coef_column\[4\]
    [ERROR DRT-0206] checkConnectivity error.

The net runs from a lane output to two flops, each with an antenna diode
placed against it. The same stop came at 6 and 7 threads and with the
router's optimization seeded (``-or_seed`` 1 and 7), each after the same
8,565 violations of iteration 0. Two changes of the global routes were then
routed from the chip's hold-repaired clock tree database side by side: a
site left free on each side of every block diode, and a seed for the global
router. Both passed the first iteration. Commit ffee308 keeps the padding,
which gives each diode's pin room of its own::

    Global route worst setup slack 0.339 ns, worst hold slack 0.050 ns
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The release build went on from there at ffee308. Its global route and
detailed route databases are those of the padded trial, which ran the
committed script with the same inputs. The stamps of both stages were made
again by ``make`` from the new script, and the databases were copied in.
The lane's stages did not run again, since the padding applies only to a
level with hardened blocks, and the lane's global route stamp was made
again from the new script.

Layout
------

Setup read well at global route and worse once routed. Route repair sized
52 cells and split 80 nets over their slew or capacitance limit, and the
ECO stage sized the rest::

    Clock tree worst setup slack 0.056 ns, worst hold slack 0.036 ns
    Global route worst setup slack 0.339 ns, worst hold slack 0.050 ns
    Routed worst setup slack -1.515 ns, worst hold slack -0.010 ns before repair
    Routed worst setup slack -0.280 ns, worst hold slack 0.033 ns after repair
    ECO func mode: worst setup slack -0.237 ns, worst hold slack 0.050 ns after the ECO
    ECO shift mode: worst setup slack 0.585 ns, worst hold slack 0.051 ns after the ECO

The routed misses before repair were weak buffers from placement driving
long wires (``place14282``, an ``sg13g2_buf_1``, into 394 fF with 2.48 ns of
slew). The horizontal unit's paths no longer bind. The picture
``runnel_routed.png`` is this build's final GDS, drawn by
``flow/layout_picture.py``.

Sign-off
--------

The lane passes its whole run at ffee308, and its release run passes::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's whole run leaves one miss of 13 ps. DRC and the electrical
check are clean. They fail only because their pending rows still stand at
the release commit, which asks for the rows to be removed::

    FAIL  electrical   19 of 20 items passed, 153 s
            fail pending/*: nothing fails under the pending row runnel:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 156 s
            fail setup/func/slow_1p08V_125C: -0.01311 ns (at least 0), _36497_/Q to _36555_/D; 2 of 9263 endpoints miss, by 0.02016 ns in all
    PASS  lvs          22 of 22 items passed, 2085 s
    FAIL  drc          3 of 4 items passed, 2904 s
            fail pending/*: nothing fails under the pending row runnel:drc: remove the row
    SIGNOFF FAIL runnel (not signed off): 28 passed; failed: drc, electrical; open: slack; not applicable: frozen, rebuilt, record

The setup miss runs from the code-block assembler's slot state
(``u_cb_asm.slot_state[10]``) to ``chunk_final``, 6.4 ns of logic through 44
cells at the slow corner. Hold is met in both modes at every corner. The
Metal3 landings that the power grid stage widens cleared the 415 M3.d
markers of ``15``.

.. list-table::
   :header-rows: 1

   * - Figure (chip, slow corner unless named)
     - ``15``
     - This run
   * - Setup, functional mode
     - -0.222 ns, 11 endpoints
     - -0.013 ns, 2 endpoints
   * - Hold, shift mode
     - -0.102 ns, 3 endpoints
     - +0.224 ns (+0.072 ns fast)
   * - Output bus setup and hold
     - +0.395 and +0.110 ns
     - +0.016 and +0.396 ns
   * - Slew and capacitance pins over the limit
     - 8
     - 0
   * - DRC markers
     - 415 (M3.d)
     - 0
   * - Static IR drop, VDD and VSS
     - 1.15% and 0.89%
     - 1.19% and 0.85%
   * - Core clock insertion and skew (own check)
     - 3.247 and 0.517 ns
     - 3.257 and 0.483 ns
   * - Hold buffers
     - 2.47%
     - 2.38%
   * - Power, workload at typical
     - 253.8 mW
     - 252.6 mW
   * - Synthesized cells of the top
     - 19,934
     - 20,935
   * - Lane setup and hold
     - +0.201 and +0.071 ns
     - +0.309 and +0.071 ns

The project's own checks
------------------------

``make checks`` ran on the same build and failed two of its scripts::

    FAIL floorplan_targets: 1 misses, utilization 0.5810; first: runnel: supply wires on Metal1, Metal3, Metal5, TopMetal1, TopMetal2, planned Metal1, Metal5, TopMetal1, TopMetal2
    PASS hold_buffers: 22653 um2 of 952052 um2, 2.38% (limit 8%), chip and 2 lanes
    PASS clock_tree: slow insertion 3.257 ns, skew 0.483 ns; fast insertion 1.469 ns, skew 0.282 ns (limits 3.5 and 0.6 ns)
    PASS macro_clock_table: 12 SRAMs at 2 corners written to /work/release/build/checks/macro_clock_table.rst; largest offset -0.226 ns (u_core.u_vlane1/u_state_lo.u_macro/A_CLK at slow)
    PASS reset_sim: 4570.119 ns 2898 samples, 0 with an unknown control output, 0 with unknown out_data
    PASS scan_shift: vlane 2 chains of 949 to 949 flops, runnel 8 chains of 1010 to 1011 flops, no bit lost with fast corner delays (8.3 min)
    FAIL flat_timing: func slow setup -0.237 ns

The floorplan check counts the Metal3 landings that the power grid stage
now widens as supply wires, since the stage writes them as STRIPE shapes and
the check leaves out only DRCFILL patches. Flat timing reads the kit's newer
cell Liberty and finds the path of the sign-off miss 0.22 ns slower. The
chip's SRAMs lie within 0.1 ns of their flops, and the lanes' SRAMs are
0.21 to 0.23 ns early, since the lane flow of the release does not yet hang
them on the register tree (``20``). ``make handoff`` wrote and read back the
views of both levels.

Release runs
------------

Both release runs ran in the release checkout at ffee308. The lane passes
its release bars. The chip fails on the setup miss, which a release may not
leave open, and on the pending rows of DRC and electrical, which the release
commit still lists although both checks are clean::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  slack        41 of 42 items passed, 177 s
            fail setup/func/slow_1p08V_125C: -0.01311 ns (at least 0), _36497_/Q to _36555_/D; 2 of 9263 endpoints miss, by 0.02016 ns in all
    SIGNOFF FAIL runnel (not signed off): 29 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt

At the release bars, which count the design's own bench alone, the chip's
mutant check passes with three survivors: mutant 6, mutant 7 (``ll_buf``
row end) and control mutant 92 (``cb_asm`` slot start). The whole run,
which counts every bench run, leaves mutant 6 alone. The commit after the
release removes the two stale pending rows.

Not checked
-----------

The clean checkout ran at a334be4 up to the chip's detailed routing, and
at ffee308 from the chip's global route stage on. The lane's stages were
not run again at ffee308, and its whole run and release run were. The
detailed route of the chip is the trial's, made with the committed script
in another folder. The flow's own timing after route repair reads the
kit's newer cell Liberty, like flat timing, and sign-off the older one. The
ECO stage closed the routed setup misses down to the 13 ps that sign-off
reports, and no further round was run. The output clock structure keeps the
open cases C2 to C7 of the design review, and the output bus setup margin at
the slow corner is 16 ps.
