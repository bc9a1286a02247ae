#!/usr/bin/env python3
# Testbench runs on a gate netlist

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "tools", "run_netlist_bench.sh")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def runs_of(design):
    """The bench's runs as (name, test, seed), from the design description's plusargs."""
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
        if "test" not in words:
            raise ValueError(f"a bench run without +test: {plusargs}")
        name = plusargs.lstrip("+").replace(" +", ",")
        runs.append((name, words["test"], words.get("seed", "1")))
    return runs


def run_one(args, name, test, seed):
    work = os.path.join(args.work, name.replace("=", "_").replace(",", "_").replace("+", ""))
    command = [RUNNER, "--netlist", args.netlist, "--design", args.design, "--work", work,
               "--test", test, "--seed", seed, "--threads", "1"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    figures = {}
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        with open(log) as lines:
            for line in lines:
                match = FIGURE.match(line)
                if match:
                    figures[match.group(1)] = int(match.group(2))
    passed = result.returncode == 0 and result.stdout.rstrip().endswith("netlist bench: PASS")
    return name, passed, figures, log


def main():
    parser = argparse.ArgumentParser(description="Run every bench run on a gate netlist and check its figures.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="the design description whose bench and runs are taken")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="FIGURE=VALUE",
                        help="a figure that the workload's run must print with this value")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.netlist = os.path.abspath(args.netlist)
    args.design = os.path.abspath(args.design)
    args.work = os.path.abspath(args.work)
    for path in (args.netlist, args.design):
        if not os.path.exists(path):
            print(f"netlist bench: no file {path}")
            print("netlist bench: FAIL")
            return 1
    with open(args.design) as source:
        design = json.load(source)
    try:
        runs = runs_of(design)
        expected = {figure: int(value) for figure, value in (entry.split("=", 1) for entry in args.expect)}
    except ValueError as error:
        print(f"netlist bench: {error}")
        print("netlist bench: FAIL")
        return 1

    # Run the bench's runs side by side
    print(f"netlist bench: {len(runs)} runs on {os.path.relpath(args.netlist, ROOT)}, {args.jobs} at a time", flush=True)
    failed = 0
    workload = None
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, figures, log in pool.map(lambda run: run_one(args, *run), runs):
            print(f"  {'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f", see {os.path.relpath(log, ROOT)}"),
                  flush=True)
            failed += 0 if passed else 1
            if name.startswith("test=workload") and workload is None:
                workload = figures

    # Check the workload's figures
    for figure, value in sorted(expected.items()):
        seen = None if workload is None else workload.get(figure)
        verdict = "PASS" if seen == value else "FAIL"
        print(f"  {verdict} workload {figure} {seen} (expected {value})")
        failed += 0 if verdict == "PASS" else 1
    print(f"netlist bench: {len(runs) + len(expected) - failed} passed, {failed} failed")
    print("netlist bench: " + ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
