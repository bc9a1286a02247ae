# Cell count and area of a gate netlist

import argparse
import json
import re

BUFFERS = re.compile(r"^sg13g2_(buf|tiehi|tielo)")


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    return re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--macro", action="append", default=[])
args = parser.parse_args()

sizes = lef_sizes(args.lef)
stats = {"cells": 0, "area_um2": 0.0, "logic_cells": 0, "logic_area_um2": 0.0, "macros": 0, "macro_area_um2": 0.0}
for master, _ in instances(args.netlist):
    if master not in sizes or master == "module":
        continue
    area = sizes[master]
    if master in args.macro:
        stats["macros"] += 1
        stats["macro_area_um2"] += area
        continue
    stats["cells"] += 1
    stats["area_um2"] += area
    if not BUFFERS.match(master):
        stats["logic_cells"] += 1
        stats["logic_area_um2"] += area
print(json.dumps({key: round(value, 1) if isinstance(value, float) else value for key, value in stats.items()}, indent=1))
