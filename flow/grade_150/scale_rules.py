#!/usr/bin/env python3
"""Extraction rules with every capacitance scaled, for a flow that must see the load of sign-off's slow corner."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("rules", help="extraction rules to start from")
parser.add_argument("--capacitance", type=float, required=True, help="factor on coupling and ground capacitance")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Each DIST line holds spacing, coupling, ground and resistance; resistance tables hold no capacitance
scaled = 0
lines = []
table = ""
in_dist = False
with open(args.rules) as source:
    for line in source:
        words = line.split()
        if words[:1] == ["Metal"]:
            table = words[2] if len(words) > 2 else ""
        elif words[:1] == ["DIST"]:
            in_dist = True
        elif words[:2] == ["END", "DIST"]:
            in_dist = False
        elif in_dist and table != "RESOVER" and len(words) == 4:
            spacing, coupling, ground, resistance = (float(word) for word in words)
            line = f"{spacing:g} {coupling * args.capacitance:g} {ground * args.capacitance:g} {resistance:g}\n"
            scaled += 1
        lines.append(line)
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"scale rules: {scaled} rows of {args.rules} scaled by {args.capacitance} into {args.out}")
