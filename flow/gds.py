"""GDS of a routed level, from its DEF with the kit's cells, memories, pads and hardened blocks merged."""
import argparse
import os
import re
import sys

import klayout.db as db


# KLayout rotation (quarter turns) and mirror of each DEF orientation, and the shift of the outline back onto
# the placement point, in units of the macro's width w and height h
ORIENTATIONS = {
    "N": (0, False, 0, 0, 0, 0),
    "S": (2, False, 1, 0, 0, 1),
    "W": (1, False, 0, 1, 0, 0),
    "E": (3, False, 0, 0, 1, 0),
    "FN": (2, True, 1, 0, 0, 0),
    "FS": (0, True, 0, 0, 0, 1),
    "FW": (1, True, 0, 0, 0, 0),
    "FE": (3, True, 0, 1, 1, 0),
}


def read_sizes(lef_files):
    """Width and height of each LEF macro, in nanometres."""
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def place_as_def(layout, top, def_file, lef_files):
    """Set each instance's transformation from the DEF's placement; return how many changed."""
    sizes = read_sizes(lef_files)
    text = open(def_file).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placements = {}
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orientation in re.findall(pattern, section):
        placements[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    corrected = 0
    for inst in top.each_inst():
        name = inst.property(1)
        if name not in placements:
            continue
        master, x, y, orientation = placements[name]
        if master not in sizes:
            continue
        width, height = sizes[master]
        rotation, mirror, wx, hx, wy, hy = ORIENTATIONS[orientation]
        trans = db.Trans(rotation, mirror, x + wx * width + hx * height, y + wy * width + hy * height)
        if inst.trans != trans:
            inst.trans = trans
            corrected += 1
    return corrected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tech-copy", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="RM_IHPSG13_[12]P_BITKIT_.*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the flow's technology and point its DEF reader at these LEFs and the layer map
    # The technology names its LEFs relative to the DEF's folder, and a DEF read from elsewhere then loses its
    # vias with only a warning, so a run-time copy gets absolute paths.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.read_lef_with_def = True
    tech.load_layout_options = options
    tech.save(args.tech_copy)
    print(f"Wrote the technology copy {args.tech_copy}")

    # Read the routed design
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")
    print(f"Read {args.def_file}: {layout.cells()} cells")

    # Place each instance exactly as the DEF says
    # KLayout places a mirrored (FN) hardened block about its placement point instead of within its outline, so
    # every instance's transformation is set again from its DEF orientation and its LEF size.
    corrected = place_as_def(layout, top, args.def_file, args.lef)
    print(f"Set the placement of {corrected} instances again from the DEF")

    # Empty every abstract but the vias, and let the GDS files fill them
    # A ghost cell is filled by the next file that defines it, while a cell already drawn is kept, so a hardened
    # block's copy of the kit's cells is not added a second time.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in args.gds:
        layout.read(name, merge)
        print(f"Merged {name}")

    # Keep the design's own tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Fail on a cell that no GDS file drew
    allowed = re.compile(args.allow_empty)
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name)]
    for name in empty:
        print(f"ERROR: cell {name} has no layout")
    if empty:
        sys.exit(1)

    result.write(args.out)
    print(f"Wrote {args.out}: {result.cells()} cells")


if __name__ == "__main__":
    main()
