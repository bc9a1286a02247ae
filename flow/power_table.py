#!/usr/bin/env python3
"""Power by unit and kind, from flow/power_breakdown.tcl's table of a sign-off power folder."""

import argparse
import json
import re
import sys
from collections import defaultdict

KINDS = ["clock", "register_clock", "register_data", "logic", "sram"]
HEADINGS = {
    "clock": "clock buffers and gates",
    "register_clock": "register clock pins",
    "register_data": "register data",
    "logic": "logic",
    "sram": "SRAMs",
}


def read_breakdown(path):
    """Sum the table's power in mW by unit and kind."""
    power = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "kind", "unit", "total_w", "clock_only_w"]:
            sys.exit(f"power table: unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power table: line {number} of {path} has {len(fields)} fields")
            name, cell, kind, unit, total, clock_only = fields
            total = float(total) * 1e3
            clock_only = float(clock_only) * 1e3
            unit = re.sub(r"^u_lane_[0-9]+$", "u_lane", unit)
            if kind == "register":
                power[unit]["register_clock"] += clock_only
                power[unit]["register_data"] += total - clock_only
                registers[unit] += 1
            elif kind in ("clock", "logic", "sram"):
                power[unit][kind] += total
            else:
                sys.exit(f"power table: line {number} of {path} has kind {kind}")
    return power, registers


def read_duties(activity_path, pins):
    """Take the high share of each named pin from sign-off's activity file."""
    wanted = {pin.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"): pin for pin in pins}
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(activity_path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match and match.group(1) in wanted:
                duties[wanted[match.group(1)]] = float(match.group(3))
    missing = [pin for pin in pins if pin not in duties]
    if missing:
        sys.exit(f"power table: no activity for {', '.join(missing)} in {activity_path}")
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdown", help="table written by flow/power_breakdown.tcl")
    parser.add_argument("--report", help="sign-off's report.json of the same folder, for its power figures")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for the busy shares")
    parser.add_argument("--busy", action="append", default=[], metavar="UNIT=PIN",
                        help="a pin whose high share is the unit's busy share")
    parser.add_argument("--json", help="write the sums here as well")
    args = parser.parse_args()

    print("power table: reading", args.breakdown)
    power, registers = read_breakdown(args.breakdown)
    busy = {}
    if args.busy:
        if not args.activity:
            sys.exit("power table: --busy needs --activity")
        pairs = [entry.split("=", 1) for entry in args.busy]
        duties = read_duties(args.activity, [pin for _, pin in pairs])
        busy = {unit: duties[pin] for unit, pin in pairs}

    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    width = max(len(unit) for unit in units + ["total"])
    print(f"{'unit':<{width}} " + " ".join(f"{kind:>14}" for kind in KINDS) + f" {'total':>9} {'flops':>6} {'busy':>6}")
    totals = defaultdict(float)
    for unit in units:
        row = power[unit]
        for kind in KINDS:
            totals[kind] += row[kind]
        share = f"{100 * busy[unit]:5.1f}%" if unit in busy else "     -"
        print(f"{unit:<{width}} " + " ".join(f"{row[kind]:14.3f}" for kind in KINDS)
              + f" {sum(row.values()):9.3f} {registers[unit]:6d} {share}")
    print(f"{'total':<{width}} " + " ".join(f"{totals[kind]:14.3f}" for kind in KINDS)
          + f" {sum(totals.values()):9.3f} {sum(registers.values()):6d}")
    print("columns in mW: " + ", ".join(f"{kind} = {HEADINGS[kind]}" for kind in KINDS))

    figures = {}
    if args.report:
        with open(args.report) as report:
            data = json.load(report)
        figures = {key: value for key, value in data.get("figures", {}).items() if key.endswith("power_mw")}
        if "power_mw" not in figures:
            sys.exit(f"power table: no power_mw in {args.report}")
        print("sign-off figures: " + ", ".join(f"{key} {value:.3f}" for key, value in sorted(figures.items())))
        difference = sum(totals.values()) - figures["power_mw"]
        print(f"table total against power_mw: {difference:+.3f} mW")
        if abs(difference) > 0.01 * figures["power_mw"]:
            sys.exit("power table: the table's total is more than 1% from sign-off's power_mw")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"units": {unit: dict(power[unit]) for unit in units}, "flops": registers,
                       "busy": busy, "figures": figures}, out, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
