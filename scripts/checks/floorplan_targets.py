"""Utilization, die size, pad ring and layers of both levels against the specification's targets."""
import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    try:
        os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])
    except OSError as error:
        print(f"FAIL floorplan_targets: cannot run: openroad is not available ({error})")
        sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

# Die
UTILIZATION = 0.53
PAD_SITES = 23
PAD_WIDTH_UM = 80.0
CORNER_UM = 180.0
SRAM_COUNT = 12
# The core's edges snap to rows and sites, and the floorplan keeps two rows of allowance.
SNAP_ALLOWANCE_UM = 10.0
# Cell and SRAM area of the synthesized netlists at RTL freeze (commit 270087d), chip and two lanes, which
# fixed the die. Later RTL changes leave the die as it is.
FREEZE_AREA_UM2 = 406163.0 + 352247.0 + 1136683.0

# Layers of each level: signals, grid straps and ring
SIGNAL_TOP = {"runnel": "TopMetal1", "vlane": "Metal5"}
GRID_LAYERS = ["Metal5", "TopMetal1"]
RING_LAYER = "TopMetal2"
# A supply shape shorter than this each way that covers a via of its stack is the via's landing
LANDING_MAX_UM = 2.0

# Pad groups: ports, and the count of each group's pads on each side
PIXEL = re.compile(r"pix_(clk|data\[\d+\]|fval|lval|cfg)$")
OUTPUT = re.compile(r"out_(clk|clk_fwd|data\[\d+\]|valid|start|hold)$")
CONTROL = re.compile(r"(core_clk|rst_n|scan_en|test_mode|irq)$")
GROUP_SIDES = {
    "pixel": {"west": 18, "north": 10},
    "output": {"north": 7, "east": 17, "south": 13},
    "control": {"south": 5},
}
CORE_SUPPLY = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
IO_SUPPLY = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
CORE_SUPPLY_PER_SIDE = 3
IO_SUPPLY_SIDES = {"north": 3, "east": 3, "south": 2, "west": 2}


class Checker:
    def __init__(self):
        self.failures = []

    def report(self, ok, text):
        print(("  pass: " if ok else "  FAIL: ") + text)
        if not ok:
            self.failures.append(text)


def latest_database(level):
    """The level's latest database from placement on."""
    for name in ("final.odb", "7_cts.odb", "6_detail_place.odb"):
        path = os.path.join(ROOT, "build", level, name)
        if os.path.isfile(path):
            return path
    raise FileNotFoundError(f"{level}: no placed database (build/{level}/6_detail_place.odb or later)")


def open_block(level, path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{level}: database {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise FileNotFoundError(f"{level}: {path} holds no design")
    print(f"{level}: {os.path.relpath(path, ROOT)}")
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def cell_area(block):
    """Standard cells without fill, decap, taps, pads or macros."""
    return sum(master_area(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().isPad()
               and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
               and not inst.getMaster().getName().startswith(PHYSICAL_ONLY))


def sram_area(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")]
    return len(macros), sum(master_area(block, inst.getMaster()) for inst in macros)


def synthesized_area(level):
    """The cell and SRAM area of a level's synthesized netlist."""
    report = os.path.join(ROOT, "build", level, "1_synth_stat.rpt")
    match = re.search(r"Chip area for module '\\[^']+': ([0-9.]+)", open(report).read())
    if match is None:
        raise ValueError(f"{report} gives no chip area")
    return float(match.group(1))


# Utilization and die size
def check_die(checker, chip, lane):
    lanes = [inst for inst in chip.getInsts() if inst.getMaster().getName() == lane.getName()]
    chip_srams, chip_sram_area = sram_area(chip)
    lane_srams, lane_sram_area = sram_area(lane)
    srams = chip_srams + len(lanes) * lane_srams
    sram_total = chip_sram_area + len(lanes) * lane_sram_area
    cells = cell_area(chip) + len(lanes) * cell_area(lane)
    core = chip.getCoreArea()
    core_area = um(chip, core.dx()) * um(chip, core.dy())
    utilization = (cells + sram_total) / core_area
    print(f"  cells {cells:.0f} um2 (chip and {len(lanes)} lanes), {srams} SRAMs {sram_total:.0f} um2, "
          f"core {um(chip, core.dx()):.1f} x {um(chip, core.dy()):.1f} um")
    checker.report(srams == SRAM_COUNT, f"{srams} SRAMs, planned {SRAM_COUNT}")
    print(f"  utilization of the placed databases {utilization:.4f}")

    # Size the die by the rule, from the area at RTL freeze
    frozen = FREEZE_AREA_UM2
    frozen_utilization = frozen / core_area
    synthesized = synthesized_area("runnel") + len(lanes) * synthesized_area("vlane")
    die = chip.getDieArea()
    side = um(chip, die.dx())
    checker.report(die.dx() == die.dy(), f"die {side:.1f} x {um(chip, die.dy()):.1f} um is square")
    corners = [inst for inst in chip.getInsts() if inst.getMaster().getType() == "PAD_SPACER"
               and "Corner" in inst.getMaster().getName()]
    if len(corners) != 4:
        checker.report(False, f"{len(corners)} corner cells, expected 4")
        return utilization
    offset = min(um(chip, inst.getBBox().xMin()) for inst in corners)
    pad_limited = 2 * offset + 2 * CORNER_UM + PAD_SITES * PAD_WIDTH_UM
    margin = um(chip, die.dx() - core.dx())
    core_limited = math.sqrt(frozen / UTILIZATION) + margin
    rule = max(pad_limited, core_limited)
    print(f"  synthesized cells and SRAMs at RTL freeze {frozen:.0f} um2 fill {frozen_utilization:.4f} of the core; "
          f"now {synthesized:.0f} um2, {synthesized / core_area:.4f}")
    print(f"  pad ring {pad_limited:.1f} um ({offset:.0f} um bond pads and seal ring each side), "
          f"core at {UTILIZATION:.0%} {core_limited:.1f} um with the {margin / 2:.1f} um ring each side")
    checker.report(0.0 <= side - rule <= SNAP_ALLOWANCE_UM,
                   f"die side {side:.1f} um, rule gives {rule:.1f} um (allowance {SNAP_ALLOWANCE_UM} um)")
    return utilization


# Pad ring
def pad_port(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            for bterm in iterm.getNet().getBTerms():
                return bterm.getName()
    return None


def check_pads(checker, chip):
    core = chip.getCoreArea()
    pads = {}
    for inst in chip.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        if box.yMin() >= core.yMax():
            side, place = "north", box.xMin()
        elif box.yMax() <= core.yMin():
            side, place = "south", box.xMin()
        elif box.xMax() <= core.xMin():
            side, place = "west", box.yMin()
        else:
            side, place = "east", box.yMin()
        port = pad_port(inst)
        kind = next((group for group, pattern in (("pixel", PIXEL), ("output", OUTPUT), ("control", CONTROL))
                     if port and pattern.match(port)), None)
        if kind is None:
            kind = next((net for net, name in {**CORE_SUPPLY, **IO_SUPPLY}.items() if master.getName() == name), None)
        pads[inst.getName()] = (side, place, kind, port, inst)
    unknown = [name for name, value in pads.items() if value[2] is None]
    checker.report(not unknown, f"{len(pads)} pads, each in a group" + (f" ({len(unknown)} not: {unknown[0]})"
                                                                       if unknown else ""))
    checker.report(len(pads) == 4 * PAD_SITES, f"{len(pads)} pads, planned {4 * PAD_SITES}")
    for side in ("north", "east", "south", "west"):
        count = sum(1 for value in pads.values() if value[0] == side)
        checker.report(count == PAD_SITES, f"{count} pads on the {side} side, {PAD_SITES} sites")

    # Count each signal group on each side
    for group, sides in GROUP_SIDES.items():
        found = {}
        for side, _, kind, _, _ in pads.values():
            if kind == group:
                found[side] = found.get(side, 0) + 1
        checker.report(found == sides, f"{group} pads by side {found}, planned {sides}")

    # Keep the pixel pads at the west end of the north edge, and the control pads at the west end of the south edge
    def places(side, kind):
        return [place for s, place, k, _, _ in pads.values() if s == side and k == kind]
    north_pixel, north_output = places("north", "pixel"), places("north", "output")
    if north_pixel and north_output:
        checker.report(max(north_pixel) < min(north_output), "north edge: pixel pads west of the output pads")
    south_control, south_output = places("south", "control"), places("south", "output")
    if south_control and south_output:
        checker.report(max(south_control) < min(south_output), "south edge: control pads west of the output pads")

    # Put pix_clk in the middle of its group, at the north end of the west edge
    pixel = [(side, place, port) for side, place, kind, port, _ in pads.values() if kind == "pixel"]
    order = sorted((0, place, port) for side, place, port in pixel if side == "west")
    order += sorted((1, place, port) for side, place, port in pixel if side == "north")
    ranks = [port for _, _, port in order]
    if "pix_clk" in ranks:
        rank = ranks.index("pix_clk") + 1
        middle = (len(ranks) + 1) / 2.0
        west = [port for group_side, _, port in order if group_side == 0]
        checker.report(abs(rank - middle) <= 0.5 and "pix_clk" in west[len(west) // 2:],
                       f"pix_clk is pad {rank} of the {len(ranks)} pixel pads from the south end of the west edge, "
                       f"in the north half of the west edge")
    else:
        checker.report(False, "pix_clk has no pad")

    # Put core_clk in the first site beside the south-west corner
    south = sorted((place, port, inst) for side, place, _, port, inst in pads.values() if side == "south")
    corner = min((inst for inst in chip.getInsts() if inst.getMaster().getType() == "PAD_SPACER"
                  and "Corner" in inst.getMaster().getName()), key=lambda inst: (inst.getBBox().xMin(),
                                                                                   inst.getBBox().yMin()), default=None)
    if south and corner is not None:
        pitch = (chip.getDieArea().dx() - 2 * corner.getBBox().xMin() - 2 * corner.getBBox().getDX()) / PAD_SITES
        gap = south[0][0] - corner.getBBox().xMax()
        checker.report(south[0][1] == "core_clk" and 0 <= gap < pitch,
                       f"first south site beside the south-west corner holds {south[0][1]} "
                       f"({um(chip, gap):.1f} um from the corner, site pitch {um(chip, pitch):.1f} um)")
    else:
        checker.report(False, "no south pads or no corner cell")

    # Supply pads: three core pads on every side, the I/O pairs as planned
    for side in ("north", "east", "south", "west"):
        core_count = sum(1 for s, _, kind, _, _ in pads.values() if s == side and kind in CORE_SUPPLY)
        io_count = sum(1 for s, _, kind, _, _ in pads.values() if s == side and kind in IO_SUPPLY)
        checker.report(core_count == CORE_SUPPLY_PER_SIDE and io_count == IO_SUPPLY_SIDES[side],
                       f"{side}: {core_count} core and {io_count} I/O supply pads, planned "
                       f"{CORE_SUPPLY_PER_SIDE} and {IO_SUPPLY_SIDES[side]}")


# Layers
def wire_layers(wire):
    """The layers that a routed signal wire touches."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        else:
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    return layers


def via_stacks(block, wires):
    """The net's vias, each as its box and layers, grouped into stacks by centre and bucketed by place."""
    stacks = {}
    for wire in wires:
        if not wire.isVia():
            continue
        via = wire.getBlockVia() or wire.getTechVia()
        if via is None:
            continue
        centre = ((wire.xMin() + wire.xMax()) // 2, (wire.yMin() + wire.yMax()) // 2)
        stacks.setdefault(centre, []).append(((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()),
                                              {via.getBottomLayer().getName(), via.getTopLayer().getName()}))
    bucket = block.getDbUnitsPerMicron() * LANDING_MAX_UM
    buckets = {}
    for centre, vias in stacks.items():
        buckets.setdefault((centre[0] // bucket, centre[1] // bucket), []).append((centre, vias))
    return bucket, buckets


def is_landing(block, wire, layer, stacks):
    """A shape under 2 um each way that covers the centre of a via of its net on its layer, and whose own centre
    lies within the footprint of that via's stack, is a via landing. Anything longer is a wire, and so is a shape
    off every via. The grid generator's minimum-area patches stand 10 nm beyond their stack on each side, so the
    footprint holds the shape's centre and not the whole shape."""
    limit = block.getDbUnitsPerMicron() * LANDING_MAX_UM
    if wire.getDX() >= limit or wire.getDY() >= limit:
        return False
    bucket, buckets = stacks
    for bx in range(int(wire.xMin() // bucket), int(wire.xMax() // bucket) + 1):
        for by in range(int(wire.yMin() // bucket), int(wire.yMax() // bucket) + 1):
            for (x, y), vias in buckets.get((bx, by), []):
                if not (wire.xMin() <= x <= wire.xMax() and wire.yMin() <= y <= wire.yMax()):
                    continue
                if not any(layer in layers for _, layers in vias):
                    continue
                x0 = min(box[0] for box, _ in vias)
                y0 = min(box[1] for box, _ in vias)
                x1 = max(box[2] for box, _ in vias)
                y1 = max(box[3] for box, _ in vias)
                centre_x = (wire.xMin() + wire.xMax()) // 2
                centre_y = (wire.yMin() + wire.yMax()) // 2
                if x0 <= centre_x <= x1 and y0 <= centre_y <= y1:
                    return True
    return False


def check_layers(checker, level, database, block):
    tech = database.getTech()
    top = SIGNAL_TOP[level]
    highest = block.getMaxRoutingLayer()
    if highest <= 0:
        checker.report(False, f"{level}: the database holds no signal routing layers")
    else:
        name = tech.findRoutingLayer(highest).getName()
        checker.report(LAYERS.index(name) <= LAYERS.index(top), f"{level}: signals routed up to {name}, limit {top}")

    # Signal wires, where routed, and signal pins of a lane
    used = set()
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        used |= wire_layers(net.getWire())
    if routed:
        over = sorted((layer for layer in used if layer not in LAYERS[:LAYERS.index(top) + 1]), key=LAYERS.index)
        checker.report(not over, f"{level}: {routed} routed signal nets on {', '.join(sorted(used, key=LAYERS.index))}"
                       f", limit {top}")
    else:
        print(f"  {level}: no signal net is routed yet")
    if level == "vlane":
        pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                      if bterm.getSigType() not in ("POWER", "GROUND") for bpin in bterm.getBPins()
                      for box in bpin.getBoxes()}
        checker.report(bool(pin_layers) and all(LAYERS.index(layer) <= LAYERS.index(top) for layer in pin_layers),
                       f"{level}: signal pins on {', '.join(sorted(pin_layers, key=LAYERS.index))}, limit {top}")

    # Supply wires: Metal1 rails, Metal5 and TopMetal1 straps, the ring and its pad feeds on TopMetal2
    # A via landing belongs to its via stack and is no supply wire, whatever its shape type.
    core = block.getCoreArea()
    shapes = []
    landings = {}
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        wires = [wire for swire in net.getSWires() for wire in swire.getWires()]
        stacks = via_stacks(block, wires)
        for wire in wires:
            if wire.isVia():
                continue
            layer = wire.getTechLayer().getName()
            if is_landing(block, wire, layer, stacks):
                landings[layer] = landings.get(layer, 0) + 1
            else:
                shapes.append((net.getName(), layer, wire.getWireShapeType(), wire))
    print(f"  {level}: via landings left out of the supply wires: "
          + (", ".join(f"{count} on {layer}" for layer, count in sorted(landings.items(), key=lambda item:
                                                                          LAYERS.index(item[0]))) or "none"))
    straps = {layer for _, layer, shape, _ in shapes if shape == "STRIPE" and layer in GRID_LAYERS}
    checker.report(straps == set(GRID_LAYERS), f"{level}: grid straps on {', '.join(sorted(straps, key=LAYERS.index))}"
                   f", planned {', '.join(GRID_LAYERS)}")
    expected = {"Metal1"} | set(GRID_LAYERS) | ({RING_LAYER} if level == "runnel" else set())
    layers = {layer for _, layer, _, _ in shapes}
    checker.report(layers <= expected, f"{level}: supply wires on {', '.join(sorted(layers, key=LAYERS.index))}, "
                   f"planned {', '.join(sorted(expected, key=LAYERS.index))}")
    if level != "runnel":
        return
    ring = [wire for _, layer, shape, wire in shapes if layer == RING_LAYER and shape == "RING"]
    ring_nets = {net for net, layer, shape, _ in shapes if layer == RING_LAYER and shape == "RING"}
    checker.report(ring_nets == {"VDD", "VSS"}, f"{level}: {RING_LAYER} ring of {', '.join(sorted(ring_nets))}")
    if not ring:
        return
    inside = [net for net, layer, _, wire in shapes if layer == RING_LAYER and wire.xMax() > core.xMin()
              and wire.xMin() < core.xMax() and wire.yMax() > core.yMin() and wire.yMin() < core.yMax()]
    checker.report(not inside, f"{level}: no {RING_LAYER} supply wire over the core ({len(inside)} found)")

    # Find the pad feeds, the supply wires that leave the ring toward the pads
    x0, y0 = min(wire.xMin() for wire in ring), min(wire.yMin() for wire in ring)
    x1, y1 = max(wire.xMax() for wire in ring), max(wire.yMax() for wire in ring)
    feeds = [(net, layer) for net, layer, _, wire in shapes
             if wire.xMin() < x0 or wire.yMin() < y0 or wire.xMax() > x1 or wire.yMax() > y1]
    wrong = [f"{net} on {layer}" for net, layer in feeds if layer != RING_LAYER]
    checker.report(not wrong, f"{level}: {len(feeds)} pad feeds, all on {RING_LAYER}"
                   + (f" ({len(wrong)} not: {', '.join(sorted(set(wrong)))})" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runnel", help="chip database (default the latest of final, 7_cts and 6_detail_place)")
    parser.add_argument("--vlane", help="lane database (default the latest of final, 7_cts and 6_detail_place)")
    arguments = parser.parse_args()
    print("floorplan_targets: utilization, die, pads and layers of both levels")
    checker = Checker()
    try:
        chip_db, chip = open_block("runnel", arguments.runnel or latest_database("runnel"))
        lane_db, lane = open_block("vlane", arguments.vlane or latest_database("vlane"))
        utilization = check_die(checker, chip, lane)
        check_pads(checker, chip)
        check_layers(checker, "runnel", chip_db, chip)
        check_layers(checker, "vlane", lane_db, lane)
    except (OSError, ValueError) as error:
        print(f"FAIL floorplan_targets: cannot run: {error}")
        return 1
    if checker.failures:
        print(f"FAIL floorplan_targets: {len(checker.failures)} misses, utilization {utilization:.4f}; "
              f"first: {checker.failures[0]}")
        return 1
    print(f"PASS floorplan_targets: utilization {utilization:.4f}, die, pads and layers as planned")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL floorplan_targets: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
