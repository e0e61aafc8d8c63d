"""Macro clock-pin arrivals against the flops on their data paths, for the hand-over."""
import argparse
import statistics
import sys
from pathlib import Path

from clock_data import ROOT, CheckError, CoreClock, dump, shown, tree_database

SRAM_COUNT = 12


def chip_nominal(chip, pin):
    """A chip pin's arrival from its clock port, midway between the early and late derates."""
    root = chip.root(pin)
    _, root_late, root_early = chip.parent[root]
    _, _, late, early = chip.sinks[pin]
    return (late + early - root_late - root_early) / 2.0


def corner_rows(chip, lane, corner):
    """One row for each functional clock pin of each SRAM of both levels."""
    clock = CoreClock(chip, lane)
    for name, (buffers, fanout) in clock.trees.items():
        if buffers == 0:
            raise CheckError(f"no clock tree in the {name} (its sinks hang on one net of fanout {fanout})")
    rows = []

    # Chip macros, each pin from its own clock's port
    for macro_pin, (master, clocks, _, _) in sorted(chip.sinks.items()):
        if not master.startswith("RM_"):
            continue
        links = [(flop, direction) for pin, flop, direction in chip.neighbours if pin == macro_pin]
        if "core_clk" in clocks:
            arrival = clock.nominal(macro_pin)
            flops = [clock.nominal(flop) for flop, _ in links]
        else:
            arrival = chip_nominal(chip, macro_pin)
            flops = [chip_nominal(chip, flop) for flop, _ in links]
        rows.append((macro_pin, clocks[0], links, arrival, flops))

    # Lane macros, through each lane's clock pin
    for lane_pin in clock.lane_pins:
        instance = lane_pin.rsplit("/", 1)[0]
        for macro_pin, (master, clocks, _, _) in sorted(lane.sinks.items()):
            if not master.startswith("RM_"):
                continue
            links = [(f"{instance}/{flop}", direction) for pin, flop, direction in lane.neighbours if pin == macro_pin]
            rows.append((f"{instance}/{macro_pin}", clocks[0], links, clock.nominal(f"{instance}/{macro_pin}"),
                         [clock.nominal(flop) for flop, _ in links]))
    print(f"  {corner}: {len(rows)} macro clock pins")
    return rows


def table(rows, corner):
    """A reStructuredText table of one corner."""
    header = ["Macro", "Pin", "Clock", "Flops in", "Flops out", "Pin (ns)", "Flop mean (ns)", "Pin - mean (ns)"]
    body = []
    for macro_pin, clock_name, links, arrival, flops in rows:
        macro, pin = macro_pin.rsplit("/", 1)
        mean = statistics.fmean(flops)
        body.append([f"``{macro}``", pin, clock_name, str(sum(1 for _, d in links if d == "in")),
                     str(sum(1 for _, d in links if d == "out")), f"{arrival:.3f}", f"{mean:.3f}",
                     f"{arrival - mean:+.3f}"])
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [corner.capitalize() + " corner", "~" * (len(corner) + 7), "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runnel", help="chip database (default build/runnel/final.odb, else 7_cts.odb)")
    parser.add_argument("--vlane", help="lane database (default build/vlane/final.odb, else 7_cts.odb)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock"))
    parser.add_argument("--table", default=str(ROOT / "build" / "checks" / "macro_clock_table.rst"))
    arguments = parser.parse_args()
    print("macro_clock_table: SRAM clock pins against the flops on their address, data and read paths")
    try:
        chip_db = tree_database("runnel", arguments.runnel)
        lane_db = tree_database("vlane", arguments.vlane)
        sections, worst = [], (0.0, None, None)
        for corner in arguments.corners:
            chip = dump("runnel", chip_db, corner, Path(arguments.out))
            lane = dump("vlane", lane_db, corner, Path(arguments.out))
            rows = corner_rows(chip, lane, corner)

            # Check that every SRAM is listed and every pin has flops to compare with
            macros = {macro_pin.rsplit("/", 1)[0] for macro_pin, *_ in rows}
            if len(macros) != SRAM_COUNT:
                raise CheckError(f"{len(macros)} SRAMs found at {corner}, expected {SRAM_COUNT}")
            for macro_pin, _, links, _, flops in rows:
                if not links:
                    raise CheckError(f"{macro_pin} has no flop on its data paths at {corner}")
                if any(value != value for value in flops):
                    raise CheckError(f"a flop of {macro_pin} has no arrival at {corner}")
            for macro_pin, _, _, arrival, flops in rows:
                offset = arrival - statistics.fmean(flops)
                if abs(offset) >= abs(worst[0]):
                    worst = (offset, macro_pin, corner)
            sections.append(table(rows, corner))
    except CheckError as error:
        print(f"FAIL macro_clock_table: cannot run: {error}")
        return 1

    # Write the table
    title = "Macro clock arrivals"
    text = "\n".join([title, "=" * len(title), "",
                      "Arrivals are nominal, from each clock's pad, with the chip's databases "
                      f"{shown(chip_db)} and {shown(lane_db)}. The flops are those that "
                      "drive the macro's address, data and enable pins of that port, and those that take its "
                      "read data.", ""] + sections)
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text(text)
    print(text)
    print(f"PASS macro_clock_table: {SRAM_COUNT} SRAMs at {len(arguments.corners)} corners written to "
          f"{arguments.table}; largest offset {worst[0]:+.3f} ns ({worst[1]} at {worst[2]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL macro_clock_table: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
