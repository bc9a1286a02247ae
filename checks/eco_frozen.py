#!/usr/bin/env python3
# ECO layout against its frozen base

import argparse
import collections
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_text import DefText, statement_name  # noqa: E402
from layout_db import PAIR, CheckError, Library, flow_settings  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_PREFIX = "RM_IHPSG13_1P_"
MOVED_PINS = "m_axis_"
TOUCHED_LIMIT = 0.03
SCAN_INPUTS = ("SCD", "SI", "SCAN_IN")
FLOP_OUTPUTS = ("Q", "Q_N", "QN")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
RULES = ("read", "sram", "grid", "pins", "flops", "budget")
PRINTED_PER_RULE = 40
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SHAPE_START = re.compile(r"\s(?=\+\s+(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b|NEW\b)")
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Findings:
    def __init__(self):
        self.items = []
        self.printed = collections.Counter()

    def group(self, text):
        print(f"-- {text}", flush=True)

    def note(self, text):
        print(f"   {text}", flush=True)

    def add(self, rule, text):
        self.items.append((rule, text))
        self.printed[rule] += 1
        if self.printed[rule] <= PRINTED_PER_RULE:
            print(f"   FAIL [{rule}] {text}", flush=True)
        elif self.printed[rule] == PRINTED_PER_RULE + 1:
            print(f"   ({rule}: further findings are counted but not printed)", flush=True)

    def rules(self):
        return {rule for rule, _ in self.items}


class PinShape:
    """A DEF pin: its attributes, and each port's shapes and placement."""

    def __init__(self, statement):
        words = statement.rstrip(";").split()
        self.name = words[1]
        self.attributes = {}
        self.ports = []
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"unread pin {self.name} at '{' '.join(words[index:index + 4])}'")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[index + 2:end]
            if key == "PORT":
                port = {"shapes": [], "place": None}
                self.ports.append(port)
            elif key in ("LAYER", "POLYGON", "VIA"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    self.ports.append(port)
                port["shapes"].append((key, " ".join(values)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    self.ports.append(port)
                if len(values) < 5 or values[0] != "(" or values[3] != ")":
                    raise CheckError(f"unread placement of pin {self.name}")
                port["place"] = (key, int(values[1]), int(values[2]), values[4])
            else:
                self.attributes[key] = " ".join(values)
            index = end

    def layers(self):
        return sorted({text.split()[0] for port in self.ports for _, text in port["shapes"]})

    def boxes(self):
        """Every LAYER rectangle in absolute coordinates."""
        boxes = []
        for port in self.ports:
            place = port["place"]
            if place is None:
                continue
            _, x, y, orient = place
            turn = ORIENT.get(orient)
            if turn is None:
                raise CheckError(f"pin {self.name} has an unknown orientation {orient}")
            for kind, text in port["shapes"]:
                if kind != "LAYER":
                    continue
                points = [(int(a), int(b)) for a, b in PAIR.findall(text)]
                if len(points) != 2:
                    raise CheckError(f"pin {self.name} has an unread shape '{text}'")
                corners = [turn(*point) for point in points]
                xs, ys = [c[0] + x for c in corners], [c[1] + y for c in corners]
                boxes.append((text.split()[0], min(xs), min(ys), max(xs), max(ys)))
        return sorted(boxes)

    def shapes(self):
        return [sorted(port["shapes"]) for port in self.ports]

    def places(self):
        return [port["place"] for port in self.ports]


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        text = DefText.read(path)
        units = text.lines("UNITS")
        die = text.lines("DIEAREA")
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units[0].split()[3])
        points = [(int(x), int(y)) for x, y in PAIR.findall(die[0])]
        self.die = (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if text.section(name) is None:
                raise CheckError(f"{path}: no {name} section")

        self.components = {}
        for statement in text.section("COMPONENTS"):
            words = statement.split(None, 3)
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{path}: unread component: {statement[:80]}")
            match = PLACEMENT.search(statement)
            if match:
                place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
            elif re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement):
                raise CheckError(f"{path}: unread placement of {words[1]}")
            else:
                place = ("UNPLACED", None, None, None)
            self.components[words[1]] = (words[2], place)

        self.pins = {}
        for statement in text.section("PINS"):
            try:
                pin = PinShape(statement)
            except (CheckError, IndexError, ValueError) as error:
                raise CheckError(f"{path}: {error}") from None
            self.pins[pin.name] = pin

        self.special = {}
        for statement in text.section("SPECIALNETS"):
            name = statement_name(statement)
            if name is None:
                raise CheckError(f"{path}: unread special net: {statement[:80]}")
            parts = SHAPE_START.split(" ".join(statement.rstrip(";").split()))
            shapes = collections.Counter()
            status = ""
            for part in parts[1:]:
                words = part.split()
                if words[0] == "NEW":
                    shapes[f"{status} {' '.join(words[1:])}"] += 1
                elif words[1] in ("ROUTED", "FIXED", "COVER"):
                    status = words[1]
                    shapes[f"{status} {' '.join(words[2:])}"] += 1
                elif words[1] == "SHIELD":
                    status = " ".join(words[1:3])
                    shapes[f"{status} {' '.join(words[3:])}"] += 1
                else:
                    shapes[" ".join(words[1:])] += 1
            self.special[name] = (parts[0], shapes)

        self.vias = {}
        for statement in text.section("VIAS") or []:
            self.vias[statement_name(statement)] = " ".join(statement.split())

        self.nets = {}
        self.pin_net = {}
        for statement in text.section("NETS"):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise CheckError(f"{path}: unread net: {statement[:80]}")
            body = words[2] if len(words) > 2 else ""
            plus = 0 if body.startswith("+") else body.find(" + ")
            connections = PAIR.findall(body if plus < 0 else body[:plus])
            self.nets[words[1]] = connections
            for component, pin in connections:
                if component != "PIN":
                    self.pin_net[(component, pin)] = words[1]

    def master(self, component):
        return self.library.master(self.components[component][0])

    def direction(self, component, pin):
        master = self.master(component)
        if pin not in master.pins:
            raise CheckError(f"{self.path}: {master.name} has no pin {pin} ({component})")
        return master.pins[pin]["direction"]

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if pin in self.pins and self.pins[pin].attributes.get("DIRECTION") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def pass_pins(self, component):
        """Input and output pin of a buffer, inverter or delay cell, or None for any other cell."""
        master = self.master(component)
        if not PASS_THROUGH.match(master.name):
            return None
        inputs = [p for p, info in master.pins.items() if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        outputs = [p for p, info in master.pins.items() if info["direction"] == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def scan_source(self, flop, pin):
        net = self.pin_net.get((flop, pin))
        for _ in range(64):
            if net is None:
                return "nothing"
            source = self.driver(net)
            if source is None:
                return f"undriven net {net}"
            if source[0] == "PIN":
                return f"port {source[1]}"
            through = self.pass_pins(source[0])
            if through is None:
                return f"{source[0]}/{source[1]}"
            net = self.pin_net.get((source[0], through[0]))
        return "a loop of buffers"

    def scan_loads(self, flop):
        found = set()
        queue = [self.pin_net[(flop, pin)] for pin in FLOP_OUTPUTS if (flop, pin) in self.pin_net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets.get(net, []):
                if component == "PIN":
                    if self.pins.get(pin) and self.pins[pin].attributes.get("DIRECTION") == "OUTPUT":
                        if pin.startswith("scan_out"):
                            found.add(f"port {pin}")
                    continue
                if pin in SCAN_INPUTS and self.master(component).is_flop:
                    found.add(f"{component}/{pin}")
                    continue
                through = self.pass_pins(component)
                if through and pin == through[0] and (component, through[1]) in self.pin_net:
                    queue.append(self.pin_net[(component, through[1])])
        return tuple(sorted(found))

    def clock_leaf(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        source = self.driver(net) if net else None
        return net, source[0] if source else None


def cell_kind(master):
    """fill, tap, decap, macro or cell."""
    if master.is_block:
        return "macro"
    if master.kind == "CORE WELLTAP" or "tap" in master.name.lower():
        return "tap"
    if "decap" in master.name.lower():
        return "decap"
    if master.kind == "CORE SPACER" or "fill" in master.name.lower():
        return "fill"
    return "cell"


def place_text(layout, place):
    status, x, y, orient = place
    if x is None:
        return status
    return f"({x / layout.dbu:.3f} {y / layout.dbu:.3f}) {orient}"


def check_srams(findings, base, eco):
    base_srams = {n: c for n, c in base.components.items() if c[0].startswith(SRAM_PREFIX)}
    eco_srams = {n: c for n, c in eco.components.items() if c[0].startswith(SRAM_PREFIX)}
    findings.group(f"SRAM places and orientations: {len(base_srams)} SRAMs in the base")
    if not base_srams:
        findings.add("sram", f"the base holds no {SRAM_PREFIX}* instance")
    for name, (master, place) in sorted(base_srams.items()):
        if name not in eco_srams:
            findings.add("sram", f"{name} is missing in the ECO")
            continue
        eco_master, eco_place = eco_srams[name]
        if eco_master != master:
            findings.add("sram", f"{name} is a {eco_master}, the base has {master}")
        if eco_place[1:3] != place[1:3]:
            findings.add("sram", f"{name} moved from {place_text(base, place)} to {place_text(eco, eco_place)}")
        if eco_place[3] != place[3]:
            findings.add("sram", f"{name} is turned to {eco_place[3]}, the base has {place[3]}")
    for name in sorted(set(eco_srams) - set(base_srams)):
        findings.add("sram", f"{name} is added in the ECO")


def check_grid(findings, base, eco):
    shapes = sum(sum(counter.values()) for _, counter in base.special.values())
    findings.group(f"power grid: special nets {', '.join(sorted(base.special))}, {shapes} wires and vias")
    if not base.special:
        findings.add("grid", "the base has no special nets")
    used_vias = set()
    for name, (header, counter) in sorted(base.special.items()):
        if name not in eco.special:
            findings.add("grid", f"special net {name} is missing in the ECO")
            continue
        eco_header, eco_counter = eco.special[name]
        if eco_header != header:
            findings.add("grid", f"special net {name}: connections or attributes differ: '{eco_header[:100]}'")
        missing = counter - eco_counter
        added = eco_counter - counter
        if missing or added:
            example = next(iter(missing or added))
            findings.add("grid", f"special net {name}: shapes missing {sum(missing.values())}, added "
                                 f"{sum(added.values())} in the ECO, first {'missing' if missing else 'added'}: "
                                 f"'{example[:110]}'")
        for shape in counter:
            used_vias.update(word for word in shape.split() if word in base.vias)
    for name in sorted(set(eco.special) - set(base.special)):
        findings.add("grid", f"special net {name} is added in the ECO")
    for via in sorted(used_vias):
        if eco.vias.get(via) != base.vias[via]:
            findings.add("grid", f"via {via} of the grid is defined differently or not at all in the ECO")


def check_pins(findings, base, eco):
    moved = sorted(name for name in base.pins if name.startswith(MOVED_PINS))
    findings.group(f"pins: {len(base.pins) - len(moved)} frozen pins, {len(moved)} {MOVED_PINS}* pins "
                   f"to the northern third of the east edge")
    for name in sorted(set(base.pins) - set(eco.pins)):
        findings.add("pins", f"pin {name} is missing in the ECO")
    for name in sorted(set(eco.pins) - set(base.pins)):
        findings.add("pins", f"pin {name} is added in the ECO")
    for name, pin in sorted(base.pins.items()):
        other = eco.pins.get(name)
        if other is None:
            continue
        if other.attributes != pin.attributes:
            findings.add("pins", f"pin {name}: attributes differ ({other.attributes} against {pin.attributes})")
        if name.startswith(MOVED_PINS):
            if other.layers() != pin.layers():
                findings.add("pins", f"pin {name} is on {', '.join(other.layers())}, the base has {', '.join(pin.layers())}")
            continue
        if other.layers() != pin.layers():
            findings.add("pins", f"pin {name}: layer changed from {', '.join(pin.layers())} to {', '.join(other.layers())}")
        elif other.shapes() != pin.shapes():
            findings.add("pins", f"pin {name}: shape changed")
        if other.places() != pin.places():
            before = "; ".join(place_text(base, p[:4]) if p else "unplaced" for p in pin.places())
            after = "; ".join(place_text(eco, p[:4]) if p else "unplaced" for p in other.places())
            findings.add("pins", f"pin {name}: moved from {before} to {after}")

    # Stream output pins: east edge, northern third, base order
    x0, y0, x1, y1 = eco.die
    north = y0 + 2 * (y1 - y0) / 3
    placed = {}
    for name in moved:
        pin = eco.pins.get(name)
        if pin is None:
            continue
        boxes = pin.boxes()
        if not boxes:
            findings.add("pins", f"pin {name} has no placed shape in the ECO")
            continue
        if max(box[3] for box in boxes) != x1:
            findings.add("pins", f"pin {name} is not on the east edge (x {min(b[1] for b in boxes) / eco.dbu:.3f} um)")
        low = min(box[2] for box in boxes)
        if low < north or max(box[4] for box in boxes) > y1:
            findings.add("pins", f"pin {name} at y {low / eco.dbu:.3f} um is outside the northern third of the east "
                                 f"edge ({north / eco.dbu:.3f} to {y1 / eco.dbu:.3f} um)")
        placed[name] = low
    if len(placed) == len(moved):
        def order(layout):
            centres = {}
            for name in moved:
                boxes = layout.pins[name].boxes()
                centres[name] = (sum(b[2] + b[4] for b in boxes) / len(boxes), name)
            return sorted(moved, key=lambda name: centres[name])
        base_order, eco_order = order(base), order(eco)
        if base_order != eco_order:
            at = next(i for i, (a, b) in enumerate(zip(base_order, eco_order)) if a != b)
            findings.add("pins", f"{MOVED_PINS}* order differs from the base's, from the south: place {at + 1} holds "
                                 f"{eco_order[at]}, the base has {base_order[at]}")
        else:
            span = (min(placed.values()) / eco.dbu, max(placed.values()) / eco.dbu)
            findings.note(f"{MOVED_PINS}* pins from y {span[0]:.3f} to {span[1]:.3f} um, in the base's order")


def check_flops(findings, base, eco):
    flops = [name for name, (master, _) in base.components.items()
             if base.library.master(master).is_flop and name in eco.components]
    moved = [name for name in flops if eco.components[name][1][1:] != base.components[name][1][1:]]
    findings.group(f"flops: {len(flops)} in both revisions, {len(moved)} moved; their clock leaves and scan neighbours")
    for name in sorted(moved):
        leaf, eco_leaf = base.clock_leaf(name), eco.clock_leaf(name)
        if leaf != eco_leaf:
            findings.add("flops", f"{name} moved and its clock pin is on {eco_leaf[0]} (from {eco_leaf[1]}), "
                                  f"the base has {leaf[0]} (from {leaf[1]})")
        scan_pin = next((pin for pin in SCAN_INPUTS if pin in base.master(name).pins), None)
        if scan_pin is None:
            continue
        source, eco_source = base.scan_source(name, scan_pin), eco.scan_source(name, scan_pin)
        if source != eco_source:
            findings.add("flops", f"{name} moved and its scan input comes from {eco_source}, the base has {source}")
        loads, eco_loads = base.scan_loads(name), eco.scan_loads(name)
        if loads != eco_loads:
            findings.add("flops", f"{name} moved and its output shifts into {', '.join(eco_loads) or 'nothing'}, "
                                  f"the base has {', '.join(loads) or 'nothing'}")
    return moved


def check_budget(findings, base, eco):
    def cells(layout, kinds):
        return {name: value for name, value in layout.components.items()
                if cell_kind(layout.library.master(value[0])) in kinds}
    base_cells, eco_cells = cells(base, ("cell",)), cells(eco, ("cell",))
    denominator = len(cells(base, ("cell", "tap", "decap")))
    added = set(eco_cells) - set(base_cells)
    removed = set(base_cells) - set(eco_cells)
    common = set(base_cells) & set(eco_cells)
    resized = {n for n in common if eco_cells[n][0] != base_cells[n][0]}
    moved = {n for n in common if eco_cells[n][1][1:] != base_cells[n][1][1:]}
    touched = len(added) + len(removed) + len(resized | moved)
    share = touched / denominator if denominator else 1.0
    allowed = math.floor(TOUCHED_LIMIT * denominator + 1e-9)
    findings.group(f"touched cells against {TOUCHED_LIMIT:.0%} of the base's {denominator} standard cells "
                   f"without fill")
    findings.note(f"touched {touched} ({share:.2%}): added {len(added)}, removed {len(removed)}, resized "
                  f"{len(resized)}, moved {len(moved)} ({len(resized & moved)} of them also resized); "
                  f"{allowed} allowed")
    if not denominator:
        findings.add("budget", "the base holds no standard cells")
    elif touched > allowed:
        findings.add("budget", f"{touched} touched cells ({share:.2%}) are more than the {allowed} that "
                               f"{TOUCHED_LIMIT:.0%} of {denominator} allows")
    return touched, share


def load_library(args):
    lefs = args.lef
    if not lefs:
        settings = flow_settings(os.path.abspath(args.settings), ["tech_lef", "stdcell_lef", "sram_lefs"])
        lefs = [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]
    library = Library()
    for lef in lefs:
        library.read(lef)
    return library


def compare(base, eco_path, library):
    """Findings of an ECO DEF against a read base Layout."""
    findings = Findings()
    try:
        started = time.time()
        eco = Layout(eco_path, library)
        findings.note(f"read the ECO: {len(eco.components)} components, {len(eco.pins)} pins, {len(eco.nets)} nets "
                      f"in {time.time() - started:.0f} s")
    except (CheckError, OSError, ValueError, IndexError) as error:
        findings.add("read", f"could not read the ECO: {error}")
        return findings
    for check in (check_srams, check_grid, check_pins, check_flops, check_budget):
        try:
            check(findings, base, eco)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            findings.add("read", f"{check.__name__} could not run: {type(error).__name__}: {error}")
    return findings


def verdict(findings):
    if findings.items:
        print(f"eco frozen: FAIL ({len(findings.items)} findings)")
        return 1
    print("eco frozen: PASS")
    return 0


def run(args):
    print(f"eco frozen: base {args.base}, ECO {args.eco}", flush=True)
    try:
        library = load_library(args)
        started = time.time()
        base = Layout(args.base, library)
        print(f"   read the base: {len(base.components)} components, {len(base.pins)} pins, {len(base.nets)} nets "
              f"in {time.time() - started:.0f} s", flush=True)
    except (CheckError, OSError, ValueError, IndexError) as error:
        findings = Findings()
        findings.add("read", f"could not read the base or the libraries: {error}")
        return verdict(findings)
    return verdict(compare(base, args.eco, library))


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO DEF with its base for what the ECO must not change.")
    parser.add_argument("--base", help="base DEF (build/flow/6_final.def); with --self-test, a DEF to mutate")
    parser.add_argument("--eco", default=os.path.join(ROOT, "build", "eco", "6_final.def"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"),
                        help="layout settings that name the LEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF files instead of the settings' own")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a good ECO and one bad ECO for each rule, made from a small design or from --base")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "eco_frozen"),
                        help="folder for the self-test's cases")
    args = parser.parse_args()
    if args.self_test:
        from eco_frozen_cases import self_test
        sys.exit(self_test(args))
    if args.base is None:
        args.base = os.path.join(ROOT, "build", "flow", "6_final.def")
    sys.exit(run(args))


if __name__ == "__main__":
    main()
