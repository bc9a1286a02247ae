#!/usr/bin/env python3
# Spare cell groups of the layout

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Design, Library, grow, overlap  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SETTINGS = ["tech_lef", "stdcell_lef", "sram_lefs", "macro_halo", "spare_cells", "spare_bus_flops",
            "spare_tie_fanout", "spare_tie_low", "spare_tie_high", "spare_reach", "spare_groups_planned"]
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(7)}, 7: "hclk"}
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
FLOP_KIND = "flop"
BUS_KIND = "bus_flop"
KIND_CLOCKS = {FLOP_KIND: "clk_core", BUS_KIND: "hclk"}
# Flop pins that the chain and the clock tree drive, and the level that the others are tied to
FLOP_LIVE_PINS = ("CLK", "SCD", "SCE")
FLOP_HIGH_PINS = ("RESET_B",)
SPARE_NAME = re.compile(r"^spare_(g\d\d)_(\w+)_(\d+)$")
LIST_COLUMNS = ["group", "group_x_um", "group_y_um", "cell", "master", "clock", "x_um", "y_um"]
USE_COLUMN = "use"
USES = ("used", "free")
LIST_TOLERANCE = 0.01
VECTOR_SRAMS = "u_vector."
SHOWN = 8


class Findings:
    def __init__(self):
        self.failures = []

    def group(self, name):
        print(f"-- {name}", flush=True)

    def note(self, text):
        print(f"   {text}", flush=True)

    def ok(self, text):
        print(f"   ok: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"   FAIL: {text}", flush=True)

    def fail_all(self, texts, what):
        for text in texts[:SHOWN]:
            self.fail(text)
        if len(texts) > SHOWN:
            self.fail(f"{len(texts) - SHOWN} more {what}")


def read_settings(paths, names, optional=(), environment=None):
    """Values of the layout settings, with Tcl lists flattened onto one line. Later files override earlier ones,
    and an optional name that no file sets reads as empty."""
    paths = [paths] if isinstance(paths, str) else list(paths)
    described = " and ".join(paths)
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no settings file {path}")
    script = ("".join(f"source {{{path}}}\n" for path in paths)
              + f"foreach name {{{' '.join(names)}}} {{\n"
              "  if {[info exists $name]} { puts \"$name\\t[join [set $name] { }]\" } else { puts \"$name\\t\\u0000\" }\n"
              "}\n"
              f"foreach name {{{' '.join(optional)}}} {{\n"
              "  if {[info exists $name]} { puts \"$name\\t[join [set $name] { }]\" } else { puts \"$name\\t\" }\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {described}: {error}") from None
    if result.returncode:
        raise CheckError(f"tclsh could not read {described}: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if value == "\0":
            raise CheckError(f"{described} sets no {name}")
        values[name] = value
    missing = [name for name in [*names, *optional] if name not in values]
    if missing:
        raise CheckError(f"{described}: no value read for {', '.join(missing)}")
    return values


def spare_plan(text):
    """Kind, master and count of each spare cell of a group, from the spare_cells setting."""
    words = text.split()
    if not words or len(words) % 3:
        raise CheckError(f"spare_cells is not a list of kind, master and count: {text[:80]}")
    plan = []
    for index in range(0, len(words), 3):
        kind, master, count = words[index:index + 3]
        if not count.isdigit():
            raise CheckError(f"spare_cells gives {kind} the count {count}")
        plan.append((kind, master, int(count)))
    if FLOP_KIND not in [kind for kind, _, _ in plan]:
        raise CheckError(f"spare_cells has no {FLOP_KIND}")
    return plan


def signal_inputs(master):
    return [pin for pin, info in master.pins.items()
            if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]


def group_area(plan, library, settings, bus_flops=0):
    """Area of one group in um2: its gates and flops, and the tie cells that their inputs need."""
    low = high = 0
    area = 0.0
    flop_master = dict((kind, master) for kind, master, _ in plan)[FLOP_KIND]
    for kind, name, count in plan + [(BUS_KIND, flop_master, bus_flops)]:
        master = library.master(name)
        area += count * master.area
        for pin in signal_inputs(master):
            if master.is_flop and pin in FLOP_LIVE_PINS:
                continue
            if pin in FLOP_HIGH_PINS:
                high += count
            else:
                low += count
    fanout = int(settings["spare_tie_fanout"])
    ties = (math.ceil(low / fanout) * library.master(settings["spare_tie_low"]).area
            + math.ceil(high / fanout) * library.master(settings["spare_tie_high"]).area)
    return area + ties


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


class Netlist:
    """Driver and loads of each net, and the net on each pin."""

    def __init__(self, design, library):
        self.design, self.library = design, library
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                elif component not in design.components:
                    raise CheckError(f"net {net} names the missing component {component}")
                else:
                    self.pin_net[(component, pin)] = net

    def master(self, component):
        return self.design.components[component].master

    def direction(self, component, pin):
        master = self.library.master(self.master(component))
        if pin not in master.pins:
            raise CheckError(f"{master.name} has no pin {pin} ({component})")
        return master.pins[pin]["direction"]

    def driver(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    return ("PIN", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def loads(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "OUTPUT":
                    yield ("PIN", pin)
            elif self.direction(component, pin) == "INPUT":
                yield (component, pin)

    def clock_source(self, component):
        """Port behind a CLK pin through buffers, inverters and clock gates, with the gates passed."""
        net, gates = self.pin_net.get((component, "CLK")), []
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                return None, gates, net
            if source[0] == "PIN":
                return source[1], gates, net
            master = self.master(source[0])
            if master in CLOCK_GATES:
                gates.append(source[0])
                net = self.pin_net.get((source[0], CLOCK_GATES[master]))
            elif is_buffer(master) or is_inverter(master):
                net = self.pin_net.get((source[0], "A"))
            else:
                return None, gates, net
        return None, gates, net

    def buffered_root(self, component, pin):
        """Port behind an input pin through buffers and pairs of inverters, as repair builds a tree."""
        net, inverted = self.pin_net.get((component, pin)), False
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return None if inverted else source[1]
            master = self.master(source[0])
            if is_inverter(master):
                inverted = not inverted
            elif not is_buffer(master):
                return None
            net = self.pin_net.get((source[0], "A"))
        return None

    def logic_loads(self, net):
        """Loads of a net through buffers and inverters, other than scan inputs and scan_out ports."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads(net):
                if component == "PIN":
                    if not pin.startswith("scan_out["):
                        found.append((component, pin))
                    continue
                master = self.master(component)
                if pin == "SCD" and self.library.master(master).is_scan_flop:
                    continue
                if (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = self.pin_net.get((component, "Y" if is_inverter(master) else "X"))
                    if output:
                        queue.append(output)
                    continue
                found.append((component, pin))
        return found

    def scan_successors(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers, delay cells and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads(net):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = self.master(component)
                if pin == "SCD" and self.library.master(master).is_scan_flop:
                    found.append((component, pin))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = self.pin_net.get((component, "Y" if is_inverter(master) else "X"))
                    if output:
                        queue.append(output)
        return found


class Spare:
    __slots__ = ("name", "group", "kind", "master", "box", "centre", "use")

    def __init__(self, name, group, kind, master, box, centre, use):
        self.name, self.group, self.kind, self.master = name, group, kind, master
        self.box, self.centre, self.use = box, centre, use


def centre_of(design, library, component):
    box = design.box(component, library)
    return box, (design.um(box[0] + box[2]) / 2, design.um(box[1] + box[3]) / 2)


def find_spares(findings, design, library, plan, settings, uses):
    findings.group("groups")
    masters = {kind: master for kind, master, _ in plan}
    masters[BUS_KIND] = masters[FLOP_KIND]
    ties = (settings["spare_tie_low"], settings["spare_tie_high"])
    spares, wrong = {}, []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            wrong.append(f"{name} does not follow spare_gNN_<kind>_<k>")
            continue
        group, kind = match.group(1), match.group(2)
        if component.master in ties:
            kind = "tie"
        elif kind not in masters:
            wrong.append(f"{name} is of no spare kind")
            continue
        elif component.master != masters[kind]:
            wrong.append(f"{name} is a {component.master}, the plan has {masters[kind]}")
        if component.x is None:
            wrong.append(f"{name} is not placed")
            continue
        box, centre = centre_of(design, library, component)
        spares[name] = Spare(name, group, kind, component.master, box, centre, uses.get(name, "free"))
    findings.fail_all(wrong, "spare cells off the plan")

    groups = {}
    for spare in spares.values():
        groups.setdefault(spare.group, []).append(spare)
    centres = {group: (sum(s.centre[0] for s in cells) / len(cells), sum(s.centre[1] for s in cells) / len(cells))
               for group, cells in groups.items()}
    planned = int(settings["spare_groups_planned"])
    if not groups:
        findings.fail("no spare groups in the design")
        return spares, groups, centres
    findings.note(f"{len(groups)} groups, g{min(groups)[1:]} to g{max(groups)[1:]} "
                  f"({planned} planned for the core's size)")

    # Every group complete, bus flops in exactly one
    missing = []
    for group, cells in sorted(groups.items()):
        counts = {}
        for spare in cells:
            counts[spare.kind] = counts.get(spare.kind, 0) + 1
        for kind, _, count in plan:
            if counts.get(kind, 0) != count:
                missing.append(f"group {group} has {counts.get(kind, 0)} of {count} {kind}")
    findings.fail_all(missing, "incomplete kinds")
    if not missing:
        findings.ok(f"every group holds {', '.join(f'{count} {kind}' for kind, _, count in plan)}")
    bus_flops = int(settings["spare_bus_flops"])
    bus_groups = sorted({s.group for s in spares.values() if s.kind == BUS_KIND})
    bus_count = sum(1 for s in spares.values() if s.kind == BUS_KIND)
    if len(bus_groups) != 1 or bus_count != bus_flops:
        findings.fail(f"{bus_count} bus flops in groups {', '.join(bus_groups) or 'none'}, "
                      f"the plan has {bus_flops} in one group")
    else:
        findings.ok(f"{bus_count} bus flops in group {bus_groups[0]}")

    # Counts by kind and clock, used spares included
    totals, used = {}, {}
    for spare in spares.values():
        totals[spare.kind] = totals.get(spare.kind, 0) + 1
        used[spare.kind] = used.get(spare.kind, 0) + (spare.use == "used")
    for kind, master, _ in plan + [(BUS_KIND, masters[BUS_KIND], 0), ("tie", "/".join(ties), 0)]:
        clock = f", {KIND_CLOCKS[kind]}" if kind in KIND_CLOCKS else ""
        total = totals.get(kind, 0)
        findings.note(f"{kind:9s} {master:32s} {total:5d}  {used.get(kind, 0):3d} used {total - used.get(kind, 0):5d} free{clock}")
    return spares, groups, centres


def check_ties(findings, design, library, netlist, spares, settings):
    findings.group("tied inputs")
    low, high = settings["spare_tie_low"], settings["spare_tie_high"]
    loose = []
    pins = driven = 0
    for spare in sorted(spares.values(), key=lambda s: s.name):
        if spare.kind == "tie":
            continue
        master = library.master(spare.master)
        for pin in signal_inputs(master):
            if master.is_flop and pin in FLOP_LIVE_PINS:
                continue
            net = netlist.pin_net.get((spare.name, pin))
            source = netlist.driver(net) if net else None
            tie = netlist.master(source[0]) if source and source[0] != "PIN" else None
            if spare.use == "used":
                driven += 1
            else:
                pins += 1
            if net is None:
                loose.append(f"{spare.name} pin {pin} is floating, on no net")
            elif spare.use == "used":
                if source is None:
                    loose.append(f"{spare.name} pin {pin} is floating on {net}, which nothing drives")
                elif pin in FLOP_HIGH_PINS and tie == low:
                    loose.append(f"{spare.name} pin {pin} is tied low on {net}, which holds the used flop in reset")
            elif tie not in (low, high):
                loose.append(f"{spare.name} pin {pin} is on {net}, which no tie cell drives")
            elif pin in FLOP_HIGH_PINS and tie != high:
                loose.append(f"{spare.name} pin {pin} is tied low on {net}, it must be tied high")
    findings.fail_all(loose, "untied or floating pins")
    if not loose:
        findings.ok(f"{pins} gate and flop inputs of free spares tied, RESET_B high")
        if driven:
            findings.ok(f"{driven} gate and flop inputs of used spares driven, no RESET_B tied low")

    # Fanout of every tie cell in the design, the synthesized ones included
    fanout = int(settings["spare_tie_fanout"])
    over, largest, count = [], 0, 0
    for name, component in design.components.items():
        if component.master not in (low, high):
            continue
        count += 1
        outputs = [pin for pin, info in library.master(component.master).pins.items() if info["direction"] == "OUTPUT"]
        net = netlist.pin_net.get((name, outputs[0])) if outputs else None
        loads = len(design.nets.get(net, [])) - 1 if net else 0
        largest = max(largest, loads)
        if loads > fanout:
            over.append(f"tie cell {name} drives {loads} pins on {net}, over {fanout}")
    findings.fail_all(over, "overloaded tie cells")
    if not over:
        findings.ok(f"{count} tie cells, none over {fanout} loads (largest {largest})")


def check_outputs(findings, design, library, netlist, spares):
    findings.group("spare gate outputs")
    loaded = []
    gates = 0
    for spare in sorted(spares.values(), key=lambda s: s.name):
        if spare.kind in ("tie", FLOP_KIND, BUS_KIND) or spare.use == "used":
            continue
        gates += 1
        for pin, info in library.master(spare.master).pins.items():
            if info["direction"] != "OUTPUT":
                continue
            net = netlist.pin_net.get((spare.name, pin))
            others = len(design.nets.get(net, [])) - 1 if net else 0
            if others:
                loaded.append(f"{spare.name} output {pin} drives {others} pin{'s' if others > 1 else ''} on {net}")
    findings.fail_all(loaded, "loaded outputs")
    if not loaded:
        findings.ok(f"{gates} free spare gate outputs unloaded")


def layout_use(netlist, library, spare, ties):
    """Used or free as the layout has it, with the pin that shows a use."""
    if spare.kind == "tie":
        return "free", None
    master = library.master(spare.master)
    for pin in signal_inputs(master):
        if master.is_flop and pin in FLOP_LIVE_PINS:
            continue
        net = netlist.pin_net.get((spare.name, pin))
        source = netlist.driver(net) if net else None
        if source and (source[0] == "PIN" or netlist.master(source[0]) not in ties):
            return "used", f"input {pin} is on {net}, which {source[1] if source[0] == 'PIN' else source[0]} drives"
    for pin, info in master.pins.items():
        net = netlist.pin_net.get((spare.name, pin))
        if info["direction"] != "OUTPUT" or net is None:
            continue
        # A flop's Q always feeds its chain, so only loads off the scan path count
        if master.is_flop:
            loads = netlist.logic_loads(net)
        else:
            loads = [load for load in netlist.design.nets[net] if load != (spare.name, pin)]
        if loads:
            return "used", f"output {pin} drives {len(loads)} pin{'s' if len(loads) > 1 else ''} on {net}"
    return "free", None


def check_use(findings, library, netlist, spares, plan, settings, basis):
    findings.group("spare use")
    ties = (settings["spare_tie_low"], settings["spare_tie_high"])
    differ, used = [], {}
    for spare in sorted(spares.values(), key=lambda s: s.name):
        use, reason = layout_use(netlist, library, spare, ties)
        if use == "used":
            used[spare.kind] = used.get(spare.kind, 0) + 1
        if use == spare.use:
            continue
        if spare.kind == "tie":
            differ.append(f"the list marks the tie cell {spare.name} used, tie cells count as free")
        elif spare.use == "used":
            differ.append(f"the list marks {spare.name} used, but its inputs are tied and its outputs open")
        elif basis == "column":
            differ.append(f"the list marks {spare.name} free, but its {reason}")
        elif basis == "list":
            differ.append(f"the list has no use column, so {spare.name} counts as free, but its {reason}")
        else:
            differ.append(f"{spare.name} counts as free with no list given, but its {reason}")
    kinds = [kind for kind, _, _ in plan] + [BUS_KIND]
    findings.note("used: " + (", ".join(f"{used[kind]} {kind}" for kind in kinds if kind in used) or "none"))
    findings.fail_all(differ, "spares used otherwise than listed")
    if not differ:
        count = sum(used.values())
        findings.ok(f"{count} used and {len(spares) - count} free spare cells, as "
                    + ("the list marks them" if basis == "column" else "every spare counts as free"))
    return used


def check_clocks(findings, netlist, spares):
    findings.group("clocks and scan enable")
    faults, leaves, counts = [], set(), {}
    flops = [s for s in sorted(spares.values(), key=lambda s: s.name) if s.kind in KIND_CLOCKS]
    for spare in flops:
        want = KIND_CLOCKS[spare.kind]
        port, gates, _ = netlist.clock_source(spare.name)
        leaf = netlist.pin_net.get((spare.name, "CLK"))
        leaves.add(leaf)
        if gates:
            faults.append(f"{spare.name} CLK is on {leaf}, a gated clock leaf behind {gates[0]}")
        elif port is None:
            faults.append(f"{spare.name} CLK is on {leaf}, which leads back to no clock port")
        elif port != want:
            faults.append(f"{spare.name} is clocked from {port}, its kind takes {want}")
        else:
            counts[port] = counts.get(port, 0) + 1
    findings.fail_all(faults, "spare flop clock faults")
    if not faults:
        findings.ok(f"spare flops on ungated leaves: {', '.join(f'{n} on {c}' for c, n in sorted(counts.items()))}, "
                    f"{len(leaves)} leaf nets")
    loose = [s.name for s in flops if netlist.buffered_root(s.name, "SCE") != "scan_en"]
    findings.fail_all([f"{name} SCE does not come from scan_en through buffers and inverter pairs" for name in loose], "loose SCE pins")
    if not loose:
        findings.ok("every spare flop's SCE comes from scan_en through buffers and inverter pairs")


def trace_chains(netlist):
    """Flops reached from each scan_in port, following every branch, and the faults of each chain."""
    members, faults = {}, []
    for number in sorted(CHAIN_CLOCKS):
        port = f"scan_in[{number}]"
        net = netlist.port_net.get(port)
        reached = members.setdefault(number, [])
        if net is None:
            faults.append(f"chain {number}: {port} drives nothing")
            continue
        queue, seen, ends = [(net, port)], set(), []
        while queue:
            net, where = queue.pop()
            successors = netlist.scan_successors(net)
            if not successors:
                faults.append(f"chain {number} breaks after {where}")
            elif len(successors) > 1:
                names = ", ".join(s[1] if s[0] == "PIN" else s[0] for s in successors[:4])
                faults.append(f"chain {number} forks after {where} into {names}")
            for component, pin in successors:
                if component == "PIN":
                    ends.append(pin)
                    continue
                if component in seen:
                    faults.append(f"chain {number} reaches {component} twice")
                    continue
                seen.add(component)
                reached.append(component)
                output = netlist.pin_net.get((component, "Q"))
                if output is None:
                    faults.append(f"chain {number}: {component} has no Q net")
                else:
                    queue.append((output, component))
        if ends != [f"scan_out[{number}]"] and ends:
            faults.append(f"chain {number} ends at {', '.join(sorted(ends))}")
    return members, faults


def check_scan(findings, netlist, spares):
    findings.group("scan chains")
    members, faults = trace_chains(netlist)
    findings.fail_all(faults, "chain faults")
    owner = {}
    for number, flops in members.items():
        for name in flops:
            owner.setdefault(name, []).append(number)
    wrong, per_chain = [], {}
    for spare in sorted(spares.values(), key=lambda s: s.name):
        if spare.kind not in KIND_CLOCKS:
            continue
        chains = owner.get(spare.name, [])
        if not chains:
            wrong.append(f"{spare.name} is on no chain")
        elif len(chains) > 1:
            wrong.append(f"{spare.name} is on chains {' and '.join(str(c) for c in sorted(chains))}")
        elif CHAIN_CLOCKS[chains[0]] != KIND_CLOCKS[spare.kind]:
            wrong.append(f"{spare.name} of {KIND_CLOCKS[spare.kind]} is on chain {chains[0]} of {CHAIN_CLOCKS[chains[0]]}")
        else:
            per_chain[chains[0]] = per_chain.get(chains[0], 0) + 1
    findings.fail_all(wrong, "spare flops off their chains")
    for number, flops in sorted(members.items()):
        findings.note(f"chain {number} on {CHAIN_CLOCKS[number]}: {len(flops)} flops, {per_chain.get(number, 0)} spare")
    if not wrong and not faults:
        findings.ok("every spare flop on exactly one chain of its clock")


def check_reach(findings, design, library, spares, centres, settings):
    findings.group("reach")
    reach = float(settings["spare_reach"])
    worst, worst_flop, worst_group = -1.0, None, None
    flops = 0
    for name, component in design.components.items():
        if name in spares or not library.master(component.master).is_flop:
            continue
        if component.x is None:
            raise CheckError(f"flop {name} is not placed")
        flops += 1
        _, (x, y) = centre_of(design, library, component)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        if distance > worst:
            worst, worst_flop, worst_group = distance, name, group
    if not flops:
        findings.fail("no design flops to measure the reach from")
        return None
    scope = f"{flops} design flops, spare flops excluded"
    if worst <= reach:
        findings.ok(f"largest distance {worst:.1f} um, from {worst_flop} to group {worst_group}, within {reach:g} um "
                    f"({scope})")
    else:
        findings.fail(f"{worst_flop} lies {worst:.1f} um from group {worst_group}, over spare_reach {reach:g} um "
                      f"({scope})")
    return worst, worst_flop


def check_keepout(findings, design, library, spares, settings):
    findings.group("SRAM halos and ECO zone")
    halo = round(float(settings["macro_halo"]) * design.dbu)
    srams = {name: design.box(component, library) for name, component in design.components.items()
             if library.master(component.master).is_block}
    if not srams:
        raise CheckError("no SRAMs in the design")
    vector = [box for name, box in srams.items() if name.startswith(VECTOR_SRAMS)]
    if not vector:
        raise CheckError("no vector SRAMs, so no ECO zone")
    core = design.core(library)
    die = design.die
    zone = (max(box[2] for box in vector) + halo, die[1] + (die[3] - die[1]) * 2 // 3, core[2], core[3])
    findings.note(f"ECO zone ({design.um(zone[0]):.2f} {design.um(zone[1]):.2f}) "
                  f"({design.um(zone[2]):.2f} {design.um(zone[3]):.2f}) um")
    inside = []
    for spare in sorted(spares.values(), key=lambda s: s.name):
        for name, box in sorted(srams.items()):
            if overlap(spare.box, grow(box, halo)):
                inside.append(f"{spare.name} lies in the halo of {name}")
        if overlap(spare.box, zone):
            inside.append(f"{spare.name} lies in the ECO zone")
    findings.fail_all(inside, "spare cells in keep-out areas")
    if not inside:
        findings.ok(f"no spare cell within {settings['macro_halo']} um of an SRAM or in the ECO zone")


def read_list(path):
    """Rows of the spare list by cell, and whether it has the use column."""
    if not os.path.isfile(path):
        raise CheckError(f"no spare list {path}")
    rows = {}
    header = comment = False
    columns = LIST_COLUMNS
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("#"):
                comment = comment or "generated by" in text
                continue
            fields = text.split("\t")
            if not header:
                if fields not in (LIST_COLUMNS, LIST_COLUMNS + [USE_COLUMN]):
                    raise CheckError(f"{path}:{number}: the header is not {' '.join(LIST_COLUMNS)} [{USE_COLUMN}]")
                header, columns = True, fields
                continue
            try:
                if len(fields) != len(columns):
                    raise ValueError
                row = dict(zip(columns, fields))
                for key in ("group_x_um", "group_y_um", "x_um", "y_um"):
                    row[key] = float(row[key])
                if row.setdefault(USE_COLUMN, "free") not in USES:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line: {text[:80]}") from None
            if row["cell"] in rows:
                raise CheckError(f"{path}:{number}: {row['cell']} is listed twice")
            rows[row["cell"]] = row
    if not comment:
        raise CheckError(f"{path} does not say what generated it")
    if not header:
        raise CheckError(f"{path} has no header")
    return rows, USE_COLUMN in columns


def check_list(findings, path, rows, spares, centres):
    findings.group(f"spare list {path}")
    differ = [f"the list names {'the used spare ' if rows[name][USE_COLUMN] == 'used' else ''}{name}, which the design lacks"
              for name in sorted(set(rows) - set(spares))]
    differ += [f"the list lacks {name}" for name in sorted(set(spares) - set(rows))]
    listed_centres = {}
    for name in sorted(set(rows) & set(spares)):
        row, spare = rows[name], spares[name]
        clock = KIND_CLOCKS.get(spare.kind, "-")
        if row["master"] != spare.master:
            differ.append(f"the list gives {name} as {row['master']}, the design as {spare.master}")
        if row["group"] != spare.group:
            differ.append(f"the list puts {name} in {row['group']}, the design in {spare.group}")
        if row["clock"] != clock:
            differ.append(f"the list gives {name} the clock {row['clock']}, the design {clock}")
        if abs(row["x_um"] - spare.centre[0]) > LIST_TOLERANCE or abs(row["y_um"] - spare.centre[1]) > LIST_TOLERANCE:
            differ.append(f"the list puts {name} at ({row['x_um']:.3f} {row['y_um']:.3f}), "
                          f"the design at ({spare.centre[0]:.3f} {spare.centre[1]:.3f})")
        listed_centres.setdefault(spare.group, set()).add((row["group_x_um"], row["group_y_um"]))

    # One centre per group, the mean of its cells' centres
    for group, points in sorted(listed_centres.items()):
        centre = centres[group]
        far = sorted(point for point in points if max(abs(point[0] - centre[0]), abs(point[1] - centre[1])) > LIST_TOLERANCE)
        if len(points) > 1:
            differ.append(f"the list gives {group} {len(points)} centres")
        elif far:
            differ.append(f"the list centres {group} at ({far[0][0]:.3f} {far[0][1]:.3f}), "
                          f"the design at ({centre[0]:.3f} {centre[1]:.3f})")
    findings.fail_all(differ, "differences from the list")
    if not differ:
        findings.ok(f"{len(rows)} cells of {len(listed_centres)} groups listed as placed, centres within {LIST_TOLERANCE} um")


def run(args):
    findings = Findings()
    start = time.time()
    figures = None
    try:
        print(f"spares: {args.def_file}", flush=True)
        settings = read_settings(os.path.abspath(args.settings), SETTINGS)
        plan = spare_plan(settings["spare_cells"])
        library = Library()
        for lef in [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]:
            library.read(lef)
        design = Design(args.def_file)
        for section, table in (("COMPONENTS", design.components), ("PINS", design.pins), ("NETS", design.nets)):
            if not table:
                raise CheckError(f"{args.def_file} has no {section} section")
        print(f"   read {design.name}: {len(design.components)} components, {len(design.nets)} nets", flush=True)
        netlist = Netlist(design, library)
        rows, use_column = read_list(args.list) if args.list else ({}, False)
        basis = "column" if use_column else "list" if args.list else "none"

        spares, groups, centres = find_spares(findings, design, library, plan, settings,
                                              {name: row[USE_COLUMN] for name, row in rows.items()})
        if groups:
            used = check_use(findings, library, netlist, spares, plan, settings, basis)
            check_ties(findings, design, library, netlist, spares, settings)
            check_outputs(findings, design, library, netlist, spares)
            check_clocks(findings, netlist, spares)
            check_scan(findings, netlist, spares)
            reach = check_reach(findings, design, library, spares, centres, settings)
            check_keepout(findings, design, library, spares, settings)
            if args.list:
                check_list(findings, args.list, rows, spares, centres)
            area = sum(library.master(s.master).area for s in spares.values())
            figures = (f"{len(groups)} groups, {len(spares)} cells, {area:,.1f} um2"
                       + (f", worst distance {reach[0]:.1f} um at {reach[1]}" if reach else "")
                       + f", {sum(used.values())} used")
    except Exception as error:  # a crash is a failed check, reported like any other
        findings.fail(f"check could not run: {type(error).__name__}: {error}")
    if figures:
        print(f"spares: {figures}")
    print(f"spares: {len(findings.failures)} failures in {time.time() - start:.1f} s")
    print("spares: " + ("FAIL" if findings.failures else "PASS"))
    return 1 if findings.failures else 0


def self_test(args):
    generator = os.path.join(ROOT, "tests", "cases", "checks", "make_spare_cases.py")
    out = os.path.join(ROOT, "build", "checks", "spare_cases")
    print(f"self-test: writing cases to {out}", flush=True)
    result = subprocess.run([sys.executable, generator, "--out", out, "--settings", os.path.abspath(args.settings)])
    if result.returncode:
        print("self-test: the case generator failed\nself-test: FAIL")
        return 1
    with open(os.path.join(out, "cases.json")) as source:
        cases = json.load(source)
    wrong = 0
    for case in cases:
        command = [sys.executable, os.path.abspath(__file__), *case["args"]]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 and result.stdout.rstrip().endswith("PASS") else "FAIL"
        said = case["says"] in result.stdout
        good = verdict == case["expect"] and said
        wrong += not good
        print(f"self-test: {case['name']:18s} expected {case['expect']}, got {verdict}"
              + (f", says '{case['says']}'" if case["says"] else "") + ("" if good else "  <-- WRONG"), flush=True)
        if not good:
            print("\n".join("    " + line for line in result.stdout.splitlines()[-30:]))
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("self-test: " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell groups of a placed or routed DEF to the plan.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build", "flow", "3_place.def"))
    parser.add_argument("--list", help="spare list that the flow wrote beside the DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--self-test", action="store_true", help="run the check on the good and faulty cases")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else run(args))


if __name__ == "__main__":
    main()
