#!/usr/bin/env python3
"""Slack of the worst endpoints as the flow reads them, against sign-off's extraction."""
import argparse
import statistics

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("signoff", help="endpoint and slack on sign-off's extraction, worst first")
parser.add_argument("views", nargs="+", help="NAME=FILE, endpoint and slack as a flow view reads them")
args = parser.parse_args()


def slacks(path):
    found = {}
    with open(path) as source:
        for line in source:
            if line.strip():
                pin, value = line.split("\t")
                found[pin] = float(value)
    return found


reference = slacks(args.signoff)
ends = list(reference)
print(f"worst on sign-off's extraction: {reference[ends[0]]:+.3f} ns at {ends[0]}")
print(f"{'view':28s} {'endpoints':>9s} {'mean':>7s} {'median':>7s} {'most':>7s} {'least':>7s}   flow minus sign-off, ns")
for view in args.views:
    name, path = view.split("=", 1)
    other = slacks(path)
    for count in (20, 100, len(ends)):
        errors = [other[pin] - reference[pin] for pin in ends[:count]]
        print(f"{name:28s} {count:9d} {statistics.mean(errors):+7.3f} {statistics.median(errors):+7.3f} "
              f"{max(errors):+7.3f} {min(errors):+7.3f}")
