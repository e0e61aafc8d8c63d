"""Four-state simulation of the chip from reset: no control output may be unknown."""
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
# The kit's SRAM models take FUNCTIONAL for their behavioural core without timing checks.
MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
BENCH = ROOT / "tests" / "reset_xcheck_tb.sv"
VERDICT = "RESET_XCHECK PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that stands in for rtl/")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "reset"))
    arguments = parser.parse_args()
    out = Path(os.path.abspath(arguments.out))
    out.mkdir(parents=True, exist_ok=True)
    print("reset_sim: Icarus four-state simulation of runnel_chip from reset")

    # Collect the chip's RTL in the order of design.json, and the kit's models
    design = json.loads((ROOT / "design.json").read_text())
    sources = [Path(arguments.rtl) / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
               for name in design["files"]]
    models = [KIT / name for name in MODELS]
    missing = [str(path) for path in models + sources + [BENCH] if not path.is_file()]
    if missing:
        print(f"FAIL reset_sim: cannot run: missing {', '.join(missing)}")
        return 1

    # Compile
    image = out / "reset_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image)]
    command += [str(path) for path in models + sources + [BENCH]]
    print(f"  compiling {len(sources)} RTL files, {len(models)} kit models and {BENCH.relative_to(ROOT)}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        print("FAIL reset_sim: cannot run: iverilog is not installed")
        return 1
    (out / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "System task" not in line]
    if result.returncode != 0 or not image.is_file():
        for line in errors[:10]:
            print(f"  {line}")
        print(f"FAIL reset_sim: cannot run: iverilog exit {result.returncode}, {len(errors)} error lines, "
              f"see {out / 'compile.log'}")
        return 1

    # Simulate
    print("  simulating", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900, cwd=out)
    except FileNotFoundError:
        print("FAIL reset_sim: cannot run: vvp is not installed")
        return 1
    except subprocess.TimeoutExpired:
        print("FAIL reset_sim: cannot run: the simulation ran past 15 minutes")
        return 1
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        print(f"  {line}")
    summary = next((line.strip() for line in lines if "samples," in line), "no sample count")
    if result.returncode != 0 or VERDICT not in lines:
        print(f"FAIL reset_sim: {summary}")
        return 1
    print(f"PASS reset_sim: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset_sim: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
