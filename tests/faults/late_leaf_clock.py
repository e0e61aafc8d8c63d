"""Late leaf clock buffer in an SDF"""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy an SDF written by OpenSTA with extra delay on one cell's paths.")
parser.add_argument("sdf", help="SDF as the scan shift check writes it (LEVEL_fast_sta.sdf)")
parser.add_argument("copy", help="doctored SDF to write")
parser.add_argument("--instance", default="clkbuf_leaf_197_clk_regs")
parser.add_argument("--extra-ns", type=float, default=1.5)
arguments = parser.parse_args()

# Find the cell's block
text = Path(arguments.sdf).read_text()
start = text.find(f"(INSTANCE {arguments.instance})")
if start < 0:
    raise SystemExit(f"no cell {arguments.instance} in {arguments.sdf}")
end = text.find("(CELL", start)
end = len(text) if end < 0 else end


# Add the extra delay to every figure of its paths
def later(match):
    figures = match.group(1).split(":")
    return "(" + ":".join(f"{float(figure) + arguments.extra_ns:.4f}" if figure else figure for figure in figures) + ")"


block = re.sub(r"\(([\d.]*:[\d.]*:[\d.]*)\)", later, text[start:end])
Path(arguments.copy).write_text(text[:start] + block + text[end:])
print(f"{arguments.instance}: {arguments.extra_ns} ns added to each path, written to {arguments.copy}")
