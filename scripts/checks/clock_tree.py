"""Core clock insertion delay and skew."""
import argparse
import statistics
import sys
from pathlib import Path

from clock_data import ROOT, CheckError, CoreClock, dump, tree_database

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
SRAM_LEAD_TARGET_NS = 0.1


def check_corner(chip, lane, corner):
    """Measure one corner and return its failures and figures."""
    clock = CoreClock(chip, lane)
    failures = []
    lane_flops = sum(1 for pin in clock.flops if any(pin.startswith(lane.rsplit("/", 1)[0] + "/")
                                                     for lane in clock.lane_pins))
    print(f"  {corner}: {len(clock.flops)} flops ({lane_flops} in {len(clock.lane_pins)} lanes) and "
          f"{len(clock.srams)} SRAM clock pins on core_clk")

    # Check that each level has a built tree
    for name, (buffers, fanout) in clock.trees.items():
        print(f"  {corner}: {name} clock network has {buffers} buffers and inverters, largest fanout {fanout}")
        if buffers == 0:
            failures.append(f"no clock tree in the {name} (its sinks hang on one net of fanout {fanout})")

    if clock.lane_latency:
        print(f"  {corner}: lane latency from its clock pin {clock.lane_latency[0]:.3f} (early) to "
              f"{clock.lane_latency[1]:.3f} ns (late)")

    # Insertion delay from the pad, latest arrival with on-chip variation
    sinks = clock.flops + clock.srams
    worst = max(sinks, key=lambda pin: clock.late[pin])
    insertion = clock.late[worst]
    print(f"  {corner}: insertion delay {insertion:.3f} ns at {worst} (limit {INSERTION_LIMIT_NS} ns)")
    if insertion > INSERTION_LIMIT_NS:
        failures.append(f"insertion delay {insertion:.3f} ns at {corner} over {INSERTION_LIMIT_NS} ns")

    # Skew between the latest and the earliest sink, common path credited
    skew, late_pin, early_pin, common = clock.skew()
    spread = max(clock.nominal(pin) for pin in sinks) - min(clock.nominal(pin) for pin in sinks)
    print(f"  {corner}: skew {skew:.3f} ns with variation, late {late_pin}, early {early_pin}, common to {common}")
    print(f"  {corner}: spread of nominal arrivals {spread:.3f} ns")
    if skew > SKEW_LIMIT_NS:
        failures.append(f"skew {skew:.3f} ns at {corner} over {SKEW_LIMIT_NS} ns")

    # SRAM clock pins against the flop mean, a design target that is reported only
    mean = statistics.fmean(clock.nominal(pin) for pin in clock.flops)
    spread_flops = max(abs(clock.nominal(pin) - mean) for pin in clock.flops)
    print(f"  {corner}: flop mean {mean:.3f} ns, flops within {spread_flops:.3f} ns of it")
    leads = sorted((mean - clock.nominal(pin), pin) for pin in clock.srams)
    for lead, pin in leads:
        print(f"  {corner}:   {pin:48s} {clock.nominal(pin):7.3f} ns, {-lead:+.3f} ns from the flop mean")
    lead, pin = leads[-1]
    verdict = "met" if lead <= SRAM_LEAD_TARGET_NS else "MISSED"
    print(f"  {corner}: design target {verdict}: SRAM pins at most {lead:.3f} ns ahead of the flop mean "
          f"({pin}), target {SRAM_LEAD_TARGET_NS} ns")
    return failures, insertion, skew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runnel", help="chip database (default build/runnel/final.odb, else 7_cts.odb)")
    parser.add_argument("--vlane", help="lane database (default build/vlane/final.odb, else 7_cts.odb)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock"))
    arguments = parser.parse_args()
    print("clock_tree: core clock from the core_clk pad to every flop and SRAM clock pin of both levels")
    try:
        chip_db = tree_database("runnel", arguments.runnel)
        lane_db = tree_database("vlane", arguments.vlane)
        failures, figures = [], []
        for corner in arguments.corners:
            chip = dump("runnel", chip_db, corner, Path(arguments.out))
            lane = dump("vlane", lane_db, corner, Path(arguments.out))
            corner_failures, insertion, skew = check_corner(chip, lane, corner)
            failures += corner_failures
            figures.append(f"{corner} insertion {insertion:.3f} ns, skew {skew:.3f} ns")
    except CheckError as error:
        print(f"FAIL clock_tree: cannot run: {error}")
        return 1
    summary = "; ".join(figures) + f" (limits {INSERTION_LIMIT_NS} and {SKEW_LIMIT_NS} ns)"
    if failures:
        for failure in failures:
            print(f"  miss: {failure}")
        absent = sorted({failure for failure in failures if failure.startswith("no clock tree")})
        if absent:
            summary = "; ".join(absent) + ", so the figures are not of a tree: " + summary
        print(f"FAIL clock_tree: {summary}")
        return 1
    print(f"PASS clock_tree: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL clock_tree: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
