"""Simultaneous switching of the output group."""
import argparse
import concurrent.futures
import csv
import datetime
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PAD_NETLIST = KIT / "libs.ref" / "sg13g2_io" / "spice" / "sg13g2_io.spi"
LIBERTY = KIT / "libs.ref" / "sg13g2_io" / "lib"
MODELS = KIT / "libs.tech" / "ngspice" / "models"
SPICEINIT = KIT / "libs.tech" / "ngspice" / ".spiceinit"

# Corners of the kit's I/O Liberty files
CORNERS = {
    "slow": {"liberty": "sg13g2_io_slow_1p08V_3p0V_125C", "mos": "mos_ss", "res": "res_wcs",
             "temperature": 125, "vdd": 1.08, "iovdd": 3.0},
    "typ": {"liberty": "sg13g2_io_typ_1p2V_3p3V_25C", "mos": "mos_tt", "res": "res_typ",
            "temperature": 25, "vdd": 1.2, "iovdd": 3.3},
    "fast": {"liberty": "sg13g2_io_fast_1p32V_3p6V_m40C", "mos": "mos_ff", "res": "res_bcs",
             "temperature": -40, "vdd": 1.32, "iovdd": 3.6},
}
CANDIDATES = ["sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA"]
LIBERTY_ONLY = ["sg13g2_IOPadOut4mA"]

# Board, package and stimulus
LOAD_PF = 10.0
PACKAGE_NH = 5.0
# A 2 mm gold bond wire of 25 um has about 0.1 ohm, and the lead adds little.
PACKAGE_OHM = 0.1
INPUT_DRIVER_OHM = 50.0
CORE_LOAD_FF = 10.0
INPUT_SLEW_NS = 0.1
EDGE_AT_NS = 1.0
WINDOW_NS = 25.0
STEP_NS = 0.01
LIMIT_V = 0.4
LIBERTY_TOLERANCE = 0.10

# Inductance search
SEARCH_LOWEST_NH = 0.1
SEARCH_HIGHEST_NH = 20.0
SEARCH_RATIO = 1.03

# Case run again with every pad cell on its own, against the merged cells
ONE_BY_ONE = ("south", "sg13g2_IOPadOut30mA", "typ", "fall")
ONE_BY_ONE_TOLERANCE_V = 0.001

OUTPUT_GROUP = re.compile(r"out_(data\[\d+\]|valid|start|clk_fwd)$")
SUPPLY_MASTERS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SIDES = ["south", "east", "north", "west"]
PAD_COLUMNS = ["pin", "side", "instance", "master", "port", "direction"]
SIMULATION_TIMEOUT_S = 900


class SetupError(Exception):
    """A run that cannot go on."""


def log(text):
    print(f"sso: {text}", flush=True)


# Pad list
def read_pad_list(path):
    """Rows of the pad list, checked for the columns and values that the decks use."""
    if not path.is_file():
        raise SetupError(f"pad list {path} does not exist")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in PAD_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SetupError(f"pad list {path} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise SetupError(f"pad list {path} holds no pads")
    for row in rows:
        if row["side"] not in SIDES:
            raise SetupError(f"pad list: pin {row['pin']} has side {row['side']!r}")
        if row["direction"] not in ("input", "output", "supply"):
            raise SetupError(f"pad list: pin {row['pin']} has direction {row['direction']!r}")
        if row["direction"] == "supply" and row["master"] not in SUPPLY_MASTERS:
            raise SetupError(f"pad list: supply pin {row['pin']} is a {row['master']}")
    return sorted(rows, key=lambda row: int(row["pin"]))


def pad_groups(rows):
    """Each side with outputs of the group, and the whole ring, with their pads and victims."""
    groups = {}
    for name in SIDES + ["ring"]:
        pads = [row for row in rows if name == "ring" or row["side"] == name]
        outputs = [row for row in pads if row["direction"] == "output" and OUTPUT_GROUP.match(row["port"])]
        group = {
            "pads": pads,
            "outputs": outputs,
            "iovdd": [row for row in pads if row["master"] == "sg13g2_IOPadIOVdd"],
            "iovss": [row for row in pads if row["master"] == "sg13g2_IOPadIOVss"],
        }
        if not outputs:
            groups[name] = group
            continue
        if not group["iovdd"] or not group["iovss"]:
            raise SetupError(f"{name}: outputs without an IOVDD and an IOVSS pad")

        # Take the first two data lines in pin order as the victims
        data = [row for row in outputs if row["port"].startswith("out_data[")]
        if len(data) < 2 or len(outputs) < 3:
            raise SetupError(f"{name}: fewer than two data lines beside a switching one")
        group["low"], group["high"] = data[0], data[1]
        group["switching"] = [row for row in outputs if row not in (data[0], data[1])]
        groups[name] = group
    return groups


def group_summary(group):
    grouped = [row["instance"] for row in group["outputs"]]
    summary = {
        "pads": len(group["pads"]),
        "outputs": [row["port"] for row in group["outputs"]],
        "iovdd_pads": [row["instance"] for row in group["iovdd"]],
        "iovss_pads": [row["instance"] for row in group["iovss"]],
        "other_pads": [[row["instance"], row["master"]] for row in group["pads"] if row["instance"] not in grouped],
    }
    if group["outputs"]:
        summary.update({"switching": len(group["switching"]), "low_victim": group["low"]["port"],
                        "high_victim": group["high"]["port"]})
    return summary


# Liberty
def liberty_tables(path, cell):
    """Delay and transition tables of the cell's pad pin."""
    text = path.read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SetupError(f"{path.name} has no cell {cell}")
    end = text.find(" cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin = body.find("pin (pad)")
    if pin < 0:
        raise SetupError(f"{path.name}: {cell} has no pin pad")
    tables = {}
    for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                          r"\s*values\s*\((.*?)\);", body[pin:], re.S)
        if not match:
            raise SetupError(f"{path.name}: {cell} has no {kind} table")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        tables[kind] = (slews, loads, values)
    return tables


def liberty_header(path):
    """Thresholds of the Liberty file, in percent."""
    text = path.read_text()
    header = {}
    for name in ("input_threshold_pct_rise", "output_threshold_pct_rise", "slew_lower_threshold_pct_rise",
                 "slew_upper_threshold_pct_rise", "slew_derate_from_library"):
        match = re.search(name + r"\s*:\s*([\d.]+)", text)
        if not match:
            raise SetupError(f"{path.name} has no {name}")
        header[name] = float(match.group(1))
    return header


def interpolate(table, slew, load):
    """Bilinear value of a table inside its index."""
    slews, loads, values = table

    def bracket(index, value):
        for position in range(len(index) - 1):
            if index[position] <= value <= index[position + 1]:
                return position, (value - index[position]) / (index[position + 1] - index[position])
        raise SetupError(f"{value} lies outside the table index {index}")

    row, x = bracket(slews, slew)
    column, y = bracket(loads, load)
    return ((1 - x) * (1 - y) * values[row][column] + x * (1 - y) * values[row + 1][column]
            + (1 - x) * y * values[row][column + 1] + x * y * values[row + 1][column + 1])


# Kit netlist
def read_netlist(path):
    """Subcircuits of the kit's pad netlist: ports and instances."""
    if not path.is_file():
        raise SetupError(f"the kit's pad netlist {path} does not exist")
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    library = {}
    current = None
    for line in lines:
        tokens = line.split()
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = tokens[1]
            library[current] = ([token for token in tokens[2:] if "=" not in token], [])
        elif keyword == ".ends":
            current = None
        elif current and keyword.startswith("x"):
            words = [token for token in tokens[1:] if "=" not in token]
            parameters = tuple(token for token in tokens[1:] if "=" in token)
            library[current][1].append((tokens[0], tuple(words[:-1]), words[-1], parameters))
        elif current:
            raise SetupError(f"unexpected line in {current} of the pad netlist: {line}")
    return library


def flatten(library, master, connections, prefix):
    """Leaf devices of one pad cell, with its ports connected and inner nodes named by path."""
    ports, instances = library[master]
    devices = []
    for name, nodes, child, parameters in instances:
        label = re.sub(r"\W", "_", name[1:])
        mapped = tuple(connections[node] if node in connections else node if node.endswith("!")
                       else f"{prefix}_{node}" for node in nodes)
        if child in library:
            child_ports = library[child][0]
            if len(child_ports) != len(mapped):
                raise SetupError(f"{name} in {master} connects {len(mapped)} nodes to {child}")
            devices += flatten(library, child, dict(zip(child_ports, mapped)), f"{prefix}_{label}")
        else:
            devices.append((f"{prefix}_{label}", mapped, child, parameters))
    return devices


def length(text):
    """Metres from a length such as 1.26um."""
    match = re.fullmatch(r"([\d.eE+-]+)(um|u|n|nm)?", text)
    if not match:
        raise SetupError(f"cannot read the length {text}")
    scale = {"um": 1e-6, "u": 1e-6, "n": 1e-9, "nm": 1e-9, None: 1.0}[match.group(2)]
    return float(match.group(1)) * scale


def multiplier(model, parameters, count):
    """Instance parameters that make one leaf device stand for count equal ones in parallel."""
    if count == 1:
        return ""
    names = {parameter.split("=")[0].lower() for parameter in parameters}
    if "m" in names:
        raise SetupError(f"{model} already carries a multiplier")
    if model in ("sg13_hv_nmos", "sg13_hv_pmos", "sg13_lv_nmos", "sg13_lv_pmos", "rppd"):
        return f"m={count}"
    if model in ("dantenna", "dpantenna"):
        # The diode subcircuits take no multiplier, so their area, perimeter and corner count are scaled
        values = dict(parameter.split("=") for parameter in parameters)
        l, w = length(values["l"]), length(values["w"])
        return f"DEV_A={count * l * w / 1e-12:.6g} DEV_P={count * (l + w) / 0.5e-6:.6g} DEV_C={4 * count}"
    raise SetupError(f"no multiplier for the leaf device {model}")


def merged_cell(library, master, connections, prefix, count):
    """Netlist lines of count equal pad cells on the same nodes, with equal devices merged into one."""
    if master not in library:
        raise SetupError(f"the kit's pad netlist has no {master}")
    groups = {}
    for name, nodes, model, parameters in flatten(library, master, connections, prefix):
        groups.setdefault((nodes, model, parameters), []).append(name)
    lines = []
    for (nodes, model, parameters), names in groups.items():
        extra = multiplier(model, parameters, len(names) * count)
        lines.append(f"X{names[0]} {' '.join(nodes)} {model} {' '.join(parameters)} {extra}".rstrip())
    return lines


# Decks
def deck_header(title, corner, diodes):
    values = CORNERS[corner]
    return [
        f"* {title}",
        f".lib {MODELS / 'cornerMOShv.lib'} {values['mos']}",
        f".lib {MODELS / 'cornerMOSlv.lib'} {values['mos']}",
        f".lib {MODELS / 'cornerRES.lib'} {values['res']}",
        f".include {diodes}",
        ".global sub!",
        f".temp {values['temperature']}",
        "",
        "* Ideal core supply, board I/O supply and substrate",
        f"Vvdd vdd 0 {values['vdd']}",
        f"Vboard_iovdd board_iovdd 0 {values['iovdd']}",
        "Vsubstrate sub! 0 0",
    ]


def ramp(vdd, rising):
    """Core-side stimulus: one full ramp whose 10-90% time is the input slew."""
    full = INPUT_SLEW_NS / 0.8
    low, high = (0, vdd) if rising else (vdd, 0)
    return f"pwl(0 {low} {EDGE_AT_NS}n {low} {EDGE_AT_NS + full:.4f}n {high})"


def control(measures, stop_ns):
    # Stop half a step after the last reading, since ngspice 45 can fail on a last step of about 1e-23 s at a
    # stop time of whole nanoseconds
    lines = ["", ".control", "set num_threads=1", f"tran {STEP_NS}n {stop_ns + STEP_NS / 2:.4f}n"]
    lines += [f"meas tran {name} {text}" for name, text in measures]
    lines += [f"echo RESULT {name} $&{name}" for name, _ in measures]
    lines += ["quit", ".endc", ".end"]
    return lines


def liberty_deck(library, master, corner, diodes):
    """One pad on ideal supplies into 10 pF, a rising and then a falling edge."""
    values = CORNERS[corner]
    vdd, iovdd = values["vdd"], values["iovdd"]
    full = INPUT_SLEW_NS / 0.8
    fall_at = EDGE_AT_NS + 30
    lines = deck_header(f"{master} into {LOAD_PF:g} pF on ideal supplies, {corner} corner", corner, diodes)
    lines += ["Viovss iovss 0 0", "Viovdd iovdd board_iovdd 0", "",
              "* Pad and load"]
    lines += merged_cell(library, master, {"vss": "0", "vdd": "vdd", "iovss": "iovss", "iovdd": "iovdd",
                                           "c2p": "c2p", "pad": "pad"}, "pad", 1)
    lines += [f"Cload pad 0 {LOAD_PF}p",
              f"Vc2p c2p 0 pwl(0 0 {EDGE_AT_NS}n 0 {EDGE_AT_NS + full:.4f}n {vdd} {fall_at}n {vdd} "
              f"{fall_at + full:.4f}n 0)"]
    measures = [
        ("core_rise", f"when v(c2p)={vdd / 2} rise=1"),
        ("pad_rise", f"when v(pad)={iovdd / 2} rise=1"),
        ("rise_low", f"when v(pad)={iovdd * 0.1} rise=1"),
        ("rise_high", f"when v(pad)={iovdd * 0.9} rise=1"),
        ("core_fall", f"when v(c2p)={vdd / 2} fall=1"),
        ("pad_fall", f"when v(pad)={iovdd / 2} fall=1"),
        ("fall_high", f"when v(pad)={iovdd * 0.9} fall=1"),
        ("fall_low", f"when v(pad)={iovdd * 0.1} fall=1"),
    ]
    return lines + control(measures, fall_at + 30)


def pad_nodes(kind, name):
    """Signal nodes of one class of pad cells."""
    if kind == "input":
        return {"p2c": f"p2c_{name}", "pad": f"pad_{name}"}
    if kind == "output":
        return {"c2p": f"c2p_{name}", "pad": f"pad_{name}"}
    return {}


def pad_classes(group, master):
    """Pad cells of a group by cell and state: name, cell, kind, state and pad list rows."""
    classes = [("switch", master, "output", "switch", group["switching"]),
               ("low", master, "output", "low", [group["low"]]),
               ("high", master, "output", "high", [group["high"]])]
    grouped = set(id(row) for row in group["outputs"])
    others = {}
    for row in group["pads"]:
        if id(row) in grouped:
            continue
        kind = row["direction"]
        key = (row["master"], kind)
        others.setdefault(key, []).append(row)
    for (cell, kind), rows in sorted(others.items()):
        name = re.sub(r"\W", "_", cell.replace("sg13g2_IOPad", "").lower()) + ("_in" if kind == "input" else "")
        state = "low" if kind in ("output", "input") else "supply"
        classes.append((name, cell, kind, state, rows))
    return classes


def bounce_deck(library, group, master, corner, inductance_nh, edge, diodes, one_by_one=False):
    """A side or the ring on its own I/O supply pads, every output but the victims switching on one edge."""
    values = CORNERS[corner]
    vdd, iovdd = values["vdd"], values["iovdd"]
    rising = edge == "rise"
    lines = deck_header(f"Output group bounce, {master}, {corner} corner, {edge} edge, "
                        f"{inductance_nh:g} nH a supply pad", corner, diodes)
    if one_by_one:
        lines.append(f".include {PAD_NETLIST}")

    # Package path of each I/O supply pad
    lines += ["", "* Package path of each I/O supply pad"]
    for row in group["iovdd"]:
        lines += [f"R{row['instance']} iovdd {row['instance']}_lead {PACKAGE_OHM}",
                  f"L{row['instance']} {row['instance']}_lead board_iovdd {inductance_nh}n"]
    for row in group["iovss"]:
        lines += [f"R{row['instance']} iovss {row['instance']}_lead {PACKAGE_OHM}",
                  f"L{row['instance']} {row['instance']}_lead 0 {inductance_nh}n"]

    # Pad cells on the on-die rails, with their board loads and drivers
    rails = {"vss": "0", "vdd": "vdd", "iovss": "iovss", "iovdd": "iovdd"}
    lines += ["", "* Pad cells on the on-die I/O rails"]
    for name, cell, kind, state, rows in pad_classes(group, master):
        lines.append(f"* {name}: {len(rows)} x {cell}")
        count = len(rows)
        if one_by_one:
            ports = library[cell][0]
            for row in rows:
                nodes = dict(rails, **pad_nodes(kind, row["instance"]))
                lines.append(f"X{row['instance']} {' '.join(nodes[port] for port in ports)} {cell}")
                lines += stimulus(kind, state, row["instance"], 1, vdd, rising)
        else:
            lines += merged_cell(library, cell, dict(rails, **pad_nodes(kind, name)), name, count)
            lines += stimulus(kind, state, name, count, vdd, rising)

    # Readings at the victims' pads and on the rails
    switch = group["switching"][0]["instance"] if one_by_one else "switch"
    low = group["low"]["instance"] if one_by_one else "low"
    high = group["high"]["instance"] if one_by_one else "high"
    start, stop = EDGE_AT_NS, EDGE_AT_NS + WINDOW_NS
    window = f"from={start}n to={stop}n"
    measures = [
        ("low_peak", f"max v(pad_{low}) {window}"),
        ("low_dip", f"min v(pad_{low}) {window}"),
        ("high_dip", f"min v(pad_{high}) {window}"),
        ("high_peak", f"max v(pad_{high}) {window}"),
        ("iovss_peak", f"max v(iovss) {window}"),
        ("iovdd_dip", f"min v(iovdd) {window}"),
        ("core_edge", f"when v(c2p_{switch})={vdd / 2} {'rise' if rising else 'fall'}=1"),
        ("pad_edge", f"when v(pad_{switch})={iovdd / 2} {'rise' if rising else 'fall'}=1"),
    ]
    return lines + control(measures, stop)


def stimulus(kind, state, name, count, vdd, rising):
    """Board load and core drive of a class of pad cells."""
    if kind == "input":
        return [f"R{name} pad_{name} 0 {INPUT_DRIVER_OHM / count:.6g}",
                f"C{name} p2c_{name} 0 {CORE_LOAD_FF * count:.6g}f"]
    if kind != "output":
        return []
    level = {"low": "0", "high": f"{vdd}"}.get(state)
    drive = ramp(vdd, rising) if state == "switch" else level
    return [f"C{name} pad_{name} 0 {LOAD_PF * count:.6g}p", f"V{name} c2p_{name} 0 {drive}"]


# Runs
class Simulator:
    """Runs decks in the build folder, at most a given number at a time."""

    def __init__(self, folder, jobs):
        self.folder = folder
        self.slots = threading.Semaphore(jobs)
        self.lock = threading.Lock()
        self.count = 0
        self.seconds = 0.0

    def run(self, name, lines):
        deck = self.folder / f"{name}.sp"
        deck.write_text("\n".join(lines) + "\n")
        environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
        with self.slots:
            started = time.monotonic()
            try:
                result = subprocess.run(["ngspice", "-b", deck.name], cwd=self.folder, capture_output=True,
                                        text=True, errors="replace", env=environment, timeout=SIMULATION_TIMEOUT_S)
            except FileNotFoundError:
                raise SetupError("ngspice is not installed")
            except subprocess.TimeoutExpired:
                raise SetupError(f"{deck.name} ran past {SIMULATION_TIMEOUT_S} s")
            elapsed = time.monotonic() - started
        (self.folder / f"{name}.log").write_text(result.stdout + result.stderr)
        with self.lock:
            self.count += 1
            self.seconds += elapsed

        # Read every measure, and stop on any that is missing or failed
        expected = [line.split()[2] for line in lines if line.startswith("meas tran ")]
        found = dict(re.findall(r"^RESULT (\w+) (\S+)$", result.stdout, re.M))
        problems = [line for line in (result.stdout + result.stderr).splitlines()
                    if re.search(r"aborted|Timestep too small|fatal error|failed!", line)]
        missing = [name for name in expected if name not in found]
        if problems or missing:
            raise SetupError(f"{deck.name}: {problems[0].strip() if problems else 'no value for ' + ', '.join(missing)}"
                             f" (see {self.folder / (name + '.log')})")
        try:
            return {key: float(value) for key, value in found.items()}, elapsed
        except ValueError:
            raise SetupError(f"{deck.name}: unreadable value in {found}")


def liberty_check(simulator, library, diodes, progress):
    """Delay and edge of each candidate on ideal supplies against the kit's Liberty at 10 pF."""
    rows = []
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        for corner in CORNERS:
            for master in CANDIDATES:
                lines = liberty_deck(library, master, corner, diodes)
                jobs.append((corner, master, pool.submit(simulator.run, f"liberty_{corner}_{master}", lines)))
        for corner, master, job in jobs:
            found, elapsed = job.result()
            path = LIBERTY / f"{CORNERS[corner]['liberty']}.lib"
            tables = liberty_tables(path, master)
            simulated = {
                "rise_delay": found["pad_rise"] - found["core_rise"],
                "rise_edge": found["rise_high"] - found["rise_low"],
                "fall_delay": found["pad_fall"] - found["core_fall"],
                "fall_edge": found["fall_low"] - found["fall_high"],
            }
            kit = {
                "rise_delay": interpolate(tables["cell_rise"], INPUT_SLEW_NS, LOAD_PF),
                "rise_edge": interpolate(tables["rise_transition"], INPUT_SLEW_NS, LOAD_PF),
                "fall_delay": interpolate(tables["cell_fall"], INPUT_SLEW_NS, LOAD_PF),
                "fall_edge": interpolate(tables["fall_transition"], INPUT_SLEW_NS, LOAD_PF),
            }
            for measure in simulated:
                value = simulated[measure] * 1e9
                difference = value / kit[measure] - 1
                rows.append({"corner": corner, "pad": master, "measure": measure, "simulated_ns": round(value, 3),
                             "liberty_ns": round(kit[measure], 3), "difference": round(difference, 4)})
            progress(f"Liberty check {corner} {short(master)}: "
                     + ", ".join(f"{measure.replace('_', ' ')} {simulated[measure] * 1e9:.3f} ns against "
                                 f"{kit[measure]:.3f}" for measure in simulated) + f" ({elapsed:.0f} s)")
    return rows


def short(master):
    return master.replace("sg13g2_IOPadOut", "")


def bounce(simulator, library, groups, name, master, corner, inductance_nh, diodes):
    """Readings of both edges of one group, with the figure that counts against the budget."""
    iovdd = CORNERS[corner]["iovdd"]
    readings = {}
    for edge in ("rise", "fall"):
        lines = bounce_deck(library, groups[name], master, corner, inductance_nh, edge, diodes)
        found, elapsed = simulator.run(f"bounce_{name}_{short(master)}_{corner}_{edge}_{inductance_nh:.4g}nH", lines)
        readings[edge] = {
            "low_victim_V": round(found["low_peak"], 4),
            "high_victim_V": round(iovdd - found["high_dip"], 4),
            "low_victim_below_V": round(-found["low_dip"], 4),
            "high_victim_above_V": round(found["high_peak"] - iovdd, 4),
            "iovss_rail_V": round(found["iovss_peak"], 4),
            "iovdd_rail_V": round(iovdd - found["iovdd_dip"], 4),
            "switching_delay_ns": round((found["pad_edge"] - found["core_edge"]) * 1e9, 3),
            "seconds": round(elapsed, 1),
        }
    worst = max(max(reading["low_victim_V"], reading["high_victim_V"]) for reading in readings.values())
    return {"group": name, "pad": master, "corner": corner, "inductance_nH": inductance_nh, "edges": readings,
            "worst_V": worst}


def compare_one_by_one(separate, merged, edge, progress):
    """Readings of the run with separate pad cells against those of the merged cells."""
    found, elapsed = separate
    iovdd = CORNERS[merged["corner"]]["iovdd"]
    reading = merged["edges"][edge]
    pairs = {"low_victim_V": found["low_peak"], "high_victim_V": iovdd - found["high_dip"],
             "iovss_rail_V": found["iovss_peak"], "iovdd_rail_V": iovdd - found["iovdd_dip"]}
    difference = max(abs(value - reading[key]) for key, value in pairs.items())
    progress(f"{merged['group']} {short(merged['pad'])} {merged['corner']} {edge} with every pad cell on its own: "
             f"readings within {1000 * difference:.3f} mV of the merged cells, {elapsed:.0f} s against "
             f"{reading['seconds']:.0f} s")
    if difference > ONE_BY_ONE_TOLERANCE_V:
        raise SetupError(f"the merged pad cells differ from separate ones by {1000 * difference:.1f} mV")
    return {"group": merged["group"], "pad": merged["pad"], "corner": merged["corner"], "edge": edge,
            "difference_V": difference, "seconds": round(elapsed, 1), "merged_seconds": reading["seconds"]}


def search_inductance(simulator, library, groups, name, master, corner, diodes, start, progress):
    """The largest package inductance per supply pad at which the group stays within the budget."""
    tried = {start["inductance_nH"]: start["worst_V"]}

    def measure(inductance):
        result = bounce(simulator, library, groups, name, master, corner, inductance, diodes)
        tried[inductance] = result["worst_V"]
        progress(f"search {name} {short(master)} {corner}: {inductance:.3f} nH gives {result['worst_V']:.3f} V")
        return result["worst_V"]

    # Bracket the budget by halving or doubling from the nominal inductance
    low, high = None, None
    inductance = start["inductance_nH"]
    if start["worst_V"] <= LIMIT_V:
        low = inductance
        while high is None and inductance < SEARCH_HIGHEST_NH:
            inductance = min(inductance * 2, SEARCH_HIGHEST_NH)
            if measure(inductance) <= LIMIT_V:
                low = inductance
            else:
                high = inductance
        if high is None:
            return {"group": name, "pad": master, "corner": corner, "inductance_nH": low, "bound": "above",
                    "tried": sorted(tried.items())}
    else:
        high = inductance
        while low is None and inductance > SEARCH_LOWEST_NH:
            inductance = max(inductance / 2, SEARCH_LOWEST_NH)
            if measure(inductance) <= LIMIT_V:
                low = inductance
            else:
                high = inductance
        if low is None:
            return {"group": name, "pad": master, "corner": corner, "inductance_nH": high, "bound": "below",
                    "tried": sorted(tried.items())}

    # Close in on the budget by interpolation in log-log, kept inside the bracket
    while high / low > SEARCH_RATIO:
        fraction = math.log(LIMIT_V / tried[low]) / math.log(tried[high] / tried[low]) \
            if tried[high] > tried[low] > 0 else 0.5
        fraction = min(max(fraction, 0.1), 0.9)
        inductance = low * (high / low) ** fraction
        if measure(inductance) <= LIMIT_V:
            low = inductance
        else:
            high = inductance
    return {"group": name, "pad": master, "corner": corner, "inductance_nH": round(low, 3), "bound": "met",
            "next_failing_nH": round(high, 3), "tried": sorted(tried.items())}


# Report
def text_report(results):
    """Short tables of the results."""
    lines = [f"Generated by make sso (scripts/sso/simulate.py) from {results['source']}. Do not edit by hand.", ""]
    lines.append("Liberty check: one pad on ideal supplies into 10 pF, input slew 0.1 ns (ns)")
    lines.append(f"{'corner':6} {'pad':5} {'measure':11} {'ngspice':>8} {'Liberty':>8} {'diff':>7}")
    for row in results["liberty_check"]:
        lines.append(f"{row['corner']:6} {short(row['pad']):5} {row['measure']:11} {row['simulated_ns']:8.3f} "
                     f"{row['liberty_ns']:8.3f} {100 * row['difference']:+6.1f}%")
    lines += ["", "Liberty only, 10 pF and input slew 0.1 ns (ns)"]
    for row in results["liberty_only"]:
        lines.append(f"{row['corner']:6} {short(row['pad']):5} delay rise {row['rise_delay_ns']:.2f} fall "
                     f"{row['fall_delay_ns']:.2f}, edge rise {row['rise_edge_ns']:.2f} fall {row['fall_edge_ns']:.2f}")
    row = results["one_by_one"]
    lines += ["", f"Merged pad cells against every cell on its own, {row['group']} {short(row['pad'])} {row['corner']} "
              f"{row['edge']}: readings within {1000 * row['difference_V']:.3f} mV, {row['seconds']:.0f} s against "
              f"{row['merged_seconds']:.0f} s"]
    lines += ["", f"Bounce at the victims at {PACKAGE_NH:g} nH and {PACKAGE_OHM:g} ohm a supply pad (V): "
              "low victim above board ground, high victim below the I/O supply, rising and falling edge"]
    lines.append("the on-die rails, IOVSS above board ground falling and IOVDD below the supply rising, and the "
                 "ringing of the victims, low below ground and high above the supply, either edge")
    lines.append(f"{'pad':5} {'corner':6} {'group':6} {'low/rise':>8} {'low/fall':>8} {'high/rise':>9} "
                 f"{'high/fall':>9} {'worst':>6} {'IOVSS':>6} {'IOVDD':>6} {'below':>6} {'above':>6}")
    for row in results["bounce"]:
        edges = row["edges"]
        below = max(edge["low_victim_below_V"] for edge in edges.values())
        above = max(edge["high_victim_above_V"] for edge in edges.values())
        lines.append(f"{short(row['pad']):5} {row['corner']:6} {row['group']:6} "
                     f"{edges['rise']['low_victim_V']:8.3f} {edges['fall']['low_victim_V']:8.3f} "
                     f"{edges['rise']['high_victim_V']:9.3f} {edges['fall']['high_victim_V']:9.3f} "
                     f"{row['worst_V']:6.3f} {edges['fall']['iovss_rail_V']:6.3f} {edges['rise']['iovdd_rail_V']:6.3f} "
                     f"{below:6.3f} {above:6.3f}" + ("  over" if row["worst_V"] > LIMIT_V else ""))
    lines += ["", f"Inductance per supply pad at which the group meets {LIMIT_V} V (nH)"]
    for row in results["inductance"]:
        text = {"met": f"{row['inductance_nH']:.2f} (fails at {row.get('next_failing_nH', 0):.2f})",
                "above": f"above {row['inductance_nH']:.1f}", "below": f"below {row['inductance_nH']:.2f}"}
        lines.append(f"{short(row['pad']):5} {row['corner']:6} {row['group']:6} {text[row['bound']]}")
    return "\n".join(lines) + "\n"


BLOCKS = ["Liberty comparison", "bounce tables", "inductance table"]


def rst_blocks(results):
    """The document's tables of the results, in the blocks that it holds."""
    def table(header, rows, title=""):
        lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines + [""]

    # Liberty check
    corners = {"slow": "slow", "typ": "typical", "fast": "fast"}
    check = {(row["corner"], row["pad"], row["measure"]): row for row in results["liberty_check"]}
    rows = []
    for corner in CORNERS:
        for master in CANDIDATES:
            cells = [corners[corner], master]
            for measure in ("rise_delay", "fall_delay", "rise_edge", "fall_edge"):
                row = check[(corner, master, measure)]
                cells.append(f"{row['simulated_ns']:.2f} and {row['liberty_ns']:.2f} "
                             f"({100 * row['difference']:+.1f}%)")
            rows.append(cells)
    liberty = table(["Corner", "Pad", "Rising delay (ns)", "Falling delay (ns)", "Rising edge (ns)",
                     "Falling edge (ns)"], rows)

    # Bounce of each pad
    names = {"south": "South", "east": "East", "north": "North", "ring": "Whole ring"}
    bounce = []
    for master in CANDIDATES:
        rows = []
        for row in results["bounce"]:
            if row["pad"] == master:
                edges = row["edges"]
                rows.append([names[row["group"]], corners[row["corner"]],
                             f"{edges['fall']['low_victim_V']:.2f} and {edges['rise']['low_victim_V']:.2f}",
                             f"{edges['rise']['high_victim_V']:.2f} and {edges['fall']['high_victim_V']:.2f}",
                             "yes" if row["worst_V"] <= LIMIT_V else "no"])
        bounce += table(["Group", "Corner", "Low victim, falling and rising edge (V)",
                         "High victim, rising and falling edge (V)", f"Within {LIMIT_V} V"], rows,
                        f"{master}, {PACKAGE_NH:g} nH a supply pad")

    # Inductance at the budget
    found = {(row["group"], row["pad"], row["corner"]): row for row in results["inductance"]}
    pads = [master for master in CANDIDATES if any(row["pad"] == master for row in results["inductance"])]
    rows = []
    for group in names:
        cells = [names[group]]
        for master in pads:
            for corner in CORNERS:
                row = found.get((group, master, corner))
                if row is not None:
                    cells.append({"met": f"{row['inductance_nH']:.2f}", "above": f"over {row['inductance_nH']:.0f}",
                                  "below": f"under {row['inductance_nH']:.1f}"}[row["bound"]])
        if len(cells) > 1:
            rows.append(cells)
    inductance = table(["Group"] + [f"{short(master).replace('mA', ' mA')}, {corners[corner]} (nH)"
                                    for master in pads for corner in CORNERS], rows)

    blocks = {}
    for title, lines in zip(BLOCKS, (liberty, bounce, inductance)):
        blocks[title] = "\n".join([f".. Generated by make sso (scripts/sso/simulate.py), {title}, from "
                                   f"{results['source']}. Do not edit by hand.", ""] + lines
                                  + [f".. End of the generated {title}"])
    return blocks


def write_document(path, blocks):
    """Replace the generated blocks of a document with the tables."""
    text = path.read_text()
    for title, block in blocks.items():
        begin = f".. Generated by make sso (scripts/sso/simulate.py), {title}"
        end = f".. End of the generated {title}"
        if text.count(begin) != 1 or text.count(end) != 1:
            raise SetupError(f"{path} has no single generated block of the {title}")
        head, rest = text.split(begin, 1)
        _, tail = rest.split(end, 1)
        text = head + block + tail
    path.write_text(text)
    log(f"replaced the generated tables of {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pad-list", default=str(ROOT / "build" / "runnel" / "pad_list.csv"))
    parser.add_argument("--out", default=str(ROOT / "build" / "sso"))
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time")
    parser.add_argument("--search", nargs="*", default=CANDIDATES, help="pads whose inductance is searched")
    parser.add_argument("--run", help="the run that built the pad list, named in the generated files")
    parser.add_argument("--document", help="reStructuredText file whose generated blocks are replaced")
    arguments = parser.parse_args()
    started = time.monotonic()
    pad_list = Path(arguments.pad_list).resolve()
    out = Path(os.path.abspath(arguments.out))
    decks = out / "decks"
    print(f"sso: simultaneous switching of the output group, pad list {pad_list}", flush=True)
    if pad_list.is_relative_to(ROOT):
        source = str(pad_list.relative_to(ROOT))
    else:
        source = str(pad_list)
    if arguments.run:
        source = f"the pad list of {arguments.run}"

    # Remove the results of an earlier run, so that no check reads them after a failure
    out.mkdir(parents=True, exist_ok=True)
    for name in ("sso.json", "sso.txt", "sso_tables.rst"):
        (out / name).unlink(missing_ok=True)

    try:
        rows = read_pad_list(pad_list)
        groups = pad_groups(rows)
        for path in [PAD_NETLIST, SPICEINIT, MODELS / "diodes.lib"] + \
                [LIBERTY / f"{values['liberty']}.lib" for values in CORNERS.values()]:
            if not path.is_file():
                raise SetupError(f"the kit's file {path} does not exist")
        if shutil.which("ngspice") is None:
            raise SetupError("ngspice is not installed")
        for corner, values in CORNERS.items():
            header = liberty_header(LIBERTY / f"{values['liberty']}.lib")
            log(f"{values['liberty']}: thresholds {header['input_threshold_pct_rise']:g}% in, "
                f"{header['output_threshold_pct_rise']:g}% out, slew {header['slew_lower_threshold_pct_rise']:g} "
                f"to {header['slew_upper_threshold_pct_rise']:g}%, derate {header['slew_derate_from_library']:g}")
            if (header["input_threshold_pct_rise"], header["output_threshold_pct_rise"],
                    header["slew_lower_threshold_pct_rise"], header["slew_upper_threshold_pct_rise"],
                    header["slew_derate_from_library"]) != (50, 50, 10, 90, 1):
                raise SetupError(f"{values['liberty']} measures at other thresholds than the decks")

        # Copy the kit's set-up for the run
        # The copy of the diode models sets the antenna diodes' transit time of 0.7 us to zero. With it ngspice 45
        # cuts its time step below 1e-20 s and stops or crawls, and these diodes conduct forward only through a
        # series resistance of kilo-ohms, so their stored charge does not act within nanoseconds.
        shutil.rmtree(decks, ignore_errors=True)
        decks.mkdir(parents=True)
        shutil.copy(SPICEINIT, decks / ".spiceinit")
        text = (MODELS / "diodes.lib").read_text()
        text, changed = re.subn(r"(?im)^(\.model\s+(darea|dperim)\s+D\s*\(.*?)\btt=[\d.eE+-]+", r"\1tt=0", text)
        if changed != 2:
            raise SetupError(f"the kit's diodes.lib has {changed} antenna diode transit times, not 2")
        diodes = decks / "diodes.lib"
        diodes.write_text(text)
        library = read_netlist(PAD_NETLIST)

        for name, group in groups.items():
            if group["outputs"]:
                log(f"{name}: {len(group['pads'])} pads, {len(group['outputs'])} outputs of the group "
                    f"({len(group['switching'])} switching, victims {group['low']['port']} low and "
                    f"{group['high']['port']} high), {len(group['iovdd'])} IOVDD and {len(group['iovss'])} IOVSS pads")
            else:
                log(f"{name}: no output of the group, not simulated on its own")
        simulator = Simulator(decks, arguments.jobs)
        progress_lock = threading.Lock()

        def progress(text):
            with progress_lock:
                log(f"[{time.monotonic() - started:5.0f} s] {text}")

        # Check the set-up against the Liberty on ideal supplies
        check = liberty_check(simulator, library, diodes, progress)
        misses = [row for row in check if abs(row["difference"]) > LIBERTY_TOLERANCE]
        liberty_only = []
        for corner, values in CORNERS.items():
            for master in LIBERTY_ONLY:
                tables = liberty_tables(LIBERTY / f"{values['liberty']}.lib", master)
                liberty_only.append({"corner": corner, "pad": master, **{
                    f"{key}_ns": round(interpolate(tables[table], INPUT_SLEW_NS, LOAD_PF), 3)
                    for key, table in (("rise_delay", "cell_rise"), ("fall_delay", "cell_fall"),
                                       ("rise_edge", "rise_transition"), ("fall_edge", "fall_transition"))}})
        if misses:
            for row in misses:
                log(f"Liberty check misses {100 * LIBERTY_TOLERANCE:.0f}%: {row}")
            raise SetupError(f"{len(misses)} of {len(check)} Liberty comparisons miss {100 * LIBERTY_TOLERANCE:.0f}%")
        log(f"Liberty check: {len(check)} comparisons within {100 * LIBERTY_TOLERANCE:.0f}%, largest "
            f"{100 * max(abs(row['difference']) for row in check):.1f}%")

        # Bounce of every group, pad and corner at the nominal inductance
        # One case also runs with every pad cell on its own, which must give the readings of the merged cells.
        simulated = [name for name, group in groups.items() if group["outputs"]]
        cases = [(master, corner, name) for master in CANDIDATES for corner in CORNERS for name in simulated]
        with concurrent.futures.ThreadPoolExecutor(max_workers=2 * arguments.jobs) as pool:
            check_side, check_pad, check_corner, check_edge = ONE_BY_ONE
            separate = pool.submit(simulator.run, f"one_by_one_{check_side}_{short(check_pad)}_{check_corner}_"
                                   f"{check_edge}", bounce_deck(library, groups[check_side], check_pad, check_corner,
                                                                PACKAGE_NH, check_edge, diodes, one_by_one=True))
            futures = {pool.submit(bounce, simulator, library, groups, name, master, corner, PACKAGE_NH, diodes):
                       (master, corner, name) for master, corner, name in cases}
            nominal = {}
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                nominal[futures[future]] = result
                edges = result["edges"]
                progress(f"bounce {result['group']} {short(result['pad'])} {result['corner']}: low victim "
                         f"{edges['fall']['low_victim_V']:.3f} V falling, high victim "
                         f"{edges['rise']['high_victim_V']:.3f} V rising, worst {result['worst_V']:.3f} V "
                         f"({len(nominal)} of {len(cases)})")
            bounce_rows = [nominal[case] for case in cases]
            one_by_one = compare_one_by_one(separate.result(), nominal[(check_pad, check_corner, check_side)],
                                            check_edge, progress)

        # Search the inductance at which each group meets the budget
        searches = [(master, corner, name) for master in arguments.search for corner in CORNERS for name in simulated]
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(searches) or 1) as pool:
            futures = {case: pool.submit(search_inductance, simulator, library, groups, case[2], case[0], case[1],
                                         diodes, nominal[case], progress) for case in searches}
            inductance_rows = [futures[case].result() for case in searches]
    except SetupError as error:
        print(f"FAIL sso: {error}", flush=True)
        return 1

    # Write the results
    results = {
        "command": "make sso",
        "pad_list": str(pad_list),
        "source": source,
        "pad_list_sha256": hashlib.sha256(pad_list.read_bytes()).hexdigest(),
        "date": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "ngspice": subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout.split("\n")[1].strip("* "),
        "limit_V": LIMIT_V,
        "setup": {"load_pF": LOAD_PF, "package_nH": PACKAGE_NH, "package_ohm": PACKAGE_OHM,
                  "input_driver_ohm": INPUT_DRIVER_OHM, "input_slew_ns": INPUT_SLEW_NS, "window_ns": WINDOW_NS,
                  "corners": CORNERS},
        "groups": {name: group_summary(group) for name, group in groups.items()},
        "liberty_check": check,
        "liberty_only": liberty_only,
        "one_by_one": one_by_one,
        "bounce": bounce_rows,
        "inductance": inductance_rows,
        "simulations": simulator.count,
        "simulation_seconds": round(simulator.seconds),
        "elapsed_seconds": round(time.monotonic() - started),
    }
    (out / "sso.json").write_text(json.dumps(results, indent=1) + "\n")
    (out / "sso.txt").write_text(text_report(results))
    blocks = rst_blocks(results)
    (out / "sso_tables.rst").write_text("\n\n".join(blocks.values()) + "\n")
    if arguments.document:
        try:
            write_document(Path(arguments.document), blocks)
        except SetupError as error:
            print(f"FAIL sso: {error}", flush=True)
            return 1
    print(text_report(results), end="")
    over = [row for row in bounce_rows if row["worst_V"] > LIMIT_V]
    print(f"sso: {simulator.count} ngspice runs, {simulator.seconds:.0f} s of simulation, "
          f"{time.monotonic() - started:.0f} s in all; {len(over)} of {len(bounce_rows)} cases over {LIMIT_V} V")
    print(f"sso: results in {out / 'sso.json'}, {out / 'sso.txt'} and {out / 'sso_tables.rst'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL sso: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
