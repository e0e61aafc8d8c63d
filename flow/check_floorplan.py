"""Floorplan and scan check of a placed level against the flow's settings and the specification's limits."""
import os
import re
import sys
import tomllib

import odb

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
SCAN_BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate4sd")


def tcl_words(text):
    """Split a Tcl list into words, keeping braced words as nested lists."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(tcl_words(word) if " " in word.strip() else word.strip())
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(level):
    """The plain 'set NAME VALUE' lines of the level's settings, the grid's and the kit's."""
    settings = {}
    for name in ("kit.tcl", "settings_grid.tcl", f"settings_{level}.tcl"):
        pending = ""
        for line in open(os.path.join(FLOW, name)):
            pending += line
            if pending.count("{") != pending.count("}"):
                continue
            match = re.match(r"set (\w+) (.+)$", " ".join(pending.split()))
            pending = ""
            if not match or match.group(2).startswith("[") or "$" in match.group(2):
                continue
            words = tcl_words(match.group(2))
            settings[match.group(1)] = words[0] if len(words) == 1 else words
    return settings


def chip_area(report):
    """The chip area that a synthesis report gives for its top module."""
    match = re.search(r"Chip area for module '\\[^']+': ([0-9.]+)", open(report).read())
    return float(match.group(1))


class Checker:
    def __init__(self, level, db_path, legalized):
        self.level = level
        self.legalized = legalized
        self.settings = read_settings(level)
        blocks = self.settings.get("hardened_blocks") or []
        self.hardened_blocks = [blocks] if isinstance(blocks, str) else blocks
        with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
            self.limits = tomllib.load(handle)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, db_path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.failures = 0
        self.clock_roots = {}
        print(f"Checking {db_path} as {level}")

    def report(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1

    def um(self, value):
        return value / self.dbu

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        return [inst for inst in self.block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().isPad()
                and inst.getMaster().getType() != "CORE_WELLTAP"
                and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]

    @staticmethod
    def area(box):
        return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

    # Utilization of the core by cells and macros
    def check_utilization(self):
        core = self.block.getCoreArea()
        used = sum(self.area(inst.getBBox()) for inst in self.cells() + self.macros())
        value = used / self.area(core)
        low, high = (float(x) for x in self.settings["utilization_range"])
        self.report(low <= value <= high, f"utilization {value:.3f} within [{low}, {high}]")

    # No row, and once legalized no cell, inside a macro's halo
    def check_keepouts(self):
        halo = int(float(self.settings["macro_halo_um"]) * self.dbu)
        core = self.block.getCoreArea()
        fences = []
        for macro in self.macros():
            box = macro.getBBox()
            fences.append((macro.getName(), max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                           min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))

        def inside(box, fence):
            name, x0, y0, x1, y1 = fence
            return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()

        rows = [f"{row.getName()} in the halo of {fence[0]}" for row in self.block.getRows()
                for fence in fences if inside(row.getBBox(), fence)]
        self.report(not rows, f"no row within {self.um(halo):.0f} um of a macro"
                    + (f" ({len(rows)}: {rows[0]})" if rows else ""))
        if not self.legalized:
            print("NOTE cells are not legalized yet, so only the rows are held to the halos")
            return
        intruders = []
        for inst in self.cells():
            box = inst.getBBox()
            intruders += [f"{inst.getName()} in the halo of {fence[0]}" for fence in fences if inside(box, fence)]
        self.report(not intruders, f"no cell within {self.um(halo):.0f} um of a macro"
                    + (f" ({len(intruders)}: {intruders[0]})" if intruders else ""))

    # Macro orientation, with the pins toward the logic
    def check_orientations(self):
        wanted = dict(zip(self.settings["macro_names"], self.settings["macro_orientations"]))
        for macro in self.macros():
            name = macro.getName()
            if name in wanted:
                self.report(macro.getOrient() == wanted[name], f"{name} orientation {macro.getOrient()}, planned {wanted[name]}")
            else:
                self.report(False, f"{name} has no planned orientation")

    # Signal pins on the planned edge and layer
    def check_pin_sides(self):
        die = self.block.getDieArea()
        side = self.settings["pin_side"]
        layer = self.settings["pin_layer"]
        misplaced = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    edge = {"right": box.xMax() == die.xMax(), "left": box.xMin() == die.xMin(),
                            "top": box.yMax() == die.yMax(), "bottom": box.yMin() == die.yMin()}[side]
                    if not edge or box.getTechLayer().getName() != layer:
                        misplaced.append(bterm.getName())
        self.report(not misplaced, f"every signal pin on the {side} edge on {layer}"
                    + (f" ({len(misplaced)} not: {misplaced[0]})" if misplaced else ""))

    # Routing and supply layers inside the specification's limits
    def check_layers(self):
        top_layer = self.limits["routing"]["top_layer"]
        top_supply = self.limits["routing"]["top_supply_layer"]
        highest = self.settings["max_routing_layer"]
        self.report(LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_layer),
                    f"signal routing up to {highest}, limit {top_layer}")
        stored = self.block.getMaxRoutingLayer()
        tech = self.db.getTech()
        if stored > 0:
            name = tech.findRoutingLayer(stored).getName()
            self.report(name == highest, f"database routes signals up to {name}, settings {highest}")
        supply_layers = set()
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
        over = [layer for layer in supply_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply)]
        self.report(not over, f"supply wires on {', '.join(sorted(supply_layers, key=LAYER_ORDER.index))}, limit {top_supply}")
        pins_over = [bterm.getName() for bterm in self.block.getBTerms() for bpin in bterm.getBPins()
                     for box in bpin.getBoxes() if box.getTechLayer() is not None
                     and LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index(top_supply)]
        self.report(not pins_over, f"no pin above {top_supply}")

    # Scan chains from each scan input to its end, balanced, covering every scan flop once
    # A chain runs from its input port, through the input pad at the chip, to an output port (lane) or a test
    # multiplexer pin (chip). On the way lie buffers, scan flops (SCD to Q), lockup latches (D to Q) and the
    # lanes' segments (scan_in[b] to scan_out[b]), each counted as the lane's own flops.
    def segment_lengths(self, master):
        """A hardened block's chain segments, split from its synthesized scan flops as its stitcher splits them."""
        chains = len([mterm for mterm in master.getMTerms() if re.fullmatch(r"scan_in\[\d+\]", mterm.getName())])
        build = os.environ.get("BUILD", os.path.join(ROOT, "build"))
        netlist = os.path.join(build, master.getName(), "1_synth.v")
        count = len(re.findall(rf"\b{self.settings['scan_flop_cell']} ", open(netlist).read()))
        print(f"NOTE {master.getName()} has {count} scan flops in {netlist}, split into {chains} segments")
        return [(chain + 1) * count // chains - chain * count // chains for chain in range(chains)]

    def chain_start(self, port):
        """The net that a chain starts on: its input port's, or at the chip the core side of that port's pad."""
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None
        net = bterm.getNet()
        for iterm in net.getITerms():
            pad = iterm.getInst()
            if pad.getMaster().isPad():
                outputs = [pin.getNet() for pin in pad.getITerms()
                           if pin.getIoType() == "OUTPUT" and pin.getSigType() == "SIGNAL" and pin.getNet()]
                return outputs[0] if len(outputs) == 1 else None
        return net

    def clock_root(self, net):
        """The clock net above the buffers of a tree, which names a flop's domain."""
        if net is None:
            return ""
        name = net.getName()
        if name not in self.clock_roots:
            self.clock_roots[name] = name
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
            if len(drivers) == 1 and drivers[0].getMaster().getName().startswith("sg13g2_buf_"):
                self.clock_roots[name] = self.clock_root(drivers[0].findITerm("A").getNet())
        return self.clock_roots[name]

    def scan_steps(self, net, ends, visited):
        """The chain elements that a net reaches through buffers and delay cells, any chain's end included."""
        steps = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            segment = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if f"{inst.getName()}/{pin}" in ends:
                steps.append(("end", f"{inst.getName()}/{pin}"))
            elif master.startswith(SCAN_BUFFERS):
                if inst.getName() not in visited:
                    visited.add(inst.getName())
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet():
                            steps += self.scan_steps(out.getNet(), ends, visited)
            elif master == self.settings["scan_flop_cell"] and pin == "SCD":
                steps.append(("flop", inst))
            elif inst.getName().startswith("scan_lockup_") and pin == "D":
                steps.append(("latch", inst))
            elif master in self.hardened_blocks and segment:
                steps.append(("segment", inst, int(segment.group(1))))
        steps += [("end", bterm.getName()) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName() in ends]
        return steps

    def check_chains(self):
        scan_flop = self.settings["scan_flop_cell"]
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == scan_flop]
        segments, block_lengths = {}, {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getName() in self.hardened_blocks:
                if master.getName() not in block_lengths:
                    block_lengths[master.getName()] = self.segment_lengths(master)
                for bit, length in enumerate(block_lengths[master.getName()]):
                    segments[(inst.getName(), bit)] = length
        chained, segments_used, lengths = {}, {}, []
        first_stage_ends, unlatched = [], []
        ends = {end for start, end in self.settings["scan_chain_ports"]}

        for start, end in self.settings["scan_chain_ports"]:
            name = f"chain {start} to {end}"
            net = self.chain_start(start)
            if net is None:
                self.report(False, f"{name} has no start net")
                continue
            length, latches, lane_text = 0, 0, []
            domain, first_stage, latched = None, None, False
            ended = False
            while True:
                steps = self.scan_steps(net, ends, set())
                if len(steps) != 1:
                    fault = f"forks into {len(steps)}" if steps else "stops"
                    self.report(False, f"{name} {fault} after {length} flops, at net {net.getName()}")
                    break
                step = steps[0]
                kind, inst = step[0], step[1]

                # Hold a synchronizer's first stage to a flop of its own domain next
                if first_stage is not None:
                    next_domain = self.clock_root(inst.findITerm("CLK").getNet()) if kind == "flop" else None
                    if next_domain != domain:
                        after = inst if kind == "end" else inst.getName()
                        first_stage_ends.append(f"{first_stage} then {kind} {after}")
                    first_stage = None
                if kind == "end":
                    ended = inst == end
                    if not ended:
                        self.report(False, f"{name} ends on {inst} after {length} flops")
                    break

                # Step over a lockup latch
                if kind == "latch":
                    latches += 1
                    latched = True
                    net = inst.findITerm("Q").getNet()

                # Count a lane's segment as its own flops
                elif kind == "segment":
                    key = (inst.getName(), step[2])
                    if key in segments_used:
                        self.report(False, f"{name} runs through {key[0]} segment {key[1]}, "
                                    f"already on {segments_used[key]}")
                        break
                    segments_used[key] = name
                    length += segments[key]
                    lane_text.append(f"{segments[key]} in {key[0]} segment {key[1]}")
                    domain = self.clock_root(inst.findITerm("clk").getNet())
                    latched = False
                    net = inst.findITerm(f"scan_out[{step[2]}]").getNet()

                # Take a scan flop, noting a domain change without a lockup latch
                else:
                    if inst.getName() in chained:
                        self.report(False, f"{name} reaches {inst.getName()}, already on {chained[inst.getName()]}")
                        break
                    chained[inst.getName()] = name
                    length += 1
                    flop_domain = self.clock_root(inst.findITerm("CLK").getNet())
                    if domain is not None and flop_domain != domain and not latched:
                        unlatched.append(f"{inst.getName()} ({domain} to {flop_domain})")
                    domain, latched = flop_domain, False
                    net = inst.findITerm("Q").getNet()
                    if net is not None and "sync_first" in net.getName():
                        first_stage = net.getName()
                if net is None:
                    self.report(False, f"{name} stops at {inst.getName()}, whose output has no net")
                    break
            if ended:
                lane_note = f" ({', '.join(lane_text) or 'none in a lane'})" if self.hardened_blocks else ""
                self.report(True, f"{name}: {length} flops{lane_note}, {latches} lockup latches")
                lengths.append(length)

        if lengths:
            self.report(max(lengths) - min(lengths) <= 1,
                        f"{len(lengths)} whole chains balanced ({min(lengths)} to {max(lengths)} flops)")
        self.report(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")
        if segments:
            self.report(len(segments_used) == len(segments),
                        f"{len(segments_used)} of {len(segments)} lane segments on a chain")
        self.report(not first_stage_ends, f"no synchronizer first stage followed by another domain or a chain end"
                    + (f" ({len(first_stage_ends)}: {first_stage_ends[0]})" if first_stage_ends else ""))
        self.report(not unlatched, "every change of clock domain along a chain has a lockup latch"
                    + (f" ({len(unlatched)} not: {unlatched[0]})" if unlatched else ""))

    # Die size from the planned utilization, at synthesis, against the pad-limited ring
    def check_die(self):
        die, core = self.block.getDieArea(), self.block.getCoreArea()
        self.report(die.dx() == die.dy(), f"die {self.um(die.dx()):.0f} x {self.um(die.dy()):.0f} um is square")
        masters = {inst.getMaster().getName(): inst.getMaster() for inst in self.macros()}
        sram_area = lambda name: self.um(masters[name].getWidth()) * self.um(masters[name].getHeight())
        srams = [inst.getMaster().getName() for inst in self.macros() if inst.getMaster().getName().startswith("RM_")]
        lanes = [inst for inst in self.macros() if not inst.getMaster().getName().startswith("RM_")]
        build = os.path.join(ROOT, "build")
        top_cells = chip_area(os.path.join(build, self.level, "1_synth_stat.rpt")) - sum(sram_area(n) for n in srams)
        lane_memory = 2 * sram_area("RM_IHPSG13_2P_256x32_c2_bm_bist")
        lane_cells = sum(chip_area(os.path.join(build, lane.getMaster().getName(), "1_synth_stat.rpt")) - lane_memory
                         for lane in lanes)
        used = top_cells + lane_cells + sum(sram_area(n) for n in srams) + len(lanes) * lane_memory
        target = float(self.settings["core_utilization"])
        value = used / (self.um(core.dx()) * self.um(core.dy()))
        self.report(value <= target, f"synthesized cells and twelve SRAMs fill {value:.3f} of the core, target {target}")
        depth = sum(float(self.settings[key]) for key in ("core_margin_um", "pad_depth_um", "bond_pad_um", "seal_ring_um"))
        pad_limited = (2 * float(self.settings["corner_um"]) + int(self.settings["pad_sites"]) * float(self.settings["pad_width_um"])
                       + 2 * (float(self.settings["bond_pad_um"]) + float(self.settings["seal_ring_um"])))
        wanted = max((used / target) ** 0.5 + 2 * depth, pad_limited)
        self.report(0 <= self.um(die.dx()) - wanted <= 10.0, f"die side {self.um(die.dx()):.0f} um, rule gives {wanted:.0f} um")

    # Pads on their planned sides, in their planned order
    def check_pads(self):
        core = self.block.getCoreArea()
        for side, axis in (("south", 0), ("east", 1), ("north", 0), ("west", 1)):
            names = self.settings[f"pads_{side}"]
            places = []
            for name in names:
                inst = self.block.findInst(name)
                if inst is None:
                    self.report(False, f"pad {name} is missing")
                    continue
                box = inst.getBBox()
                actual = ("north" if box.yMin() >= core.yMax() else "south" if box.yMax() <= core.yMin()
                          else "west" if box.xMax() <= core.xMin() else "east")
                if actual != side:
                    self.report(False, f"pad {name} is on the {actual} side, planned {side}")
                places.append(box.xMin() if axis == 0 else box.yMin())
            self.report(places == sorted(places), f"{len(names)} pads on the {side} side in the planned order")

    # Each clock's multiplexer beside its pad (design review C3)
    def check_clock_muxes(self):
        limit = float(self.settings["clock_mux_pad_distance_um"])
        for mux_name, pad_name in self.settings["pad_clock_muxes"]:
            mux, pad = self.block.findInst(mux_name), self.block.findInst(pad_name)
            if mux is None or pad is None:
                self.report(False, f"clock multiplexer {mux_name} or its pad {pad_name} is missing")
                continue
            box, pad_box = mux.getBBox(), pad.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            distance = self.um(max(0, pad_box.xMin() - x, x - pad_box.xMax()) + max(0, pad_box.yMin() - y, y - pad_box.yMax()))
            self.report(distance <= limit, f"{mux_name} stands {distance:.1f} um from {pad_name}, limit {limit:.0f} um"
                        f" ({mux.getPlacementStatus()} at {self.um(x):.1f}, {self.um(y):.1f})")

    def run(self):
        self.check_utilization()
        self.check_keepouts()
        self.check_orientations()
        if "pads_south" in self.settings:
            self.check_die()
            self.check_pads()
        else:
            self.check_pin_sides()
        if "pad_clock_muxes" in self.settings:
            self.check_clock_muxes()
        self.check_layers()
        if self.settings.get("scan_chain_ports"):
            self.check_chains()
        else:
            print("NOTE no scan chains are stitched at this level yet")
        print(f"{self.failures} failures")
        return 1 if self.failures else 0


def main():
    level = os.environ["LEVEL"]
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    legalized = "--global-placement" not in sys.argv
    sys.exit(Checker(level, arguments[0], legalized).run())


if __name__ == "__main__":
    main()
