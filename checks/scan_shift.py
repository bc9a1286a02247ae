#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")
PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CHAINS = 8
THREADS = 4


class Failure(Exception):
    pass


def step(text):
    print(f"scan shift: {text}", flush=True)


def run(command, log, cwd=None, timeout=3600):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}") from None
        except OSError as error:
            raise Failure(f"{command[0]} could not start: {error}") from None
    if result.returncode:
        with open(log) as source:
            tail = source.read().splitlines()[-15:]
        raise Failure(f"{os.path.basename(command[0])} exited {result.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - start


def chain_lengths(path):
    if not os.path.isfile(path):
        raise Failure(f"no scan report {path}")
    with open(path) as source:
        report = json.load(source)
    lengths = {entry["chain"]: entry["flops"] for entry in report.get("chains", [])}
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def cell_models(work, liberty):
    """Verilog models of the standard cells from their Liberty functions, plus the project's clock gate models."""
    if not os.path.isfile(liberty):
        raise Failure(f"no Liberty file {liberty}")
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        os.path.join(work, "models.log"))
    with open(models) as source:
        text = source.read()
    own = os.path.join(CHECKS, "scan_cells.v")
    with open(own) as source:
        gates = re.findall(r"^module\s+(\w+)", source.read(), re.M)
    for gate in gates:
        text = re.sub(rf"^module {gate}\b.*?^endmodule\n", "", text, flags=re.S | re.M)
    with open(models, "w") as out:
        out.write(text)
    return [models, own]


def chain_end(path, chain):
    with open(path) as source:
        report = json.load(source)
    return next(entry["last"] for entry in report["chains"] if entry["chain"] == chain)


def cut_chain(netlist, flop, copy):
    """Copy the netlist with one flop's scan input tied high, so that its chain is cut."""
    with open(netlist) as source:
        text = source.read()
    name = "\\" + flop.replace("\\", "") + " "
    start = text.find(name)
    if start < 0:
        raise Failure(f"no instance {flop} in {netlist}")
    end = text.find(";", start)
    instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b1)", text[start:end])
    if count != 1:
        raise Failure(f"{flop} has no scan input")
    with open(copy, "w") as out:
        out.write(text[:start] + instance + text[end:])


def build(work, netlist, liberty):
    for path in [netlist] + [os.path.join(PDK_REF, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    step(f"cell models from {os.path.basename(liberty)}")
    models = cell_models(work, liberty)
    sources = models + [os.path.join(PDK_REF, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    sources += [os.path.abspath(netlist), os.path.join(CHECKS, "scan_shift_tb.sv")]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    step(f"building {os.path.basename(netlist)} in Verilator with {THREADS} jobs")
    seconds = run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                   "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                   "--output-split", "20000", "--Mdir", objects, "-o", "scan_shift", *sources],
                  os.path.join(work, "build.log"))
    step(f"built in {seconds:.0f} s")
    return os.path.join(objects, "scan_shift")


def simulate(work, binary, lengths, seed, name):
    log = os.path.join(work, f"{name}.log")
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    step(f"{name}: shifting chains of {', '.join(str(n) for n in lengths)} flops (seed {seed})")
    try:
        run([binary, *plusargs, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, timeout=1800)
    except Failure as error:
        return False, str(error)
    with open(log) as source:
        lines = [line.rstrip() for line in source if line.startswith("scan shift:")]
    for line in lines:
        print("  " + line, flush=True)
    results = [line for line in lines if re.match(r"scan shift: chain \d+: \d+ flops", line)]
    if len(results) != CHAINS:
        return False, f"{len(results)} of {CHAINS} chain results in {log}"
    passed = lines[-1] == "scan shift: all chains PASS"
    return passed, "" if passed else lines[-1]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "3_place.v"))
    parser.add_argument("--scan-json", default=os.path.join(ROOT, "build", "flow", "3_2_stitch.json"))
    parser.add_argument("--liberty", default=os.path.join(PDK_REF, "sg13g2_stdcell", "lib",
                                                          "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also shift with each chain's length one flop off, which must fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    failures = []
    try:
        lengths = chain_lengths(args.scan_json)
        binary = build(args.work, args.netlist, args.liberty)
        passed, reason = simulate(args.work, binary, lengths, args.seed, "shift")
        if not passed:
            failures.append(reason)
        if args.self_test:
            flop = chain_end(args.scan_json, 3)
            cut = os.path.join(args.work, "cut_netlist.v")
            cut_chain(args.netlist, flop, cut)
            step("cut chain 3 at %s, whose scan input is tied high" % flop.replace("\\", ""))
            cut_work = os.path.join(args.work, "cut")
            os.makedirs(cut_work, exist_ok=True)
            passed, _ = simulate(cut_work, build(cut_work, cut, args.liberty), lengths, args.seed, "cut")
            step(f"cut chain: expected FAIL, got {'PASS' if passed else 'FAIL'}")
            if passed:
                failures.append("a netlist with a cut chain passed")
            for offset in (-1, 1):
                wrong = [length + offset for length in lengths]
                passed, _ = simulate(args.work, binary, wrong, args.seed, f"lengths{offset:+d}")
                step(f"lengths {offset:+d}: expected FAIL, got {'PASS' if passed else 'FAIL'}")
                if passed:
                    failures.append(f"a shift with lengths {offset:+d} passed")
    except Exception as error:  # a crash is a failed check, reported like any other
        failures.append(f"could not run: {type(error).__name__}: {error}")
    for failure in failures:
        step(failure)
    step(f"{time.time() - start:.0f} s")
    print("scan shift: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
