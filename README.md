# Runnel-DWT

Runnel-DWT is the wavelet front end of a JPEG 2000 encoder, built as a pad-ring
chip in IHP SG13G2. It takes 12-bit pixels two per word at 90 MHz, applies a
one- to five-level 9/7 or 5/3 lifting transform to tiles 256 columns wide, and
sends the subbands as four-row code-block stripes on a 32-bit bus at 100 MHz.
The core runs at 135 MHz. The chip has 92 pads, twelve SRAM macros and a
vertical lifting lane (`vlane`) that is hardened once and placed twice.

![Routed chip](runs/runnel_routed.png)

This design is **not signed off**. The table gives each target of the
specification against the latest measured figure and the run that made it.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Throughput at most 192 core cycles a row | 176 (`FIGURE row_cycles`); all 12 bench runs pass on the RTL | `runs/02_output_bandwidth.rst` |
| Core clock 135 MHz at the slow corner with 5% OCV | lane +0.231 ns (sign-off); chip -3.464 ns on 421 endpoints (first sign-off run, no repair after routing) | `runs/06_clock_tree_and_routing.rst` |
| Hold at the fast corner | lane +0.086 ns (sign-off); chip -0.197 ns in shift mode | `runs/06_clock_tree_and_routing.rst` |
| Pixel bus valid 3.0 ns before to 1.5 ns after `pix_clk` | met at placement; not yet signed off | `runs/03_placement.rst` |
| Output bus within 1.5 ns of `out_clk_fwd`, 10 pF | not yet signed off | |
| Output stops within 5 `out_clk` cycles of `out_hold` | bench assertion holds in run `hold` | bench |
| Core clock insertion at most 3.5 ns, skew at most 0.6 ns | chip flow 2.70 to 3.03 ns, flop spread 0.326 ns (stock tree with SRAM taps) | `runs/06_clock_tree_and_routing.rst` |
| Hold buffers under 8% of cell area | not yet measured on a final chip | |
| Scan: 8 chains on the data pads at 25 MHz | lane chains in the flow; chip chains stitch and shift in a trial build only | `signoff/pending` |
| Die square, larger of the pad ring and a 53% core | 2,599 um die, 1,898 um core at 52.7% of synthesized cells | `runs/03_placement.rst` |
| Layers: ring and pad feeds on TopMetal2, grid on Metal5 and TopMetal1 | VSS pad feeds run on TopMetal1 under the VDD ring | `signoff/pending` |
| Static IR drop within 3% (2% top, 1% lane) | lane 0.07%; chip not yet run | `runs/06_clock_tree_and_routing.rst` |
| DRC and LVS clean | lane clean; chip not yet | `runs/06_clock_tree_and_routing.rst` |
| About 31,000 cells | 35,091 standard cells (top 19,865, each lane 7,613) | `runs/01_first_synthesis.rst` |
| Coverage 90% and mutants | lines 98.0%, branches 97.5%; mutants 86.7% and 85% (chip), 100% and 90% (lane) | CI |

The lane passes 27 checks of a whole `signoff run` and misses the slew at
four inputs of its state memories. The chip is routed and streamed out, but
its first whole run fails many checks, each listed with its figure in
`signoff/pending`. The project's own checks are in `scripts/checks/`
(`make checks`). RTL freeze has not been declared. The layout figures come from
commit 9966890 and the bench figures from commit dd4dda7.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Design specification: formats, transform, lane passes, units, schedule, budgets, floorplan, clocks, power |
| `doc/interface.rst` | Interface guide: ports, pixel bus, configuration words, output stream, flags, resets, test mode |
| `doc/design_review.rst` | Review of the plan: failing cases, fixes and the tests that cover them |
| `runs/` | Run table and records of the runs that decided something |

## Use

The project needs the tools installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing (the test command) |
| `make vectors` | Regenerates the testbench cases from the reference model |
| `make gds-vlane`, `make gds-runnel` | Flow of each level to GDS |
| `make checks` | The project's own checks of the targets that sign-off does not measure |

Build results go to `build/`, which you can make a link to a cache folder.
