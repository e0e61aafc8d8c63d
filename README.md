# Runnel-DWT

Runnel-DWT is the wavelet front end of a JPEG 2000 encoder, built as a pad-ring
chip in IHP SG13G2. It takes 12-bit pixels two per word at 90 MHz, applies a
one- to five-level 9/7 or 5/3 lifting transform to tiles 256 columns wide, and
sends the subbands as four-row code-block stripes on a 32-bit bus at 100 MHz.
The core runs at 135 MHz. The chip has 92 pads, twelve SRAM macros and a
vertical lifting lane (`vlane`) that is hardened once and placed twice.

<img src="runs/runnel_routed.png" alt="Routed chip" width="360">

The lane and the chip are signed off. On the release 1.8 build
(`runs/38_release_1_8.rst`), the whole `signoff run`s and the release runs of
the lane and the chip end in SIGNOFF PASS, and every check of `make checks`
passes but the output bounce check, which is on the pending list. `signoff/pending` lists the items
that are still open, each with its figure. The table gives each target of the
specification against the latest measured figure, with the run and the commit
that made it.

| Target (specification) | Measured | Run | Commit |
| --- | --- | --- | --- |
| Throughput at most 192 core cycles a row | 170 (`FIGURE row_cycles`, the capacity run's lowest step); every bench run passes on the RTL | `runs/38_release_1_8.rst` | 47c364a |
| Core clock 135 MHz at the slow corner with 5% OCV | lane +0.309 ns; chip +0.321 ns (sign-off); +0.014 ns in flat timing on the kit's newer cell Liberty, on a path inside each lane | `runs/38_release_1_8.rst` | 47c364a |
| Hold at every corner, both modes | lane +0.080 ns; chip +0.061 ns (fast corner, both modes) | `runs/38_release_1_8.rst` | 47c364a |
| Pixel bus valid 3.0 ns before to 1.5 ns after `pix_clk` | met at every corner | `runs/38_release_1_8.rst` | 47c364a |
| Output bus within 1.5 ns of `out_clk_fwd`, 10 pF | met at every corner on the 16 mA pads with at least +0.488 ns setup and +0.416 ns hold (slow) | `runs/38_release_1_8.rst` | 47c364a |
| Output stops within 5 `out_clk` cycles of `out_hold` | bench assertion holds in run `hold` | `runs/38_release_1_8.rst` | 47c364a |
| Core clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.262 ns, skew 0.464 ns (slow); 1.426 ns, 0.226 ns (fast), own check | `runs/38_release_1_8.rst` | 47c364a |
| Hold buffers under 8% of cell area | 2.10% | `runs/38_release_1_8.rst` | 47c364a |
| Scan: 8 chains on the data pads at 25 MHz | 8 chains of 1,021 to 1,022 flops; every chain shifts without a lost bit in the simulation with the routed fast-corner delays | `runs/38_release_1_8.rst` | 47c364a |
| Die square, larger of the pad ring and a 53% core | 2,599 um die, 1,898 um core, fixed at RTL freeze; utilization 0.586 | `runs/38_release_1_8.rst` | 47c364a |
| Layers: ring and pad feeds on TopMetal2, grid on Metal5 and TopMetal1 | as planned; the grid's via landings on Metal3 are told from wires by their size | `runs/38_release_1_8.rst` | 47c364a |
| Static IR drop within 3% (2% top, 1% lane) | chip VDD 1.18%, VSS 0.85%; lane 0.07% | `runs/38_release_1_8.rst` | 47c364a |
| DRC and LVS clean | DRC, LVS and antenna clean at both levels (sign-off); no net over the antenna ratio in either level's GDS with the SRAMs' and lanes' own metal (`make antenna-gds`) | `runs/38_release_1_8.rst` | 47c364a |
| About 31,000 cells | 36,303 synthesized cells (top 21,057, each lane 7,623), 17% over the estimate | `runs/36_release_1_7.rst` | c20fbd6 |
| Coverage 90% and mutants | chip lines 98.2%, branches 97.6%, mutants 90.0% by its own bench (control 95.0%); lane 100%, 100% and 96.7% (control 70.0%) | `runs/38_release_1_8.rst` | 47c364a |

## Release 1.8

Release 1.8 is commit 47c364a. It mends the clock skew and the flat timing
miss of release 1.7 in the flow, as `runs/37_clock_leaves_and_eco_round.rst`
records, so the chip was laid out again with the same RTL. The clock tree
stage brings each tree buffer that stands far from its loads to their
middle, and the routed ECO round buffers weak drivers of long wires on paths
within its margin and repeats itself while it misses. A clean clone of
a42b869, with an empty `build/` and an empty `HOME`, ran `make signoff` at 8
threads without a stop in 1 hour and 13 minutes, and both levels' whole runs
end in SIGNOFF PASS. Commit 47c364a records their figures, and `make
handoff`, `make checks` and both release runs followed at 47c364a in the
same checkout (`runs/38_release_1_8.rst`). The chip meets setup at +0.321 ns
and hold at +0.061 ns. The core clock's skew is 0.464 ns at the slow corner,
and flat timing on the kit's newer cell Liberty reads +0.014 ns, on a path
inside each lane. `make antenna-gds` finds no net over the antenna ratio in
either level's GDS. Global route now reads 0.42 ns more setup than the routed
database before repair, against the 0.1 ns aim.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff` at a42b869, both levels from an empty `build/` | 1 h 13 min |
| `make handoff` | 49 s |
| `make checks`, with `make sso`, beside the release runs | 36 min |
| `signoff run signoff/vlane.toml --release` | 8.5 min |
| `signoff run signoff/runnel.toml --release` | 19 min |

## Release 1.7

Release 1.7 is commit c20fbd6. It mends the antenna faults in the GDS of
`runs/35_gds_antenna.rst`, which the router's check and sign-off did not
see, so the chip was laid out again with the same RTL. A clean clone of
30f543a, with an empty `build/` and an empty `HOME`, ran `make signoff` at 8
threads without a stop in 1 hour and 12 minutes, and both levels' whole runs
end in SIGNOFF PASS. Commit c20fbd6 records their figures and the documents,
and `make handoff`, `make checks` and both release runs followed at c20fbd6
in the same checkout (`runs/36_release_1_7.rst`). The new `make antenna-gds`
finds no net over the antenna ratio in either level's GDS, where it found
four in the chip of release 1.6. The chip meets setup at +0.149 ns and hold
at +0.076 ns, but two of the project's own checks now miss, and both
are on the pending list with the output bounce. The core clock's skew is
0.605 ns at the slow corner against 0.6 ns (0.404 ns in release 1.6), and flat
timing on the kit's newer cell Liberty reads -0.023 ns of setup on one chip
path that sign-off reads at +0.149 ns. No layout attempt was made on either.
Global route now reads 0.10 ns more setup than the routed database before
repair, against the 0.1 ns aim.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff` at 30f543a, both levels from an empty `build/` | 1 h 12 min |
| `make handoff` | 35 s |
| `make checks`, with `make sso`, beside the release runs | 29 min |
| `signoff run signoff/vlane.toml --release` | 6.2 min |
| `signoff run signoff/runnel.toml --release` | 17 min |

## Release 1.6

Release 1.6 is commit 04ef42d. It mends the stripes lost at a level count
increase after a short tile of `runs/33_short_tile_level_rise.rst`, so the
chip was laid out again from its RTL. A clean clone of 596873d, with an empty
`build/` and an empty `HOME`, ran `make signoff` at 8 threads without a stop
in 1 hour and 3 minutes, and both levels' whole runs end in SIGNOFF PASS. The
same checkout went on at 63611dd, which adds the new bench run, with `make
signoff`, which ran only the two whole sign-off runs again, since no layout
stage's inputs had changed, and both pass. `make checks`, `make handoff` and
the release runs of the lane and the chip followed at 04ef42d in the same
checkout, and both release runs pass (`runs/34_release_1_6.rst`). `make
checks` failed only the output bounce check, which is on the pending list.
The chip meets setup at +0.290 ns and hold at +0.073 ns. Flat timing on the
kit's newer cell Liberty (+0.031 ns against 0.05 ns) stays open, and so does
the global route correlation, which now reads 0.48 ns more setup at global
route than on the routed database before repair, against 0.1 ns.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff` at 596873d, both levels from an empty `build/` | 1 h 3 min |
| of which the chip's layout, floorplan to GDS | 38 min |
| `make signoff` at 63611dd, both whole runs | 25 min |
| `make checks`, with `make sso` | 7 min |
| `make handoff` | 27 s |
| `signoff run signoff/vlane.toml --release` | 4.7 min |
| `signoff run signoff/runnel.toml --release` | 14 min |

## Release 1.5

Release 1.5 is commit 4a8fbab. It mends the loss of input rows under output
back-pressure of `runs/31_rows_under_hold.rst`, so the chip was laid out
again from its RTL. A clean clone of d457397, with an empty `build/` and an
empty `HOME`, ran `make signoff` at 8 threads in 1 hour and 3 minutes. The
lane passed, and the chip failed only the clock slew item of its whole run,
where one leaf drove five flops across an SRAM at 153.7 ps against 150 ps at
the typical corner. Commit 4a8fbab gives the routed ECO round a clock leaf
repair, and the same checkout went on at 4a8fbab with `make signoff`, which
rebuilt the chip from its ECO stage in 31 minutes. Both levels' whole runs
then end in SIGNOFF PASS. `make checks`, `make handoff` and the release runs
of the lane and the chip followed in the same checkout, and both release
runs pass (`runs/32_release_1_5.rst`). `make checks` failed only the output
bounce check, which is on the pending list. The chip meets setup at +0.290
ns and hold at +0.058 ns. Flat timing on the kit's newer cell Liberty
(+0.031 ns against 0.05 ns) stays open, and so does the global route
correlation, which now reads 0.38 ns more setup at global route than on the
routed database before repair, against 0.1 ns.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff` at d457397, both levels from an empty `build/` | 1 h 3 min |
| of which the chip's layout, floorplan to GDS | about 43 min |
| `make signoff` at 4a8fbab, the chip from its ECO stage and both whole runs | 31 min |
| `make checks`, with `make sso` | 8 min |
| `make handoff` | 28 s |
| `signoff run signoff/vlane.toml --release` | 4 min |
| `signoff run signoff/runnel.toml --release` | 14 min |

## Release 1.4

Release 1.4 is commit dc8ea67. It mends the five RTL faults of
`runs/29_rtl_faults.rst`, and the chip's RTL carries the 16 mA output pads
that release 1.3 put in by an ECO, so the chip was laid out again from its
RTL. A clean clone of dc8ea67, with an empty `build/` and an empty `HOME`, ran
`make signoff` at 8 threads without a stop in 1 hour and 5 minutes, and both
levels' whole runs end in SIGNOFF PASS. `make checks`, `make handoff` and the
release runs of the lane and the chip followed in the same checkout at the
same thread count, one after the other, and both release runs pass
(`runs/30_release_1_4.rst`). `make checks` failed only the output bounce
check, which is on the pending list, and the floorplan check, which took the
area at RTL freeze from the current netlists. Commit 32f51f3 gives that check
the area at freeze, and on the same build it passes. The chip meets setup at
+0.393 ns and hold at +0.063 ns, and the output bus keeps at least +0.393 ns
of setup and +0.515 ns of hold against `out_clk_fwd`. Flat timing on the
kit's newer cell Liberty (+0.031 ns against 0.05 ns) stays open, and so does
the global route correlation, which now reads 0.32 ns less setup at global
route than on the routed database before repair, against 0.1 ns.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff`, both levels from an empty `build/` | 1 h 5 min |
| of which the chip's layout, floorplan to GDS | 40 min |
| of which the chip's whole sign-off run | 19 min |
| `make checks`, with `make sso` | 6.5 min |
| `make handoff` | 31 s |
| `signoff run signoff/vlane.toml --release` | 4.7 min |
| `signoff run signoff/runnel.toml --release` | 16 min |

## Release 1.3

Release 1.3 is commit 85cb36d. A clean clone of that commit, with an empty
`build/` and an empty `HOME`, ran `make signoff` at 8 threads without a stop
in 1 hour and 18 minutes. That target builds the lane, the chip and the
output pad ECO, and runs the whole sign-off of each, all three ending in
SIGNOFF PASS. `make checks`, `make handoff` and the release runs of the lane,
the chip and the ECO followed in the same checkout at the same thread count,
one after the other, and each release run passes (`runs/28_release_1_3.rst`).
The hand-off is signed off by `signoff/runnel_eco1.toml`. Its frozen table
finds 35 cells resized and no cell added, removed or moved and no net
rerouted. With the ECO's sg13g2_IOPadOut16mA pads the output bus keeps at
least +0.378 ns of setup and +0.531 ns of hold against `out_clk_fwd`, at the
slow corner. The simulated bounce of the output group at 5 nH a supply pad
falls from 1.16 V to 0.82 V at the fast corner, which is still over the 0.4 V
that the integration notes assume. Each side meets it at 1.50 nH a supply pad
or less, and the pad order, which the board keeps, limits it. Route repair
now ends at +0.224 ns rather than -0.741 ns. Flat timing on the kit's newer
cell Liberty (+0.031 ns against 0.05 ns) and the global route correlation
(0.65 ns against 0.1 ns) stay open with the same figures.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff`, every level from an empty `build/` | 1 h 18 min |
| of which the chip's layout, floorplan to GDS | 33 min |
| of which the ECO's whole sign-off run | 20 min |
| `make checks`, with `make sso` | 7 min |
| `make handoff` | 28 s |
| `signoff run signoff/vlane.toml --release` | 5 min |
| `signoff run signoff/runnel.toml --release` | 15 min |
| `signoff run signoff/runnel_eco1.toml --release` | 14 min |

## Release 1.2

Release 1.2 is commit d70c878. A clean clone of that commit, with an empty
`build/` and an empty `HOME`, ran `make signoff` at 8 threads without a stop
in 1 hour and 55 minutes, and both levels' whole runs end in SIGNOFF PASS.
`make handoff`, `make checks` and both release runs followed in the same
checkout at the same thread count (`runs/26_release_1_2.rst`).
The lane's release run passes, and the chip's passes on its second start: the
first ran beside the lane's in the same folders and failed for that reason.
Each reset is now a placed buffer tree, the ECO rounds place their new cells
at their loads and hold nets whose fanout misses are diodes alone, and a
routed stage stops on any net over the antenna ratio. The core clock's long
tap feeds are repeated, which brings its insertion to 3.223 ns and its skew
to 0.457 ns, with every SRAM within 0.072 ns of its flops. Two aims of this
release are missed and stay open. Flat timing on the kit's newer cell Liberty
reads +0.031 ns inside a lane, against 0.05 ns, and global route reads 0.65
ns more setup than the routed database before repair, against 0.1 ns.
Commit fbadde5, after the release, gives the chip's route repair the ECO
rounds' guard against weak buffers, which cost 0.27 ns in this build before
the ECO round recovered it. It has not been built.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff`, both levels from an empty `build/` | 1 h 55 min |
| of which the chip's layout, floorplan to GDS | 1 h 9 min |
| `make handoff` | 2 min |
| `make checks` | 10 min |
| `signoff run signoff/vlane.toml --release` | 32 min |
| `signoff run signoff/runnel.toml --release`, second start | 28 min |

## Release 1.1

Release 1.1 is commit 59ee1e4. A clean clone of that commit, with an empty
`build/` and an empty `HOME`, ran `make signoff` at 8 threads without a stop
in 2 hours and 46 minutes. `make checks` and the lane's release run ran in the
same checkout once the chip's GDS was written, and the chip's release run after
the chip's whole run (`runs/24_release_1_1.rst`). The lane
passes its whole run and its release run, and every script of `make checks`
passes. The chip's whole run and its release run fail only the antenna check,
on one net that the ECO stage left at a ratio of 407.7 against 200. The chip is
**not signed off** in this release. `make handoff` was first started with
another thread count, which made it rebuild the lane's stage databases, and was
stopped. It then ran again at 8 threads after the chip's whole run, as the
record says.

| Part of the release build (8 threads, 15 cores) | Elapsed |
| --- | --- |
| `make signoff`, both levels from an empty `build/` | 2 h 46 min |
| of which the chip's layout, floorplan to GDS | 1 h 54 min |
| `make checks` | 8 min |
| `signoff run signoff/vlane.toml --release` | 27 min |
| `signoff run signoff/runnel.toml --release` | 30 min |
| `make handoff` | 1 min |

## Release 1.0

Release 1.0 is commit ffee308. A clean checkout of a334be4 ran `make
signoff`, which built and signed off the lane and stopped in the chip's
detailed routing. Commit ffee308 changes only the chip's global route stage,
and the same checkout went on at ffee308 from that stage through the chip's
whole sign-off. `signoff run signoff/vlane.toml --release` and `signoff run
signoff/runnel.toml --release` followed (`runs/21_release_1_0.rst`). The lane passes its release run. The
chip does not: its release run fails on the 13 ps setup miss, and on the DRC
and electrical rows that the release commit still lists after both checks
came clean. The hand-off views are those of `make handoff`
on that build. The chip is **not signed off** in this release.

## RTL freeze

The RTL is frozen at commit 270087d, which sums the horizontal unit's constant
products in a balanced tree. A later RTL change needs a reason from a report,
a review or a failing test, named in its commit message. The die outline is
fixed from the cell area measured at that commit.

Since the freeze, the scaling stage of the horizontal unit sums its constant
products' terms with carry-save adders and registers the last two rows with the
carry out of their fraction, and the chip's synthesis builds adders with
Kogge-Stone carry networks. Sign-off timing of the routed chip had the scaling
stage's add and saturation 0.194 ns short of the period after the ECO stage
(`runs/16_eco.rst`). The product bench checks every operand of the six
coefficients in both forms, and the latency is unchanged. The scheduler also
holds a tile's closing pass that would open a stripe on an unsent stripe of the
same tile, after the bench run `short_tile_levels` and design review A4
(`runs/17_short_tile_stripe.rst`).

The code-block assembler now chooses the slot whose chunk it offers by a
one-hot pick, and each slot forms its own chunk header, final flag and next
step, so that no encoded slot number indexes the slot registers. The output link picks
each word of a group by a one-hot select, and the output FIFO reads and writes
through one-hot selects kept beside its pointers. The flat timing report of `make
checks` (functional mode, slow corner) had its worst path from the assembler's
slot state to `chunk_final` at -0.168 ns, and its next paths from the output
link's word index and from the FIFO's read pointer to the output registers.
The change keeps the cycle timing of every port and register of the interface
guide, and the bench passes.

The forwarded clock's driver (`rtl/clock_buffer.sv`) is now an `sg13g2_buf_1`
followed by an `sg13g2_mux2_1` with both data inputs on the clock and its
select tied low, in place of one kit buffer. Design review C4 found the launch
buffer driving the clock's pad with a 0.26 to 0.30 ns slew, while
`out_data[7:0]` reach their pads through scan multiplexers of that cell type.
The first buffer stands in for the registers' clock-to-output
(`runs/22_output_clock.rst`). The chip's whole run on the release 1.1 build
passes its bench, gate simulation, coverage, mutant and equivalence checks with
it.

Five faults found in simulation of the release 1.3 RTL changed the scheduler,
the code-block assembler, the LL copy and the pixel input, each after a bench
run that failed on it (`runs/29_rtl_faults.rst`, design review F1 to F5). The
scheduler holds a pass whose stripe would open on an unsent stripe of an older
tile of full height or on such a tile's LL stripe, as well as on an unsent
stripe of its own tile at the tile's end, and it releases every hold while a
level-1 row waits. The pixel input marks a tile that ends before its height,
the assembler reports its LL stripes and each level's next buffer, an aborted
LL copy row reads nothing, and a stripe that opens in the cycle its buffer is
freed keeps the buffer. The chip's synthesized cells rose from 20,194 to
21,247.

Simulation of the release 1.4 RTL then lost input rows under a long or
duty-cycled output hold and under a slow `out_clk`, where only stripes may
drop (`runs/31_rows_under_hold.rst`, design review F1). The scheduler now
holds only passes of the newest tile, and while the holds are released for a
waiting level-1 row it starts the lowest ready level first. The chip's
synthesized cells fell from 21,247 to 21,092.

Simulation of the release 1.5 RTL then lost a stripe at a level count
increase after a short tile, with `out_hold` low and the interface guide's
gap kept (`runs/33_short_tile_level_rise.rst`, design review F6). The
scheduler now holds a pass whose stripe the unsent LL stripe of an older
tile covers also when that tile is short. The chip's synthesized cells fell
from 21,092 to 21,057.

| Outline | Value |
| --- | --- |
| Die | 2,599 um square (6.755 mm2) |
| Core | 1,898.4 x 1,893.8 um (3.595 mm2) |
| Cells at freeze | 406,163 um2 (chip) and 352,247 um2 (two lanes) |
| SRAMs | 1,136,683 um2 |
| Utilization at freeze | 52.7% |

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Design specification: formats, transform, lane passes, units, schedule, budgets, floorplan, clocks, power |
| `doc/interface.rst` | Interface guide: ports, pixel bus and frame gaps, configuration words, output stream, output timing and hold, flags, resets, test mode |
| `doc/integration.rst` | Pads in pin order, clocks, reset, scan access, timing at the pads, the output bus on the board, simultaneous switching of the outputs, supplies, the hand-off views, the macro clock arrivals and the open items |
| `doc/design_review.rst` | Reviews of the plan and of the output channel: failing cases, fixes and the tests that cover them |
| `runs/` | Run table and records of the runs that decided something |

## Use

The project needs the tools installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, SymbiYosys with Yices for the proofs, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing (the test command), including the unit benches and both proofs |
| `make vectors` | Regenerates the testbench cases from the reference model |
| `make gds-vlane abstract-vlane`, `make gds-runnel` | Flow of each level to GDS, the lane first |
| `make signoff` | Whole `signoff run` of the lane beside the chip's layout, then of the chip, with `--record` |
| `make checks` | The project's own checks of the targets that sign-off does not measure |
| `make unit-benches` | Unit benches of the assembler and output link, the pixel input and scheduler, and the horizontal unit, with a PASS or FAIL line for each test |
| `make row-sched-proof` | Proof that the row scheduler with its candidate close flag never reset equals the design from reset |
| `make vlane-proof` | Proofs that the lane's control mutants that only its unit bench kills equal the lane at its pins as the chip reads them |
| `make random-frames` | Random sequences of three frames on the testbench that sign-off builds, under a slow output clock, a duty-cycled hold and the rated clocks, failing on a lost input row, a wrong chunk or a failed run (`RANDOM_FRAMES_FLAGS` sets `--cases`, `--seed`, `--jobs` and `--variants`; 100 cases took about 70 s with `--jobs 6` in `runs/31_rows_under_hold.rst`). With `--draw short`, sequences of eight frames of 1 to 40 rows at the rated clocks, each with its own gap, which also fail on a stripe dropped before the level count has decreased (`--frames` sets the count) |
| `make back-drop-fault` | The back end's unit bench on an assembler patched to drop one stripe too many, which its drop bound must fail |
| `make antenna-stop` | The routed stages' antenna stop, seen to fail on a lane net drawn over the ratio (part of `make checks`) |
| `make antenna-gds` | Antenna ratios of each level's GDS with the metal and gates inside the SRAMs and the lanes, by a copy of the kit's deck that counts a diode only from the metal that joins it (part of `make checks`, about 20 minutes for the chip) |
| `make antenna-gds-stop` | The GDS antenna check on four small inverter layouts, which must fail on the two with a long Metal2 wire that no diode protects (part of `make checks` and of `make ci`) |
| `make sso` | ngspice simulation of the output group's simultaneous switching with the kit's pad netlist, from the chip's pad list, into `build/sso/` (4 minutes on 4 cores in `runs/28_release_1_3.rst`) |
| `make eco-stop` | The routed ECO round on the routed chip with a limit that no repair meets, which must stop the stage after its last pass (about 8 minutes) |
| `make bounce-stop` | The output bounce check, seen to fail on the 30 mA output pads at the fast corner (part of `make checks`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of each mode and the pad list of each level, read back |

A rebuild from a clean checkout took `make signoff` 1 hour 13 minutes on 8
threads, the lane's layout and sign-off beside the chip's layout
(`runs/38_release_1_8.rst`). Keep `THREADS` the same for every target
of one build folder: it is part of each stage's stamp, so another value builds
every stage again.
Build results go to `build/`, which you can make a link to a cache folder.

The chip carries sg13g2_IOPadOut16mA pads on the output bus and `out_clk_fwd`
in its RTL. Release 1.3 put them there by an ECO on its routed database, and
the ECO's patch and scripts stay in the tree outside the build and CI:
`eco/runnel_eco1.patch`, `flow/eco_pads.tcl`, `scripts/eco_rtl.py` and
`signoff/runnel_eco1.toml`. They run at commit 8ea37ed, with `make eco` and
`make signoff`.
The project's own checks stand in `scripts/checks/` and are described in its
README.
