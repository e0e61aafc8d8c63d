#!/usr/bin/env python3
"""Antenna ratios of a GDS with the metal and gates inside its macros"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Edits that make the kit's deck count a diode only from the metal that joins it
# The kit's deck gives a net its diode at every layer once any diffusion joins the net, even where only a
# higher metal joins it. Each edit must match exactly as often as listed, or the check cannot run.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


# Write the strict copy of the deck into the work folder
def write_deck(out):
    source = DECKS / "antenna.drc"
    if not source.is_file():
        fail(f"cannot run: no antenna deck at {source}")
    text = source.read_text()
    for old, new, count in DECK_EDITS:
        found = text.count(old)
        if found != count:
            fail(f"cannot run: the kit's deck has '{old}' {found} times, expected {count}")
        text = text.replace(old, new)

    # Point the deck at the kit's rule values, since the copy lies outside the kit
    text, lines = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{DECKS}'", text)
    if lines != 1:
        fail(f"cannot run: the kit's deck sets script_dir {lines} times, expected 1")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


# Cumulative ratio that each rule of the deck judges
RULE_RATIOS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
               "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
               "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
               "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
               "Ant.d_TopVia2": "sum_v1_tv2"}


# Read each marker of the report as its rule, the centre of its box and its ratios
def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        points = []
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            polygon = re.match(r"\s*polygon:\s*\((.*)\)\s*$", text)
            ratio = re.match(r"\s*\[#(\w+)\]\s*float:\s*(\S+)\s*$", text)
            if polygon:
                for pair in polygon.group(1).replace(")/(", ";").split(";"):
                    x, y = pair.split(",")
                    points.append((float(x), float(y)))
            elif ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            else:
                fail(f"cannot read a value of a marker of rule {rule} in {report}: {text}")
        if not points:
            fail(f"cannot read the polygon of a marker of rule {rule} in {report}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        markers.append({"rule": rule, "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
                        "ratios": ratios})
    return rules, markers


# Group the markers by net, which the deck marks with one set of layer ratios at each of its gates
def group_nets(markers):
    nets = {}
    for marker in markers:
        key = tuple(sorted((name, value) for name, value in marker["ratios"].items() if not name.startswith("sum_")))
        net = nets.setdefault(key, {"rules": [], "gates": set(), "ratios": {}})
        net["ratios"].update(marker["ratios"])
        if marker["rule"] not in net["rules"]:
            net["rules"].append(marker["rule"])
        net["gates"].add((round(marker["x"], 3), round(marker["y"], 3)))
    return list(nets.values())


# Name the instance under each gate, and the signal pin of that instance nearest to it, from a database
def name_gates(odb, points, out):
    listing = out / "gates.txt"
    listing.write_text("".join(f"{x} {y}\n" for x, y in points))
    script = out / "name_gates.tcl"
    script.write_text(f"""read_db {odb}
set block [ord::get_db_block]
set handle [open {listing}]
foreach line [split [string trim [read $handle]] "\\n"] {{
  lassign $line x y
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set found 0
  foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    if {{$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]}} continue
    if {{[string match *fill* [[$inst getMaster] getName]]}} continue
    set best ""
    set best_distance 1e30
    foreach iterm [$inst getITerms] {{
      if {{![$iterm isInputSignal] || [$iterm getNet] eq "NULL"}} continue
      lassign [$iterm getAvgXY] ok ix iy
      if {{!$ok}} continue
      set distance [expr {{hypot($ix - $px, $iy - $py)}}]
      if {{$distance < $best_distance}} {{
        set best_distance $distance
        set best "[[$iterm getMTerm] getName] on net [[$iterm getNet] getName]"
      }}
    }}
    puts "GATE $x $y in [$inst getName] ([[$inst getMaster] getName]), nearest input pin $best"
    set found 1
    break
  }}
  if {{!$found}} {{
    puts "GATE $x $y under no instance"
  }}
}}
""")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    names = {}
    for line in result.stdout.splitlines():
        if line.startswith("GATE "):
            fields = line.split()
            names[(float(fields[1]), float(fields[2]))] = " ".join(fields[3:])
    if result.returncode != 0 or len(names) != len(points):
        fail(f"cannot name the gates from {odb}: openroad exited with {result.returncode}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", required=True, help="top cell of the layout")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--odb", help="database of the layout, to name the instances under the marked gates")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the layout breaks a rule")
    arguments = parser.parse_args()

    # Give the deck whole paths, since it reads its report path from the layout's folder
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(arguments.gds).resolve()
    if not gds.is_file():
        fail(f"cannot run: no layout at {gds}")
    deck = write_deck(out)

    # Run the deck
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    report.unlink(missing_ok=True)
    print(f"antenna_gds: {gds} ({arguments.top}) with {arguments.threads} threads, log {log}", flush=True)
    start = time.time()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    if status != 0 or not report.is_file() or "ERROR" in log.read_text():
        fail(f"cannot run: klayout exited with {status} after {minutes:.1f} min, see {log}")
    if "Executing rule Ant.i" not in log.read_text():
        fail(f"cannot run: the deck did not reach its last rule, see {log}")

    # Count the markers of each rule
    rules, markers = read_report(report)
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"cannot run: the report {report} has no cumulative metal rule")
    counts = {}
    for marker in markers:
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
    nets = group_nets(markers)
    names = {}
    if arguments.odb and nets:
        names = name_gates(Path(arguments.odb).resolve(), sorted(set().union(*[net["gates"] for net in nets])), out)

    # Print each net at its first broken rule, with its ratio there and its worst ratio
    for net in sorted(nets, key=lambda net: -max(net["ratios"].values(), default=0)):
        first = net["rules"][0]
        ratio = net["ratios"].get(RULE_RATIOS.get(first, ""), float("nan"))
        worst = max((net["ratios"].get(RULE_RATIOS[rule], 0) for rule in net["rules"] if rule in RULE_RATIOS),
                    default=float("nan"))
        print(f"  net of {len(net['gates'])} marked gates: {first} ratio {ratio:.1f}, worst {worst:.1f}, "
              f"{len(net['rules'])} rules")
        for x, y in sorted(net["gates"]):
            print(f"    gate at {x:.3f} {y:.3f} um {names.get((x, y), '')}".rstrip())
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
    summary = f"{len(nets)} nets, {len(markers)} markers ({listed}), {minutes:.1f} min"

    # Judge the result
    broken = bool(markers)
    if arguments.expect_fail:
        if broken:
            print(f"PASS antenna_gds: the doctored layout {gds.name} breaks the rules: {summary}")
            return 0
        print(f"FAIL antenna_gds: the doctored layout {gds.name} breaks no rule: {summary}")
        return 1
    if broken:
        print(f"FAIL antenna_gds: {gds.name}: {summary}")
        return 1
    print(f"PASS antenna_gds: {gds.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
