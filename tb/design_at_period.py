#!/usr/bin/env python3
"""Design description with another clk_core period, for bench runs at a speed grade's clock."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design description to start from")
parser.add_argument("period", type=float, help="period of the first clock in ns")
parser.add_argument("--out", required=True, help="where to write the new description")
args = parser.parse_args()

# set the first clock's period and target, keep the rest
design = json.load(open(args.design))
clock = design["clocks"][0]
if clock["port"] != "clk_core":
    sys.exit(f"design_at_period: the first clock is {clock['port']}, not clk_core")
clock["period_ns"] = args.period
clock["target_ns"] = args.period
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"design_at_period: {args.out} runs clk_core at {args.period} ns")
