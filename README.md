# Runnel-DWT

Runnel-DWT is the wavelet front end of a JPEG 2000 encoder, built as a pad-ring
chip in IHP SG13G2. It takes 12-bit pixels two per word at 90 MHz, applies a
one- to five-level 9/7 or 5/3 lifting transform to tiles 256 columns wide, and
sends the subbands as four-row code-block stripes on a 32-bit bus at 100 MHz.
The core runs at 135 MHz. The chip has 92 pads, twelve SRAM macros and a
vertical lifting lane (`vlane`) that is hardened once and placed twice.

![Placed chip](runs/runnel_place.png)

This design is **not signed off**. The table gives each target of the
specification against the latest measured figure and the run that made it.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Throughput at most 192 core cycles a row | 176 (`FIGURE row_cycles`), all 12 bench runs pass on the RTL | bench, `runs/02_output_bandwidth.rst` |
| Core clock 135 MHz, slow corner, 5% OCV, 220 ps setup uncertainty | core_clk +0.117 ns chip, +0.383 ns lane, at placement with ideal clocks | `runs/03_placement.rst` |
| Pixel bus valid 3.0 ns before to 1.5 ns after `pix_clk` | setup +0.943 ns at placement; hold not yet timed | `runs/03_placement.rst` |
| Output bus within 1.5 ns of `out_clk_fwd`, 10 pF | +0.221 ns at placement with an estimated forwarded-clock delay; not yet timed with a tree | `runs/03_placement.rst` |
| Output stops within 5 `out_clk` cycles of `out_hold` | bench assertion holds in run `hold` | bench |
| Hold at the fast corner, hold buffers under 8% of cell area | not yet run (no clock tree) | |
| Core clock insertion at most 3.5 ns, skew at most 0.6 ns | not yet built | |
| Scan: 8 chains on the data pads at 25 MHz | lane chains stitched (2 of 949 flops each); chip chains not stitched | `runs/03_placement.rst` |
| Die square, larger of the pad ring and a 53% core | 2,599 um die, 1,898 um core at 52.7% (synthesized cells) | `runs/03_placement.rst` |
| Layers: ring and pad feeds on TopMetal2, grid on Metal5 and TopMetal1 | grid built; VSS pad feeds run on TopMetal1, because the kit's VSS pad has no TopMetal2 pin | flow |
| Static IR drop within 3% per rail | not yet run | |
| About 31,000 cells | 35,091 standard cells (top 19,865, each lane 7,613) | `runs/01_first_synthesis.rst` |
| Coverage and mutants | lines 98.0%, branches 97.5%; mutants 86.7% and 85% (chip), 96.7% and 70% (lane) | CI |

The figures come from commit 12581d8. The RTL, the testbench, the
constraints and the flow through detailed placement exist for both levels.
Clock trees, routing, GDS, the full sign-off run, the chip's scan chains and
the project's own timing scripts are not built yet.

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
| `make place-vlane`, `make place-runnel` | Flow of each level through detailed placement |

Build results go to `build/`, which you can make a link to a cache folder.
