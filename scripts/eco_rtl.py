#!/usr/bin/env python3
"""ECO RTL copy"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the RTL, apply an ECO patch to the copy and write its design file")
parser.add_argument("--patch", required=True)
parser.add_argument("--design", required=True, help="the chip's design file")
parser.add_argument("--out", required=True, help="the ECO's build folder")
args = parser.parse_args()

out = Path(args.out)
copy = out / "rtl"

# Copy the RTL
if copy.exists():
    shutil.rmtree(copy)
out.mkdir(parents=True, exist_ok=True)
shutil.copytree("rtl", copy)
print(f"eco_rtl: copied rtl to {copy}")

# Apply the patch exactly
# Fuzz is refused, so that a patch which no longer fits the RTL fails here and in CI.
result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "-d", str(out), "-i", str(Path(args.patch).resolve())],
                        capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0 or "offset" in result.stdout or "rejects" in result.stdout:
    print(result.stderr, end="", file=sys.stderr)
    sys.exit(f"eco_rtl: {args.patch} does not apply exactly to rtl")

# Point the design file at the copy
design = json.loads(Path(args.design).read_text())
design["files"] = [str(copy / Path(name).name) if name.startswith("rtl/") else name for name in design["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_rtl: wrote {out / 'design.json'} with {len(design['files'])} files")
