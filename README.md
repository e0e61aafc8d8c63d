# Runnel-DWT

Runnel-DWT is the wavelet front end of a JPEG 2000 encoder, built as a pad-ring
chip in IHP SG13G2. It takes 12-bit pixels two per word at 90 MHz, applies a
one- to five-level 9/7 or 5/3 lifting transform to tiles 256 columns wide, and
sends the subbands as four-row code-block stripes on a 32-bit bus at 100 MHz.
The core runs at 135 MHz. The chip has 92 pads, twelve SRAM macros and a
vertical lifting lane (`vlane`) that is hardened once and placed twice.

<img src="runs/runnel_routed.png" alt="Routed chip" width="360">

The lane is signed off: its whole `signoff run` ends in SIGNOFF PASS. The chip
is **not signed off**. Its latest whole run (`runs/15_closure_signoff.rst`)
misses the items that `signoff/pending` lists, each with its figure, and two of
the project's own checks fail there. One of them, the scan shift check, now
simulates with the routed delays and passes (`runs/19_scan_shift_delays.rst`).
The table gives each target of the specification against the latest measured
figure, with the run and the commit of the flow or bench that made it.

| Target (specification) | Measured | Run | Commit |
| --- | --- | --- | --- |
| Throughput at most 192 core cycles a row | 176 (`FIGURE row_cycles`); every bench run passes on the RTL | `runs/17_short_tile_stripe.rst` | 32b446d |
| Core clock 135 MHz at the slow corner with 5% OCV | lane +0.201 ns; chip -0.222 ns on 11 register endpoints | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Hold at every corner, both modes | lane +0.071 ns; chip met in functional mode, -0.102 ns on 3 endpoints in shift mode | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Pixel bus valid 3.0 ns before to 1.5 ns after `pix_clk` | met at every corner | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Output bus within 1.5 ns of `out_clk_fwd`, 10 pF | met at every corner, +0.395 ns setup and +0.110 ns hold at slow on the database before the ECO stage, and +0.392 and +0.109 ns after it (`runs/16_eco.rst`) | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Output stops within 5 `out_clk` cycles of `out_hold` | bench assertion holds in run `hold` | `runs/14_frame_gaps_and_mutants.rst` | 920a1f5 |
| Core clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.247 ns, skew 0.517 ns (slow, own check) | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Hold buffers under 8% of cell area | 2.47% | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Scan: 8 chains on the data pads at 25 MHz | 8 chains of 999 to 1,000 flops; every chain shifts without a lost bit in the simulation with the routed fast-corner delays | `runs/19_scan_shift_delays.rst` | 7e16b27 |
| Die square, larger of the pad ring and a 53% core | 2,599 um die, 1,898 um core, fixed at RTL freeze | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Layers: ring and pad feeds on TopMetal2, grid on Metal5 and TopMetal1 | as planned | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| Static IR drop within 3% (2% top, 1% lane) | chip VDD 1.15%, VSS 0.89%; lane 0.07% | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| DRC and LVS clean | chip LVS clean; DRC 415 markers of the least Metal3 area on power-grid via stacks (Pad.dR and the Metal2 density windows of `runs/08` fixed); lane clean | `runs/15_closure_signoff.rst` | 2b8e8f7 |
| About 31,000 cells | 35,180 synthesized cells (top 19,934, each lane 7,623), 13% over the estimate | `runs/08_final_signoff.rst` | 270087d |
| Coverage 90% and mutants | chip lines 98.5%, branches 98.1%, mutants 96.7% (control 100%); lane 100%, 100% and 100% with its unit bench | `runs/17_short_tile_stripe.rst` (chip), `runs/14_frame_gaps_and_mutants.rst` (lane) | 32b446d, 920a1f5 |

A scripted ECO stage on the routed chip (`runs/16_eco.rst`) now follows route
repair. On the chip of `runs/15` it clears the shift-mode hold, slew and
capacitance misses in sign-off's timing and electrical checks, and leaves
setup at -0.194 ns on 2 endpoints of the horizontal unit's deepest path. The
whole run with it has not been made, so the table keeps the figures of
`runs/15`.

The chip's figures come from the flow at commit 2b8e8f7, on the chip placed at
ad06d8a with the same placement scripts, and on the lane of `runs/08` with
timing views written again at 2b8e8f7. The lane's own figures come from its
database of `runs/08`.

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
coefficients in both forms, and the latency is unchanged.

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
| `doc/integration.rst` | Pads in pin order, clocks, reset, scan access, timing at the pads, the output bus on the board, supplies, the hand-off views and the macro clock arrivals |
| `doc/design_review.rst` | Reviews of the plan and of the output channel: failing cases, fixes and the tests that cover them |
| `runs/` | Run table and records of the runs that decided something |

## Use

The project needs the tools installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing (the test command) |
| `make vectors` | Regenerates the testbench cases from the reference model |
| `make gds-vlane abstract-vlane`, `make gds-runnel` | Flow of each level to GDS, the lane first |
| `make signoff` | Whole `signoff run` of the lane, then the chip, with `--record` |
| `make checks` | The project's own checks of the targets that sign-off does not measure |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of each mode and the pad list of each level, read back |

A rebuild from a clean checkout takes about 25 minutes for the lane and 50
for the chip on 8 threads, and the chip's whole sign-off run about an hour.
Build results go to `build/`, which you can make a link to a cache folder.
The project's own checks stand in `scripts/checks/` and are described in its
README.
