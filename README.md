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

RESULTS_TABLE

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
