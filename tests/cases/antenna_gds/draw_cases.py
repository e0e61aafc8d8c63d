#!/usr/bin/env python3
"""Small layouts for the GDS antenna check"""

import argparse
import os
from pathlib import Path

import klayout.db as db

KIT_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# Kit layers as layer and datatype
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Input pin of sg13g2_inv_1 and diode pin of sg13g2_antennanp, centres in um
INVERTER_PIN = (0.4675, 1.685)
DIODE_PIN = (0.505, 1.685)

# Wire of Metal2 on the inverter's input, 248 times its gate area of 0.2418 um2
WIRE_LENGTH = 300.0
WIRE_WIDTH = 0.2


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


# Draw a via of one layer pair with its landings
def via(cell, layout, cut, x, y):
    lower, upper = {VIA1: (METAL1, METAL2), VIA2: (METAL2, METAL3)}[cut]
    box(cell, layout, cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, lower, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, upper, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def place(top, layout, name, x):
    cell = layout.cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0))))


# Draw one case: an inverter whose input takes the long wire, and a diode on it or not
def draw(kind, path):
    layout = db.Layout()
    layout.read(str(KIT_GDS))
    top = layout.create_cell("antenna_case")
    place(top, layout, "sg13g2_inv_1", 0.0)
    x, y = INVERTER_PIN

    # Short wire only
    if kind == "short":
        via(top, layout, VIA1, x, y)
        box(top, layout, METAL2, x - 0.1, y - 0.1, x + 5.0, y + 0.1)

    # Long wire on Metal2
    else:
        via(top, layout, VIA1, x, y)
        box(top, layout, METAL2, x - 0.1, y - WIRE_WIDTH / 2, x + WIRE_LENGTH, y + WIRE_WIDTH / 2)

    # Diode that Metal2 joins, under the wire's end
    if kind == "diode_metal2":
        diode_x = WIRE_LENGTH - 2.0
        place(top, layout, "sg13g2_antennanp", diode_x)
        via(top, layout, VIA1, diode_x + DIODE_PIN[0], y)

    # Diode that only Metal3 joins, beyond the wire's end
    if kind == "diode_metal3":
        diode_x = WIRE_LENGTH + 10.0
        end_x = x + WIRE_LENGTH - 0.2
        place(top, layout, "sg13g2_antennanp", diode_x)
        via(top, layout, VIA1, diode_x + DIODE_PIN[0], y)
        via(top, layout, VIA2, diode_x + DIODE_PIN[0], y)
        via(top, layout, VIA2, end_x, y)
        box(top, layout, METAL3, end_x - 0.1, y - 0.1, diode_x + DIODE_PIN[0] + 0.1, y + 0.1)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(path), options)
    print(f"draw_cases: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for kind in ("short", "long", "diode_metal2", "diode_metal3"):
        draw(kind, out / f"{kind}.gds")


if __name__ == "__main__":
    main()
