"""Output group bounce of the pads that the chip carries."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIMIT_V = 0.4
CORNERS = ["slow", "typ", "fast"]
SIDES = ["south", "east", "north", "west"]
OUTPUT_GROUP = re.compile(r"out_(data\[\d+\]|valid|start|clk_fwd)$")


class CheckError(Exception):
    """A check that cannot run."""


def read_pad_list(path):
    if not path.is_file():
        raise CheckError(f"pad list {path} does not exist")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in ("pin", "side", "instance", "master", "port", "direction")
                   if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"pad list {path} lacks the columns {', '.join(missing)}")
        rows = sorted(reader, key=lambda row: int(row["pin"]))
    if not rows:
        raise CheckError(f"pad list {path} holds no pads")
    return rows


def side_layout(rows, side):
    """The outputs of the group, the I/O supply pads and the other pads of one side, as the results list them."""
    pads = [row for row in rows if row["side"] == side]
    outputs = [row for row in pads if row["direction"] == "output" and OUTPUT_GROUP.match(row["port"])]
    grouped = [row["instance"] for row in outputs]
    return outputs, {
        "outputs": [row["port"] for row in outputs],
        "iovdd_pads": [row["instance"] for row in pads if row["master"] == "sg13g2_IOPadIOVdd"],
        "iovss_pads": [row["instance"] for row in pads if row["master"] == "sg13g2_IOPadIOVss"],
        "other_pads": [[row["instance"], row["master"]] for row in pads if row["instance"] not in grouped],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pad-list", default=str(ROOT / "build" / "runnel" / "pad_list.csv"),
                        help="pad list of the chip as built, whose master column names each output pad's cell")
    parser.add_argument("--results", default=str(ROOT / "build" / "sso" / "sso.json"), help="results of make sso")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    arguments = parser.parse_args()
    print(f"output_bounce: bounce at the quiet outputs of each side against {LIMIT_V} V, with the chip's output pads")

    try:
        pad_list = Path(arguments.pad_list)
        results_path = Path(arguments.results)
        rows = read_pad_list(pad_list)
        if not results_path.is_file():
            raise CheckError(f"no results in {results_path}; run make sso")
        results = json.loads(results_path.read_text())
        for key in ("groups", "bounce", "setup"):
            if key not in results:
                raise CheckError(f"{results_path} has no {key} section")
        nominal = results["setup"]["package_nH"]
        print(f"  pad list {pad_list}, results {results_path} ({results.get('date', 'undated')}, "
              f"{nominal:g} nH a supply pad)")

        # Hold the results to the chip's pad order
        judged = []
        for side in SIDES:
            outputs, layout = side_layout(rows, side)
            simulated = results["groups"].get(side)
            if simulated is None:
                raise CheckError(f"the results have no {side} side")
            for key, value in layout.items():
                if simulated.get(key, []) != value:
                    raise CheckError(f"{side}: the results were made from other {key.replace('_', ' ')} than "
                                     f"the pad list has; run make sso")
            if not outputs:
                print(f"  {side}: no output of the group")
                continue
            masters = sorted({row["master"] for row in outputs})
            if len(masters) != 1:
                raise CheckError(f"{side}: the output pads are of more than one cell ({', '.join(masters)}), "
                                 f"which the simulation does not cover")
            judged.append((side, masters[0]))

        # Compare each side's worst reading with the budget
        over = []
        for side, master in judged:
            for corner in arguments.corners:
                found = [row for row in results["bounce"] if row["group"] == side and row["pad"] == master
                         and row["corner"] == corner and row["inductance_nH"] == nominal]
                if len(found) != 1:
                    raise CheckError(f"the results hold {len(found)} readings of {side} {master} {corner}")
                row = found[0]
                low = max(edge["low_victim_V"] for edge in row["edges"].values())
                high = max(edge["high_victim_V"] for edge in row["edges"].values())
                worst = max(low, high)
                verdict = "over" if worst > LIMIT_V else "within"
                print(f"  {side} {corner} {master}: low victim {low:.3f} V, high victim {high:.3f} V, {verdict}")
                if worst > LIMIT_V:
                    over.append(f"{side} {corner} {worst:.2f} V")
    except CheckError as error:
        print(f"FAIL output_bounce: cannot run: {error}")
        return 1

    count = len(judged) * len(arguments.corners)
    if over:
        print(f"FAIL output_bounce: {len(over)} of {count} sides and corners over {LIMIT_V} V at {nominal:g} nH "
              f"a supply pad: {', '.join(over)}")
        return 1
    print(f"PASS output_bounce: {count} sides and corners within {LIMIT_V} V at {nominal:g} nH a supply pad")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL output_bounce: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
