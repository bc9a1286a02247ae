#!/usr/bin/env python3
"""Apply the metal revision's patch to release 1.1's synthesized netlist."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import is_register, read_netlist  # noqa: E402

# The patch's flop keeps its spare name, as in the layout, and takes a plain flop of synthesis on the core clock
REGISTER_NET = "metal_unconverged"
REGISTER_MASTER = "sg13g2_dfrbpq_1"
REGISTER_CLOCK = "clk_core"
SPARE = re.compile(r"^spare_g\d+_(\w+?)_\d+$")
# Taps whose cone has more inputs than this are taken at the register that they feed
TRUTH_INPUTS = 16
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")


def tcl_values(path, names):
    """Each named list of a Tcl settings file, element by element."""
    script = f"source {{{path}}}\n" + "".join(f"foreach element ${name} {{ puts \"{name}\\t$element\" }}\n"
                                              for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60, check=False)
    if result.returncode:
        sys.exit(f"synth patch: tclsh could not read {path}: {result.stderr.strip()[:200]}")
    values = {name: [] for name in names}
    for line in result.stdout.splitlines():
        name, _, element = line.partition("\t")
        values[name].append(element)
    for name in names:
        if not values[name]:
            sys.exit(f"synth patch: {path} sets no {name}")
    return values


def cell_functions(path):
    """Output functions of the library's cells, as Python expressions over their input pins."""
    with open(path) as handle:
        text = handle.read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;"
                               r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


class Logic:
    """A netlist's combinational cones, evaluated on every input pattern at once, one bit a pattern."""

    def __init__(self, path, functions):
        self.cells, self.drivers = read_netlist(path)
        self.functions = functions
        self.loads = {}
        for name, (_, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.drivers.get(net) != (name, pin):
                    self.loads.setdefault(net, []).append((name, pin))

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        driver = self.drivers.get(net)
        if driver is None or is_register(self.cells[driver[0]][0]) or driver[1] not in self.functions.get(
                self.cells[driver[0]][0], {}):
            return {net}
        found = set()
        for pin, source in self.cells[driver[0]][1].items():
            if pin != driver[1]:
                found |= self.support(source, seen)
        return found

    def truth(self, net, inputs):
        """The net's value on all 2^n patterns of the ordered inputs, as an integer."""
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        values = {}
        for index, name in enumerate(inputs):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[name] = pattern

        def value(name):
            if name in values:
                return values[name]
            cell, pin = self.drivers[name]
            master, connections = self.cells[cell]
            expression = self.functions[master][pin]
            local = {other: value(source) for other, source in connections.items()
                     if other != pin and re.search(rf"\b{other}\b", expression)}
            values[name] = eval(expression, {}, local) & mask  # noqa: S307
            return values[name]

        return value(net)


def match_tap(base, synth, net, inverters):
    """The synthesized netlist's net with the same function as the base layout's, inverted if need be."""
    inputs = sorted(base.support(net))
    if len(inputs) > TRUTH_INPUTS:
        for cell, pin in base.loads.get(net, []):
            if is_register(base.cells[cell][0]) and pin == "D" and cell in synth.cells:
                return synth.cells[cell][1]["D"], f"the D input of {cell}"
        sys.exit(f"synth patch: tap {net} has {len(inputs)} inputs and feeds no register of the netlist")
    wanted = base.truth(net, inputs)
    mask = (1 << (1 << len(inputs))) - 1
    candidates = [net]
    driver = base.drivers.get(net)
    if driver:
        candidates += list(synth.cells.get(driver[0], (None, {}))[1].values())
    for candidate in list(candidates):
        if candidate in synth.drivers:
            candidates += list(synth.cells[synth.drivers[candidate][0]][1].values())
    found = {}
    for candidate in dict.fromkeys(candidates):
        if (candidate in synth.drivers or candidate in inputs) and sorted(synth.support(candidate)) == inputs:
            found[candidate] = synth.truth(candidate, inputs)
    for candidate, truth in found.items():
        if truth == wanted:
            return candidate, "same function"
    for candidate, truth in found.items():
        if truth == wanted ^ mask:
            inverted = f"metal_inverse_{len(inverters)}"
            inverters.append((candidate, inverted))
            return inverted, f"inverse of {candidate}"
    sys.exit(f"synth patch: no net of the netlist has the function of tap {net}")


def verilog_name(name):
    """A layout name with escaped brackets as a Verilog identifier."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def find_instance(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(name))}\s*\(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"synth patch: no instance {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the metal revision's settings, with the patch")
    parser.add_argument("--flow-settings", default="flow/settings.tcl", help="the spare cells' masters")
    parser.add_argument("--layout", required=True, help="release 1.1's final netlist, whose nets the taps name")
    parser.add_argument("--netlist", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = tcl_values(args.settings, ["patch_taps", "patch_pins"])
    spares = tcl_values(args.flow_settings, ["spare_cells"])["spare_cells"]
    masters = {spares[index]: spares[index + 1] for index in range(0, len(spares), 3)}
    taps = patch["patch_taps"]
    pins = patch["patch_pins"]
    functions = cell_functions(LIBERTY)
    sys.setrecursionlimit(1000000)
    base = Logic(args.layout, functions)
    synth = Logic(args.netlist, functions)
    with open(args.netlist) as handle:
        text = handle.read()

    # The spare flop keeps its name; its output is the new register's
    flop = next(pins[index] for index in range(0, len(pins), 3)
                if SPARE.match(pins[index]) and SPARE.match(pins[index]).group(1) == "flop")
    flop_output = base.cells[flop][1]["Q"]

    # Find each tap's signal in the synthesized netlist by its function over the same registers
    inverters = []
    nets = {}
    for index in range(0, len(taps), 3):
        signal, root = taps[index], taps[index + 1].replace("\\", "")
        if root == flop_output:
            nets[signal] = REGISTER_NET
            continue
        nets[signal], how = match_tap(base, synth, root, inverters)
        print(f"synth patch: tap {signal}: {root} -> {nets[signal]} ({how})")

    # Collect the new cells' pins, and move the pins of existing cells
    new_cells = {}
    wires = [inverted for _, inverted in inverters]
    for index in range(0, len(pins), 3):
        cell, pin, net = pins[index:index + 3]
        net = nets[net[1:]] if net.startswith("@") else net
        if net not in synth.drivers and net not in synth.loads and net != REGISTER_NET and net not in wires:
            wires.append(net)
        spare = SPARE.match(cell)
        if spare:
            master = REGISTER_MASTER if cell == flop else masters[spare.group(1)]
            new_cells.setdefault(cell, [master, {}])[1][pin] = net
        else:
            match = find_instance(text, cell)
            body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({verilog_name(net)})", match.group(0))
            if count != 1:
                sys.exit(f"synth patch: {cell} has no single pin {pin}")
            text = text[:match.start()] + body + text[match.end():]
    new_cells[flop][1]["CLK"] = REGISTER_CLOCK
    new_cells[flop][1]["Q"] = REGISTER_NET
    for number, (source, inverted) in enumerate(inverters):
        new_cells[f"metal_inverter_{number}"] = [masters["inv"], {"A": source, "Y": inverted}]

    # Declare the new nets and add the cells at the module's end
    declaration = re.search(r"^\s*wire\s", text, re.M)
    text = text[:declaration.start()] + "".join(f"  wire {verilog_name(net)};\n" for net in wires + [REGISTER_NET]) \
        + text[declaration.start():]
    lines = []
    for name, (master, connections) in new_cells.items():
        ports = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in connections.items())
        lines.append(f"  {master} {verilog_name(name)} (\n{ports}\n  );\n")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(lines) + text[end:]
    with open(args.out, "w") as handle:
        handle.write("// Release 1.1's synthesized netlist with the metal revision's patch, by eco/metal/synth_patch.py\n")
        handle.write(text)
    print(f"synth patch: {len(new_cells)} cells and {len(wires) + 1} nets added into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
