#!/usr/bin/env python3
"""Compare the multiplier cones of two synthesized netlists structurally."""

import argparse
import hashlib
import re
import sys

# Registers fed by the multipliers: the product bits that sign-off's rtl check leaves to random runs, since
# its proof needs the same multiplier structure on both sides
PRODUCT_REGISTERS = re.compile(r"^u_lane_\d+\.partial_(high|low)\[|^u_reduce\.(pq_high|pq_low|recip_ny|recip_y)\["
                               r"|^u_vector\.(rz|scale|z)_(high|low)\[")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(text):
    """Stop with status 2, which the make rule takes for a failed comparison rather than a mismatch."""
    print(text, file=sys.stderr)
    sys.exit(2)


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Cells by name, and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
    if not cells:
        fail(f"cones: no cells read from {path}")
    return cells, drivers


def is_register(master):
    return "dfrbp" in master or "dllr" in master or master.startswith("RM_")


class Cones:
    def __init__(self, path):
        self.cells, self.drivers = read_netlist(path)
        self.memo = {}

    def net_hash(self, net):
        """Structure of a net's cone up to registers and ports, free of net and gate names."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        driver = self.drivers.get(net)
        if driver is None:
            value = "in:" + net
        else:
            name, pin = driver
            master, connections = self.cells[name]
            if is_register(master):
                value = f"reg:{name}:{pin}"
            else:
                inputs = ",".join(f"{other}={self.net_hash(source)}" for other, source in sorted(connections.items())
                                  if other != pin)
                value = hashlib.sha256(f"{master}.{pin}({inputs})".encode()).hexdigest()
        self.memo[net] = value
        return value

    def product_cones(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            register = name.split("$")[0]
            if is_register(master) and PRODUCT_REGISTERS.search(register) and "D" in connections:
                found[register] = self.net_hash(connections["D"])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(1000000)
    base = Cones(args.base).product_cones()
    patched = Cones(args.patched).product_cones()
    if not base:
        fail(f"cones: no product register in {args.base}")
    missing = sorted(set(base) ^ set(patched))
    differing = sorted(name for name in set(base) & set(patched) if base[name] != patched[name])
    with open(args.report, "w") as report:
        report.write(f"# Multiplier cones of {args.patched} against {args.base}, by eco/metal/cones.py\n")
        report.write(f"product registers: {len(base)} in the base, {len(patched)} patched\n")
        report.write(f"in one netlist only: {len(missing)}\n")
        report.write(f"cones that differ: {len(differing)}\n")
        for name in (missing + differing)[:40]:
            report.write(f"  {name}\n")
        match = not missing and not differing
        report.write(f"verdict: {'the cones match, files.synth is the resynthesized netlist' if match else 'the cones differ, files.synth is release 1.1 with the patch'}\n")
    with open(args.report) as report:
        print(report.read(), end="")
    return 0 if match else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        fail(f"cones: {type(error).__name__}: {error}")
