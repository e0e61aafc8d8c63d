"""Scan shift through every chain of the routed lane and chip, simulated with the kit's cell models and routed delays."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]

# Each level's scan clock, the inputs held in shift mode, and each chain's input and output
LEVELS = {
    "vlane": {
        "top": "vlane",
        "clock": "clk",
        "hold": {"scan_en": 1, "rst_n": 1},
        "chains": [(f"scan_in[{bit}]", f"scan_out[{bit}]") for bit in range(2)],
    },
    "runnel": {
        "top": "runnel_chip",
        "clock": "core_clk",
        "hold": {"test_mode": 1, "scan_en": 1, "rst_n": 1},
        "chains": [(f"pix_data[{bit}]", f"out_data[{bit}]") for bit in range(8)],
    },
}

# Shift at the specification's 25 MHz, and past the longest chain by this many cycles
PERIOD_NS = 40
EXTRA_CYCLES = 300

# Delays of the fast corner, where hold in shift mode is tightest, at sign-off's capacitance scaling for its RC
# The early (min) figure of each delay is annotated, the one that hold analysis takes on the data paths.
CORNER = "fast"
CAPACITANCE_SCALE = 0.88
DELAY_INDEX = 0

# SRAMs keep their model's own read delay of 1 ns
# Icarus matches the read path of the two-port model's port A but not that of its port B, and no chain passes
# through an SRAM.
SRAM_MODELS = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"}

# Netlist lines that declare rather than instantiate
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CannotRun(Exception):
    pass


def write_netlist(database, netlist):
    """Write a database's netlist with OpenROAD's write_verilog."""
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                                timeout=600)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    netlist.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CannotRun(f"write_verilog failed on {database}")


def plain_name(name):
    """An escaped name as a simple identifier, since Icarus splits every SDF instance name at its dots."""
    return re.sub(r"[^A-Za-z0-9_$]", "_", name)


def plain_instances(netlist, plain):
    """Copy a netlist with its escaped instance names made simple; returns {instance: cell type} of the copy."""
    text = netlist.read_text()
    instance_line = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()", re.M)
    instances = {}
    renamed = 0

    def rename(match):
        nonlocal renamed
        cell, name = match.group(2), match.group(4)
        if cell in KEYWORDS:
            return match.group(0)
        if name.startswith("\\"):
            name = plain_name(name[1:])
            renamed += 1
        if name in instances:
            raise CannotRun(f"two instances of {netlist.name} are named {name} once their escapes are made simple")
        instances[name] = cell
        return f"{match.group(1)}{cell}{match.group(3)}{name}{match.group(5)}"

    plain.write_text(instance_line.sub(rename, text))
    print(f"    {netlist.name}: {len(instances)} instances, {renamed} escaped names made simple", flush=True)
    return instances


def model_outputs():
    """{model: set of output pins} of the kit's models; a pad's own pin counts as its output where the pad drives it."""
    outputs = {}
    for name in MODELS:
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", (KIT / name).read_text(), re.M | re.S):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in names.split(","))
            if re.match(r"sg13g2_IOPad(Tri)?(In)?Out", module):
                pins.add("pad")
            outputs[module] = pins
    return outputs


def connections(body):
    """{pin: [net of each bit, most significant first]} of one instance's connection list."""
    pins = {}
    for pin, text in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", body.strip(), re.S):
        pins[pin] = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", text)
    return pins


def shift_cone(simulated, outputs, ports, block=None):
    """Keep only the cells that can reach a chain in shift mode, and hold the scan flops' functional data low.

    With test_mode and scan_en high every scan flop takes its scan data, so a cell whose outputs reach nothing but
    the functional data pins of scan flops cannot change a chain, and simulating its delayed events made the chip's
    run several times longer. The cone starts from the level's outputs and every flop pin but a scan flop's D, and
    for a lane instance from the lane's own inputs that reach its cone (block). The kept copy ties every scan flop's
    D to 0, so a flop whose scan enable were low would shift zeros and fail. Returns (kept instances, live inputs)."""
    text = simulated.read_text()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    instances = []
    for match in statement.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        instances.append((cell, name, connections(match.group(3)), match.span()))

    # Map each net to its driver, and each assigned net to its source
    aliases = dict(re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M))
    drivers = {}
    for index, (cell, name, pins, _) in enumerate(instances):
        driven = block["outputs"] if block and cell == block["top"] else outputs.get(cell)
        if driven is None:
            raise CannotRun(f"{simulated.name}: no model gives the outputs of {cell} ({name})")
        for pin, nets in pins.items():
            if pin in driven:
                for net in nets:
                    drivers[net] = index

    # Walk back from the outputs and every flop pin but a scan flop's D
    live = set()
    pending = [f"{name}[{bit}]" if width > 1 else name
               for name, (direction, width) in ports.items() if direction == "output" for bit in range(width)]
    kept = set()

    def take(index):
        if index in kept:
            return
        kept.add(index)
        cell, name, pins, _ = instances[index]
        for pin, nets in pins.items():
            if block and cell == block["top"]:
                width = len(nets)
                pending.extend(net for bit, net in enumerate(nets)
                               if (f"{pin}[{width - 1 - bit}]" if width > 1 else pin) in block["live"])
            elif pin not in outputs[cell] and not ("SCE" in pins and pin == "D"):
                pending.extend(nets)

    for index, (cell, name, pins, _) in enumerate(instances):
        if "SCE" in pins or (block and cell == block["top"]):
            take(index)
    while pending:
        net = pending.pop()
        if net in live:
            continue
        live.add(net)
        if net in drivers:
            take(drivers[net])
        if net in aliases:
            pending.append(aliases[net])

    # Write the kept cells with the scan flops' functional data held low
    pieces = []
    position = 0
    for index, (cell, name, pins, (start, end)) in enumerate(instances):
        pieces.append(text[position:start])
        position = end
        if index in kept:
            piece = text[start:end]
            if "SCE" in pins:
                piece = re.sub(r"\.D\s*\((.*?)\)(?=\s*[,)])", ".D(1'b0)", piece, count=1, flags=re.S)
            pieces.append(piece)
    pieces.append(text[position:])
    simulated.write_text("".join(pieces))
    names = {instances[index][1]: instances[index][0] for index in kept}
    print(f"    {simulated.name}: {len(kept)} of {len(instances)} instances reach a chain", flush=True)
    return names, live


def scaled_parasitics(database, level, out):
    """The extracted parasitics written beside a database, with the capacitance scaled to the corner."""
    spef = database.with_suffix(".spef")
    if not spef.is_file():
        raise CannotRun(f"missing {spef}, the extracted parasitics of {database}")
    text = spef.read_text()
    unit = "*C_UNIT 1 PF\n"
    if text.count(unit) != 1:
        raise CannotRun(f"{spef} has no capacitance unit of 1 pF to scale")
    copy = out / f"{level}_{CORNER}.spef"
    copy.write_text(text.replace(unit, f"*C_UNIT {CAPACITANCE_SCALE} PF\n", 1))
    return copy


def timed_paths():
    """Names of the kit's models whose specify block holds a path delay."""
    timed = set()
    for name in MODELS:
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", (KIT / name).read_text(), re.M | re.S):
            specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
            if specify and re.search(r"[=*]>", specify.group(1)):
                timed.add(module)
    return timed


def run_sta(level, netlists, parasitics, out):
    """Write a level's routed delays at the corner with OpenSTA; returns the SDF as written."""
    sdf = out / f"{level}_{CORNER}_sta.sdf"
    sdf.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW=str(ROOT / "flow"), CORNER=CORNER, TOP=LEVELS[level]["top"],
                       NETLISTS=" ".join(str(path) for path in netlists),
                       PARASITICS=" ".join(f"{path} {spef}" for path, spef in parasitics),
                       UNANNOTATED=str(out / "unannotated.txt"), SDF=str(sdf))
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "checks" / "scan_sdf.tcl")],
                             capture_output=True, text=True, timeout=1200, env=environment)
    except FileNotFoundError:
        raise CannotRun("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun("writing the SDF ran past 20 minutes")
    (out / "sdf.log").write_text(run.stdout + run.stderr)
    count = re.search(r"^UNANNOTATED_DRIVERS (\d+)", run.stdout, re.M)
    if run.returncode != 0 or not count or not sdf.is_file() or "Error" in run.stdout + run.stderr:
        raise CannotRun(f"the SDF of {level} was not written, see {out / 'sdf.log'}")
    if int(count.group(1)):
        raise CannotRun(f"{count.group(1)} drivers of {level} have loads but no parasitics, see {out / 'sdf.log'}")
    return sdf


def parse_sdf(text):
    """An SDF file as nested lists of its parenthesized groups."""
    root = []
    stack = [root]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        if token == "(":
            group = []
            stack[-1].append(group)
            stack.append(group)
        elif token == ")":
            stack.pop()
            if not stack:
                raise CannotRun("the SDF closes more groups than it opens")
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or root[0][:1] != ["DELAYFILE"]:
        raise CannotRun("the SDF is not one DELAYFILE")
    return root[0]


def plain_path(path):
    """An SDF instance path with each escaped level made simple, as in the simulated netlist."""
    parts = [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)\.", path)]
    return ".".join(plain_name(part) if re.search(r"[^A-Za-z0-9_$]", part) else part for part in parts)


def delay(group):
    """The annotated figure of one SDF delay, None where it is empty."""
    if not group:
        return None
    figures = group[0].split(":")
    figure = figures[DELAY_INDEX] if len(figures) == 3 and figures[DELAY_INDEX] else figures[0]
    return float(figure)


def simulation_sdf(written, simulated, timed, kept):
    """Rewrite OpenSTA's SDF in the form that Icarus reads; returns its counts.

    Icarus reads one figure a delay, no condition in COND and no bit of a bus in a path, and it splits instance names
    at every dot. Each path therefore keeps its early figure, a conditional path is kept only where the cell has no
    plain path between the same pins, and the bits of a bus path share its least delay. An INTERCONNECT delay on
    every net made the simulation many times slower, so a wire delay is added to its driver's paths where the driver
    has one load in the simulated copy, else to the paths of a gate, buffer or pad that start at the pin it reaches,
    which is exact either way, and only the wires into flop and latch pins stay INTERCONNECT delays. Timing checks
    are left out, since Icarus performs none."""
    tree = parse_sdf(written.read_text())
    counts = defaultdict(int)
    header = [group for group in tree[1:] if group[0] in ("SDFVERSION", "DESIGN", "DIVIDER", "TIMESCALE")]
    if [group[1] for group in header if group[0] == "DIVIDER"] != ["."]:
        raise CannotRun(f"{written} does not divide its levels with a dot")
    cells = [group for group in tree[1:] if group[0] == "CELL"]
    top = [cell[1][1] for cell in cells if len(cell[2]) == 1]

    # Gather the wire delay to each load pin, and find the flops and latches by their timing checks
    wires = {}
    sources = {}
    sequential = set()
    scan_flops = set()
    for cell in cells:
        for field in cell[3:]:
            if field[0] == "TIMINGCHECK" and len(cell[2]) > 1:
                sequential.add(plain_path(cell[2][1]))
                if "SCE" in str(field):
                    scan_flops.add(plain_path(cell[2][1]))
            for block in field[1:] if field[0] == "DELAY" else []:
                for entry in block[1:]:
                    if entry[0] != "INTERCONNECT":
                        continue
                    figures = [delay(group) or 0.0 for group in entry[3:]]
                    load, _, pin = entry[2].rpartition(".")
                    key = (plain_path(load), re.sub(r"\\(.)", r"\1", pin))
                    wires[key] = figures * 2 if len(figures) == 1 else figures[:2]
                    driver, _, pin = entry[1].rpartition(".")
                    sources[key] = (plain_path(driver), re.sub(r"\\(.)", r"\1", pin))

    # Place each wire delay into the kept cone: on the driver's paths where it has one kept load, on the load's paths
    # where the load is a gate, and as INTERCONNECT into a flop pin of the driver's own level
    # Icarus finds no INTERCONNECT from a port or across a lane's edge, so such a wire is left out and counted.
    kept_loads = defaultdict(list)
    for key in wires:
        if key[0] in kept and not (key[0] in scan_flops and key[1] == "D"):
            kept_loads[sources[key]].append(key)
    on_driver = {}
    on_load = set()
    interconnect = []
    left_out = []
    for driver, loads in kept_loads.items():
        for key in loads:
            wire = wires[key]
            if len(loads) == 1 and driver[0] in kept:
                on_driver[driver] = wire
            elif key[0] not in sequential:
                on_load.add(key)
            elif driver[0] and driver[0].rpartition(".")[0] == key[0].rpartition(".")[0]:
                interconnect.append(f"    (INTERCONNECT {'.'.join(driver)} {'.'.join(key)} "
                                    f"({wire[0]:.4f}) ({wire[1]:.4f}))")
            else:
                left_out.append(max(wire))
    used = set()

    # Keep each cell's paths
    lines = ["(DELAYFILE"] + [f" ({' '.join(group)})" for group in header]
    for cell in cells:
        cell_type = cell[1][1].strip('"')
        instance = cell[2][1] if len(cell[2]) > 1 else ""
        if not instance:
            continue
        instance = plain_path(instance)
        if instance not in kept:
            counts["outside_cone"] += 1
            continue
        if cell_type not in timed:
            counts["untimed"] += 1
            continue
        if cell_type in SRAM_MODELS:
            counts["srams"] += 1
            continue
        paths = {}
        for field in cell[3:]:
            if field[0] == "TIMINGCHECK":
                counts["timing_checks"] += len(field) - 1
                continue
            for block in field[1:]:
                for entry in block[1:]:
                    conditional = entry[0] == "COND"
                    if conditional:
                        entry = entry[-1]
                    if entry[0] != "IOPATH":
                        raise CannotRun(f"{written}: {entry[0]} in {instance} is not a path delay")
                    source = f"({' '.join(entry[1])})" if isinstance(entry[1], list) else entry[1]
                    figures = [delay(group) for group in entry[3:]]

                    # Add the wire delays placed on this path's pins
                    pin = entry[1][-1] if isinstance(entry[1], list) else entry[1]
                    for wire in [wires[(instance, pin)]] if (instance, pin) in on_load else []:
                        figures = [None if figure is None else figure + wire[index % 2]
                                   for index, figure in enumerate(figures)]
                        used.add((instance, pin))
                    for wire in [on_driver[(instance, entry[2])]] if (instance, entry[2]) in on_driver else []:
                        figures = [None if figure is None else figure + wire[index % 2]
                                   for index, figure in enumerate(figures)]
                        used.add((instance, entry[2]))

                    # Keep a plain path before a conditional one, and merge the bits of a bus
                    key = (re.sub(r"\[\d+\]$", "", source), re.sub(r"\[\d+\]$", "", entry[2]))
                    if key in paths:
                        earlier_conditional, earlier = paths[key]
                        if conditional != earlier_conditional:
                            counts["conditional_dropped"] += 1
                            if conditional:
                                continue
                        elif key[1] != entry[2]:
                            figures = [None if a is None or b is None else min(a, b) for a, b in zip(earlier, figures)]
                            counts["bus_bits_merged"] += 1
                        else:
                            counts["conditional_dropped" if conditional else "repeated"] += 1
                            continue
                    paths[key] = (conditional, figures)
        if not paths:
            continue
        counts["cells"] += 1
        counts["paths"] += len(paths)
        lines += [" (CELL", f'  (CELLTYPE "{cell_type}")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
        for (source, sink), (_, figures) in paths.items():
            shown = " ".join("()" if figure is None else f"({figure:.4f})" for figure in figures)
            lines.append(f"    (IOPATH {source} {sink} {shown})")
        lines += ["   )", "  )", " )"]

    # Count the placed wires that found no path to join
    missed = [key for key in on_load if key not in used] + [driver for driver in on_driver if driver not in used]
    left_out += [max(wires[key]) if key in wires else max(on_driver[key]) for key in missed]
    if len(top) != 1:
        raise CannotRun(f"{written} has {len(top)} cells for the level itself, not 1")
    lines[len(header) + 1:len(header) + 1] = [" (CELL", f"  (CELLTYPE {top[0]})", "  (INSTANCE)", "  (DELAY",
                                              "   (ABSOLUTE"] + interconnect + ["   )", "  )", " )"]
    lines.append(")")
    simulated.write_text("\n".join(lines) + "\n")
    counts["wires_on_paths"] = len(on_driver) + len(on_load) - len(missed)
    counts["wires_interconnect"] = len(interconnect)
    counts["wires_left_out"] = len(left_out)
    counts["left_out_ps"] = round(max(left_out or [0]) * 1000)
    return counts


def chain_lengths(log):
    """Each chain's length as the stitcher reported it at global placement."""
    if not log.is_file():
        raise CannotRun(f"missing {log}")
    found = re.findall(r"^Chain (\d+): (\d+) flops", log.read_text(), re.M)
    return {int(index): int(count) for index, count in found}


def top_ports(netlist, top):
    """{name: (direction, width)} from the top module's declarations."""
    text = netlist.read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return ports


def write_bench(bench, setting, ports, cycles, pattern, result, sdf):
    """A bench that applies one pattern row a cycle, records the outputs after each rising edge and times them."""
    chains = setting["chains"]
    clock = setting["clock"]
    outputs = ", ".join(scan_out for _, scan_out in reversed(chains))
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer result;")
    lines.append("  realtime edge_time;")
    lines.append("  realtime fastest;")
    lines.append("  realtime slowest;")
    lines.append("")
    lines.append(f"  {setting['top']} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("")
    lines.append(f'  initial $sdf_annotate("{sdf}", dut);')
    lines.append("")
    lines.append("  // Time each output change from the rising clock edge before it")
    lines.append(f"  always @(posedge {clock}) edge_time = $realtime;")
    lines.append(f"  always @({{{outputs}}}) begin")
    lines.append("    if (cycle > 0 && $realtime - edge_time < fastest) fastest = $realtime - edge_time;")
    lines.append("    if (cycle > 0 && $realtime - edge_time > slowest) slowest = $realtime - edge_time;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = {width}'d{setting['hold'].get(name, 0)};")
    lines.append("    edge_time = 0;")
    lines.append(f"    fastest = {PERIOD_NS};")
    lines.append("    slowest = 0;")
    lines.append(f'    $readmemb("{pattern}", pattern);')
    lines.append(f'    result = $fopen("{result}", "w");')
    lines.append(f"    #{PERIOD_NS};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, (scan_in, _) in enumerate(chains):
        lines.append(f"      {scan_in} = pattern[cycle][{index}];")
    lines.append(f"      #{PERIOD_NS // 2} {clock} = 1;")
    lines.append(f"      #{PERIOD_NS // 4};")
    lines.append(f'      $fdisplay(result, "%b", {{{outputs}}});')
    lines.append(f"      #{PERIOD_NS // 4} {clock} = 0;")
    lines.append("    end")
    lines.append("    $fclose(result);")
    lines.append('    $display("OUTPUT_DELAY %0.3f %0.3f", fastest, slowest);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench.write_text("\n".join(lines) + "\n")


def first_latency(sent, seen):
    """The smallest delay at which the output repeats the input to the end, if any."""
    for latency in range(len(seen) - 64):
        if all(seen[cycle] == sent[cycle - latency] for cycle in range(latency, len(seen))):
            return latency
    return None


def prepare_level(level, database, out, outputs, lane):
    """Write a level's netlist, the copy that is simulated and its parasitics at the corner."""
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{level}.v"
    write_netlist(database, netlist)
    simulated = out / f"{level}_simulated.v"
    plain_instances(netlist, simulated)
    ports = top_ports(simulated, LEVELS[level]["top"])
    block = None
    if lane:
        block = {"top": LEVELS["vlane"]["top"], "live": lane["live_inputs"],
                 "outputs": {name for name, (direction, _) in lane["ports"].items() if direction == "output"}}
    kept, live = shift_cone(simulated, outputs, ports, block)
    live_inputs = {net for net in live if re.sub(r"\[\d+\]$", "", net) in ports
                   and ports[re.sub(r"\[\d+\]$", "", net)][0] == "input"}
    spef = scaled_parasitics(database, level, out)
    return {"netlist": netlist, "simulated": simulated, "instances": kept, "ports": ports,
            "live_inputs": live_inputs, "spef": spef}


def shift_level(level, database, lane, out, seed, given_sdf, timed, outputs):
    """Shift a random pattern through every chain of one level; returns (misses, text, prepared level)."""
    setting = LEVELS[level]
    started = time.monotonic()
    expected = chain_lengths(database.parent / "5_global_place.log")
    if sorted(expected) != list(range(len(setting["chains"]))):
        raise CannotRun(f"the placement log of {database} reports chains {sorted(expected)}, "
                        f"not {len(setting['chains'])}")
    cycles = max(expected.values()) + EXTRA_CYCLES
    print(f"  {level}: {database}, chains of {min(expected.values())} to {max(expected.values())} flops, "
          f"{cycles} shift cycles", flush=True)

    # Write the netlist and its parasitics
    prepared = prepare_level(level, database, out, outputs, lane)
    netlist = prepared["netlist"]
    lane_instances = re.findall(r"^\s*vlane\s+\\?(\S+)\s+\(", netlist.read_text(), re.M)
    if bool(lane_instances) != bool(lane):
        raise CannotRun(f"{netlist} has {len(lane_instances)} lane instances")

    # Write the routed delays and rewrite them for Icarus
    if given_sdf:
        written = given_sdf
        print(f"  {level}: delays given in {written}", flush=True)
    else:
        print(f"  {level}: writing the {CORNER} corner's delays with OpenSTA", flush=True)
        netlists = ([lane["netlist"]] if lane else []) + [netlist]
        parasitics = [("-", prepared["spef"])] + [(name, lane["spef"]) for name in lane_instances]
        written = run_sta(level, netlists, parasitics, out)
    sdf = out / f"{level}_{CORNER}.sdf"
    instances = dict(prepared["instances"])
    for name in lane_instances:
        instances.update({f"{plain_name(name)}.{inner}": cell for inner, cell in lane["instances"].items()})
    counts = simulation_sdf(written, sdf, timed, instances)
    timed_instances = sum(cell in timed and cell not in SRAM_MODELS for cell in instances.values())
    if counts["cells"] != timed_instances:
        raise CannotRun(f"{written} times {counts['cells']} of the {timed_instances} instances whose models have "
                        f"path delays")
    print(f"  {level}: {counts['cells']} instances annotated, {counts['paths']} paths, {counts['outside_cone']} outside "
          f"the chains' cone, {counts['srams']} SRAMs with their model's delay; "
          f"left out {counts['timing_checks']} timing checks and {counts['conditional_dropped']} conditional paths; "
          f"{counts['wires_on_paths']} wire delays added to paths, {counts['wires_interconnect']} kept as "
          f"INTERCONNECT, {counts['wires_left_out']} left out (largest {counts['left_out_ps']} ps)", flush=True)

    # Draw a random pattern for every chain
    generator = random.Random(seed)
    sent = [[generator.randint(0, 1) for _ in setting["chains"]] for _ in range(cycles)]
    pattern = out / "pattern.mem"
    pattern.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in sent))

    # Compile with the kit's models and their path delays
    result = out / "result.txt"
    bench = out / "scan_shift_tb.v"
    write_bench(bench, setting, prepared["ports"], cycles, pattern, result, sdf)
    image = out / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    netlists = [prepared["simulated"]] + ([lane["simulated"]] if lane else [])
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
    command += [str(path) for path in netlists] + [str(KIT / name) for name in MODELS]
    print(f"  {level}: compiling {', '.join(path.name for path in netlists)} with {len(MODELS)} kit models", flush=True)
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CannotRun("iverilog is not installed")
    (out / "compile.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not image.is_file():
        raise CannotRun(f"iverilog exit {run.returncode}, see {out / 'compile.log'}")
    unsupported = re.findall(r"sorry: (.*)", run.stdout + run.stderr)
    for reason in sorted(set(unsupported)):
        print(f"  {level}: Icarus leaves out {unsupported.count(reason)} paths of the kit's models: {reason}",
              flush=True)

    # Shift with the delays annotated, warnings of the annotation shown
    print(f"  {level}: shifting", flush=True)
    result.unlink(missing_ok=True)
    try:
        run = subprocess.run(["vvp", "-n", str(image), "-sdf-warn"], capture_output=True, text=True, timeout=2400)
    except subprocess.TimeoutExpired:
        raise CannotRun("the simulation ran past 40 minutes")
    log = out / "simulation.log"
    log.write_text(run.stdout + run.stderr)
    errors = re.findall(r"^SDF ERROR.*", run.stdout + run.stderr, re.M)
    if errors:
        raise CannotRun(f"{len(errors)} errors annotating {sdf}, the first: {errors[0]}")
    rows = result.read_text().split() if result.is_file() else []
    if run.returncode != 0 or len(rows) != cycles:
        raise CannotRun(f"the simulation stopped after {len(rows)} of {cycles} cycles")
    timing = re.search(r"^OUTPUT_DELAY (\S+) (\S+)", run.stdout, re.M)
    if not timing:
        raise CannotRun(f"the simulation reported no output delay, see {log}")
    fastest, slowest = float(timing.group(1)), float(timing.group(2))
    if not 0 < fastest <= slowest:
        raise CannotRun(f"the outputs change {fastest:.3f} ns after the clock edge, so no delay was annotated")
    print(f"  {level}: outputs change {fastest:.3f} to {slowest:.3f} ns after the clock edge, "
          f"{time.monotonic() - started:.0f} s", flush=True)

    # Compare each output with its input, delayed by the chain's length
    # A bit entered ahead of a rising edge reaches the last flop of a chain of n flops n - 1 edges later.
    misses = []
    for index, (scan_in, scan_out) in enumerate(setting["chains"]):
        sent_bits = [str(row[index]) for row in sent]
        seen_bits = [row[-1 - index] for row in rows]
        length = expected[index]
        compared = range(length - 1, cycles)
        lost = [cycle for cycle in compared if seen_bits[cycle] != sent_bits[cycle - length + 1]]
        if not lost:
            print(f"  {level}: chain {index} {scan_in} to {scan_out}, {length} flops: {len(compared)} bits, none lost")
            continue
        latency = first_latency(sent_bits, seen_bits)
        follows = f"the output follows the input after {latency + 1} flops" if latency is not None \
            else "the output follows the input at no length"
        unknown = sum(bit not in "01" for bit in seen_bits[length - 1:])
        text = (f"{level} chain {index} {scan_in} to {scan_out}, {length} flops: {len(lost)} of {len(compared)} "
                f"bits lost, the first in cycle {lost[0]}, {unknown} unknown, {follows}")
        print(f"  FAIL: {text}")
        misses.append(text)
    warnings = re.findall(r"^SDF WARNING.*", run.stdout + run.stderr, re.M)
    if warnings:
        text = f"{level}: {len(warnings)} warnings annotating {sdf.name}, the first: {warnings[0]}"
        print(f"  FAIL: {text}")
        misses.append(text)
    lengths = sorted(expected.values())
    summary = f"{level} {len(setting['chains'])} chains of {lengths[0]} to {lengths[-1]} flops"
    return misses, summary, prepared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runnel", default=str(ROOT / "build" / "runnel" / "final.odb"))
    parser.add_argument("--vlane", default=str(ROOT / "build" / "vlane" / "final.odb"))
    parser.add_argument("--levels", nargs="+", choices=sorted(LEVELS), default=["vlane", "runnel"])
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sdf", nargs="+", default=[], metavar="LEVEL=FILE",
                        help="simulate with this SDF, as OpenSTA writes it, instead of writing one")
    arguments = parser.parse_args()
    out = Path(os.path.abspath(arguments.out))
    given = {}
    for item in arguments.sdf:
        level, _, name = item.partition("=")
        if level not in LEVELS or not Path(name).is_file():
            raise CannotRun(f"--sdf {item} names no level and SDF file")
        given[level] = Path(os.path.abspath(name))
    print(f"scan_shift: shift a random pattern through every chain with test_mode and scan_en high, "
          f"with the {CORNER} corner's routed delays", flush=True)

    # Shift the lane alone, then the chip with the lane's netlist and delays in both instances
    started = time.monotonic()
    databases = {"runnel": Path(arguments.runnel), "vlane": Path(arguments.vlane)}
    needed = set(arguments.levels) | ({"vlane"} if "runnel" in arguments.levels else set())
    missing = [str(databases[level]) for level in sorted(needed) if not databases[level].is_file()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    timed = timed_paths()
    outputs = model_outputs()
    misses = []
    summaries = []
    lane = None
    if "vlane" not in arguments.levels:
        lane = prepare_level("vlane", databases["vlane"], out / "vlane", outputs, None)
    for level in ["vlane", "runnel"]:
        if level not in arguments.levels:
            continue
        found, summary, prepared = shift_level(level, databases[level], lane if level == "runnel" else None,
                                               out / level, arguments.seed, given.get(level), timed, outputs)
        misses += found
        summaries.append(summary)
        if level == "vlane":
            lane = prepared
    elapsed = f"{(time.monotonic() - started) / 60:.1f} min"
    if misses:
        total = sum(len(LEVELS[level]["chains"]) for level in arguments.levels)
        print(f"FAIL scan_shift: {len(misses)} misses in {total} chains ({elapsed}); first: {misses[0]}")
        return 1
    print(f"PASS scan_shift: {', '.join(summaries)}, no bit lost with {CORNER} corner delays ({elapsed})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL scan_shift: cannot run: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL scan_shift: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
