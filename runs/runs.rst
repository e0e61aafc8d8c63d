Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
figures at the slow corner in ns, with the worst group of the level. Hold,
overflow and DRC are given only for stages that produce them. Area is the
design area that the placer reports, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_first_synthesis.rst``
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 369,003 (lane), 1,097,232 (chip without lanes)
   * - ``03_placement.rst``, first run
     - ``vlane``
     - detailed placement
     - +0.383
     - 0.00
     - not repaired
     - n/a
     - n/a
     - 379,587
   * - ``03_placement.rst``, first run
     - ``runnel``
     - detailed placement
     - -3.896 (out_clk_fwd, ideal clock)
     - -122.98
     - not repaired
     - n/a
     - n/a
     - 2,255,043
   * - ``03_placement.rst``, second run
     - ``runnel``
     - detailed placement
     - +0.117 (core_clk)
     - 0.00
     - not repaired
     - n/a
     - n/a
     - 2,254,459
   * - ``05_lane_signoff.rst``
     - ``vlane``
     - GDS and whole sign-off
     - +0.197
     - 0.00
     - +0.122 (fast)
     - 0
     - 0
     - 534,277 (block)
   * - ``06_clock_tree_and_routing.rst``
     - ``vlane``
     - GDS and whole sign-off
     - +0.231
     - 0.00
     - +0.086 (fast)
     - 0
     - 0
     - 401,142
   * - ``06_clock_tree_and_routing.rst``
     - ``runnel``
     - GDS, sign-off stopped
     - -3.464
     - -250.8
     - +0.028 (fast, flow)
     - 0
     - 20 (incomplete)
     - 2,321,972

   * - ``07_trunk_and_trial_signoff.rst``
     - ``runnel``
     - GDS and whole sign-off (trial)
     - -0.841 (output bus)
     - -2.25
     - -0.031 (shift, fast)
     - 0
     - 88 (density, no fill)
     - 2,321,550
   * - ``08_final_signoff.rst``
     - ``vlane``
     - GDS and whole sign-off, SIGNOFF PASS
     - +0.201
     - 0.00
     - +0.071 (fast)
     - 0
     - 0
     - 402,507
   * - ``08_final_signoff.rst``
     - ``runnel``
     - GDS and whole sign-off
     - -2.324 (output bus)
     - -42.0
     - +0.027
     - 0
     - 94
     - 2,327,332
   * - ``09_forwarded_clock_trial.rst``
     - ``runnel``
     - GDS, sign-off timing only
     - -1.146 (output bus)
     - -26.9
     - met
     - 0
     - not run
     - not measured
   * - ``10_output_bus.rst``
     - ``runnel``
     - detailed route, extracted, no route repair
     - -0.750 (core); output bus +0.307
     - not measured
     - -0.036 (fast, core)
     - 0
     - 0 (router)
     - 2,336,350 (global route)
   * - ``11_ir_drop.rst``
     - ``runnel``
     - detailed route with rail via stacks, sign-off ``ir`` only
     - -0.186 (global route)
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 2,327,053
   * - ``13_clock_and_flat.rst``
     - ``runnel``
     - route repair and final database, from the routed chip of ``08``
     - -0.534 (``irq``, flow, scaled wires)
     - -1.13
     - +0.017 (flow)
     - n/a
     - 0 (router)
     - 2,333,926
   * - ``12_drc.rst``
     - ``runnel``
     - GDS of the routed chip of ``08`` with new bond pads and fill
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of the kit's seal ring, pad and density rules (whole chip)
     - n/a
   * - ``14_frame_gaps_and_mutants.rst``
     - ``runnel``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``15_closure_signoff.rst``
     - ``runnel``
     - whole sign-off run
     - -0.222
     - -1.457
     - -0.102 (shift mode)
     - 0
     - 415 (M3.d)
     - 2,346,374
   * - ``16_eco.rst``
     - ``runnel``
     - ECO rounds and final database, from the route repair stage of ``15``
     - -0.194 (sign-off)
     - -0.278 (sign-off)
     - +0.061 (sign-off)
     - n/a
     - 0 (router)
     - 2,346,851
   * - ``17_short_tile_stripe.rst``
     - ``runnel``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``18_scaling_survivor.rst``
     - ``runnel``
     - RTL bench and mutants, and an exhaustive check of the scaling product
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``20_lane_sram_clock.rst``
     - ``vlane``
     - GDS and whole sign-off, from the detailed placement of the last lane
       build
     - +0.323
     - 0.00
     - +0.064 (fast)
     - 0
     - 0
     - 402,412
   * - ``21_release_1_0.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.309
     - 0.00
     - +0.071 (fast)
     - n/a
     - 0 (sign-off)
     - 402,546
   * - ``21_release_1_0.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout, and the release run
     - -0.013 (sign-off)
     - -0.020 (sign-off)
     - +0.072 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 2,352,197
   * - ``22_output_clock.rst``
     - ``runnel``
     - clock tree to detailed route and extraction, from the baseline's
       detailed placement
     - -0.533 (extracted, timed in ``23``); output bus +0.356
     - -34.1 (extracted, timed in ``23``)
     - +0.047 (global route, flow)
     - not measured
     - not measured (16 nets with antenna violations)
     - not measured
   * - ``23_route_prediction.rst``, both changes
     - ``runnel``
     - detailed placement to global route, from the baseline's global
       placement; detailed route stopped
     - -0.219 (global route, committed estimate)
     - -1.527
     - +0.038 (committed estimate)
     - not measured
     - not run
     - not measured
   * - ``23_route_prediction.rst``, global route again
     - ``runnel``
     - global route with the committed figures, from the baseline's
       hold-repaired clock tree database
     - -0.190
     - not measured
     - -0.008
     - not measured
     - not run
     - not measured
   * - ``24_release_1_1.rst``, first clean build
     - ``runnel``
     - ECO stage's functional round, from a clean checkout of cbeb47d; stopped
     - -0.837 (flow, after the ECO round; +0.190 before it)
     - not measured
     - +0.048 (flow)
     - not measured
     - not run
     - not measured
   * - ``24_release_1_1.rst``, ECO round again
     - ``runnel``
     - ECO stage's functional round with the weak buffers barred, on the
       first clean build's route repair database
     - +0.012 (flow)
     - 0.00
     - +0.048 (flow)
     - not measured
     - not run
     - not measured
   * - ``24_release_1_1.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``24_release_1_1.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.140 (sign-off)
     - 0.00 (sign-off)
     - +0.061 (fast, sign-off)
     - 0
     - 0 (sign-off); 1 antenna net
     - 532,202 (cells, sign-off)
   * - ``25_long_net_spacing.rst``
     - ``runnel``
     - global route, detailed route and extraction from the release 1.1 shift
       hold database, timed before route repair
     - +0.326 (routed before repair; +0.173 at global route)
     - 0.00
     - -0.043
     - 0
     - 0
     - 2,347,131
   * - ``26_release_1_2.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``26_release_1_2.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.308 (sign-off)
     - 0.00 (sign-off)
     - +0.058 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 531,075 (cells, sign-off)
   * - ``28_release_1_3.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``28_release_1_3.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.348 (sign-off)
     - 0.00 (sign-off)
     - +0.058 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 531,133 (cells, sign-off)
   * - ``28_release_1_3.rst``
     - ``runnel_eco1``
     - output pad ECO on the chip's routed database, whole sign-off and the release run
     - +0.348 (sign-off)
     - 0.00 (sign-off)
     - +0.058 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 531,133 (cells, sign-off)
   * - ``29_rtl_faults.rst``
     - ``runnel``
     - testbench on the RTL before and after the five faults' mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``30_release_1_4.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``30_release_1_4.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout with the 16 mA pads in the RTL, and the release run
     - +0.393 (sign-off)
     - 0.00 (sign-off)
     - +0.063 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 544,422 (cells, sign-off)
   * - ``31_rows_under_hold.rst``
     - ``runnel``
     - testbench and random frame sequences on the RTL before and after the mend of input rows lost under output back-pressure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``32_release_1_5.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``32_release_1_5.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout at d457397 (clock slew miss of 153.7 ps), then from the ECO stage at 4a8fbab, and the release run
     - +0.290 (sign-off)
     - 0.00 (sign-off)
     - +0.058 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 543,930 (cells, sign-off)
   * - ``33_short_tile_level_rise.rst``
     - ``runnel``
     - testbench and random short-frame sequences on the RTL before and after the mend of stripes lost at a level count increase after a short tile
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``34_release_1_6.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.323
     - 0.00
     - +0.064 (fast)
     - n/a
     - 0 (sign-off)
     - not measured
   * - ``34_release_1_6.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout at 596873d, whole sign-off again at 63611dd, and the release run at 04ef42d
     - +0.290 (sign-off)
     - 0.00 (sign-off)
     - +0.073 (fast, sign-off)
     - 0
     - 0 (sign-off); no antenna net
     - 544,855 (cells, sign-off)
   * - ``35_gds_antenna.rst``
     - ``runnel``
     - GDS antenna check on the release 1.6 layout and on two builds with the first antenna guards
     - +0.324 (sign-off, 8764d40)
     - 0.00 (sign-off)
     - +0.070 (fast, sign-off, 8764d40)
     - 0
     - 0 (sign-off); 1 net over the ratio in the GDS (8764d40)
     - 546,662 (cells, sign-off, 8764d40)
   * - ``36_release_1_7.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.309
     - 0.00
     - +0.080 (fast)
     - n/a
     - 0 (sign-off); no net over the ratio in the GDS
     - not measured
   * - ``36_release_1_7.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout at 30f543a, and the release run at c20fbd6
     - +0.149 (sign-off)
     - 0.00 (sign-off)
     - +0.076 (fast, sign-off)
     - 0
     - 0 (sign-off); no net over the ratio in the GDS
     - 546,726 (cells, sign-off)
   * - ``37_clock_leaves_and_eco_round.rst``
     - ``runnel``
     - Clock tree to GDS and whole sign-off on the release 1.7 build with the clock tree and ECO changes
     - +0.321 (sign-off)
     - 0.00 (sign-off)
     - +0.061 (fast, sign-off)
     - 0
     - 0 (sign-off); no net over the ratio in the GDS
     - 545,732 (cells, sign-off)
   * - ``38_release_1_8.rst``
     - ``vlane``
     - GDS and whole sign-off from a clean checkout, and the release run
     - +0.309
     - 0.00
     - +0.080 (fast)
     - n/a
     - 0 (sign-off); no net over the ratio in the GDS
     - not measured
   * - ``38_release_1_8.rst``
     - ``runnel``
     - GDS and whole sign-off from a clean checkout at a42b869, and the release run at 47c364a
     - +0.321 (sign-off)
     - 0.00 (sign-off)
     - +0.061 (fast, sign-off)
     - 0
     - 0 (sign-off); no net over the ratio in the GDS
     - 545,732 (cells, sign-off)

The testbench runs are recorded in ``02_output_bandwidth.rst``.
The scan shift check's simulation with routed delays is recorded in
``19_scan_shift_delays.rst``. The simulation of the output group's
simultaneous switching is recorded in ``27_output_bounce.rst``, with the
tables of ``make sso`` in ``27_output_bounce.txt``.
