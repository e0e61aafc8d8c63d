"""Hold-buffer area against the cell area of both levels."""
import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    try:
        os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])
    except OSError as error:
        print(f"FAIL hold_buffers: cannot run: openroad is not available ({error})")
        sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIMIT = 0.08
HOLD_PREFIX = "hold"
DELAY_CELLS = ("sg13g2_dlygate",)
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")
LANE_MASTER = "vlane"


class CheckError(Exception):
    """A check that cannot run."""


def repaired_database(level, given):
    """The level's database after hold repair, the routed one first."""
    if given:
        if not os.path.isfile(given):
            raise CheckError(f"{level}: database {given} does not exist")
        return given
    for name in ("final.odb", "7_cts.odb"):
        path = os.path.join(ROOT, "build", level, name)
        if os.path.isfile(path):
            return path
    raise CheckError(f"{level}: no database after hold repair (build/{level}/final.odb or build/{level}/7_cts.odb)")


def open_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"database {path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CheckError(f"{path} holds no design")
    return database, database.getChip().getBlock()


def is_cell(inst):
    """A standard cell that counts in the cell area: no macro, pad, tap, fill or decap."""
    master = inst.getMaster()
    return (not master.isBlock() and not master.isPad() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")
            and not master.getName().startswith(PHYSICAL_ONLY))


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def measure(level, path, before_path):
    """Cell area and hold-buffer area of one level, by the repair's names or by difference with the database
    before repair."""
    print(f"  {level}: reading {os.path.relpath(path, ROOT)}")
    database, block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    cells = [inst for inst in block.getInsts() if is_cell(inst)]
    cell_area = sum(area(inst.getMaster(), dbu) for inst in cells)
    if cell_area <= 0:
        raise CheckError(f"{level}: no standard cells in {path}")

    # Pick the hold buffers
    named = [inst for inst in cells if inst.getName().startswith(HOLD_PREFIX)
             and ("buf" in inst.getMaster().getName() or inst.getMaster().getName().startswith(DELAY_CELLS))]
    delays = [inst for inst in cells if inst.getMaster().getName().startswith(DELAY_CELLS)]
    chosen = {inst.getName(): inst for inst in named + delays}
    method = f"{len(named)} named {HOLD_PREFIX}*, {len(delays)} delay cells"
    if before_path:
        print(f"  {level}: comparing with {os.path.relpath(before_path, ROOT)}")
        _, before = open_block(before_path)
        known = {inst.getName() for inst in before.getInsts()}
        added = [inst for inst in cells if inst.getName() not in known
                 and ("buf" in inst.getMaster().getName() or inst.getMaster().getName().startswith(DELAY_CELLS))
                 and not any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                             for iterm in inst.getITerms())]
        chosen.update({inst.getName(): inst for inst in added})
        method += f", {len(added)} buffers and delay cells added since"
    hold_area = sum(area(inst.getMaster(), dbu) for inst in chosen.values())
    lanes = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER)
    if not chosen:
        raise CheckError(f"{level}: no hold buffer in {os.path.relpath(path, ROOT)}, so it is not after hold repair "
                         f"or the repair names its cells otherwise")
    print(f"  {level}: {len(cells)} cells, {cell_area:.0f} um2; {len(chosen)} hold buffers ({method}), "
          f"{hold_area:.0f} um2, {100 * hold_area / cell_area:.2f}%")
    return cell_area, hold_area, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runnel", help="chip database (default build/runnel/final.odb, else 7_cts.odb)")
    parser.add_argument("--vlane", help="lane database (default build/vlane/final.odb, else 7_cts.odb)")
    parser.add_argument("--runnel-before", help="chip database saved right before hold repair, to compare with")
    parser.add_argument("--vlane-before", help="lane database saved right before hold repair, to compare with")
    arguments = parser.parse_args()
    print(f"hold_buffers: hold-buffer area of both levels, limit {100 * LIMIT:.0f}% of the cell area")
    try:
        chip = measure("runnel", repaired_database("runnel", arguments.runnel), arguments.runnel_before)
        lane = measure("vlane", repaired_database("vlane", arguments.vlane), arguments.vlane_before)
    except CheckError as error:
        print(f"FAIL hold_buffers: cannot run: {error}")
        return 1

    # Count each lane once for every instance of it in the chip
    lanes = chip[2]
    if lanes == 0:
        print(f"FAIL hold_buffers: cannot run: the chip has no {LANE_MASTER} instance")
        return 1
    cell_area = chip[0] + lanes * lane[0]
    hold_area = chip[1] + lanes * lane[1]
    share = hold_area / cell_area
    text = (f"{hold_area:.0f} um2 of {cell_area:.0f} um2, {100 * share:.2f}% (limit {100 * LIMIT:.0f}%), "
            f"chip and {lanes} lanes")
    if share >= LIMIT:
        print(f"FAIL hold_buffers: {text}")
        return 1
    print(f"PASS hold_buffers: {text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL hold_buffers: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
