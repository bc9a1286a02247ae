# Hand-off views checked as the top level reads them

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift")
CLOCKS = ("clk_core", "hclk")
STREAM_INPUTS = r"step_strobe|s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tlast|m_axis_tready"
STREAM_OUTPUTS = r"s_axis_tready|m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast"
WEST_PORTS = r"step_strobe|s_axis_\w+(\[\d+\])?"
EAST_PORTS = r"m_axis_\w+(\[\d+\])?"
# Stream budgets (west, east) of each revision, in ns
STREAM_BUDGETS = {"base": (2.9, 3.3), "metal": (2.9, 3.3), "eco": (3.65, 4.0), "grade150": (2.9, 3.3), "lanes4": (2.9, 3.3)}
# Functional core clock period of each revision, in ns, and the project's functional constraints it comes from
CORE_PERIODS = {"base": 7.299, "metal": 7.299, "eco": 7.299, "grade150": 6.666, "lanes4": 7.299}
FUNC_SDC = {"grade150": "alabaster_pcg_150_func.sdc"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_LEVEL_LAYER = "TopMetal2"


class Faults:
    def __init__(self):
        self.messages = []

    def add(self, view, message):
        self.messages.append(f"{view}: {message}")
        print(f"  FAULT {view}: {message}")


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Ports of the netlist's top module, one name a bit, with their directions
def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"^module alabaster_pcg\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise ValueError(f"{path}: no module alabaster_pcg")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module alabaster_pcg has no ports")
    return ports


# Die size, signal pin layers and routed layers of the DEF
def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or pins is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = map(int, die.groups())
    pin_layers = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", pins.group(1), re.S | re.M):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        pin_layers[name.replace("\\", "")] = set(re.findall(r"\+ LAYER (\S+)", body))
    routed = set()
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if found:
            routed |= set(re.findall(r"\b(Metal\d|TopMetal\d)\b", found.group(1)))
    return {"size": ((x1 - x0) / scale, (y1 - y0) / scale), "pins": pin_layers, "routed": routed}


def check_lef(folder, ports, layout, faults):
    text = (folder / "alabaster_pcg.lef").read_text()
    macro = re.search(r"^MACRO alabaster_pcg\s*$(.*?)^END alabaster_pcg", text, re.S | re.M)
    if macro is None:
        faults.add("LEF", "no MACRO alabaster_pcg")
        return {}
    body = macro.group(1)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        faults.add("LEF", "the macro is not of CLASS BLOCK")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if size is None or any(abs(float(lef) - die) > 1e-3 for lef, die in zip(size.groups(), layout["size"])):
        faults.add("LEF", f"SIZE {size.groups() if size else None} differs from the die {layout['size']}")

    # Read every pin's direction, use and shapes by layer
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shapes = {}
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                shapes.setdefault(layer, []).append(tuple(map(float, words[1:5])))
            elif words[:1] == ["END"]:
                layer = None
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Hold the signal pins to the netlist's ports and the DEF's pin layers
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        if set(ports) - set(signals):
            faults.add("LEF", f"ports without a PIN: {listed(set(ports) - set(signals))}")
        if set(signals) - set(ports):
            faults.add("LEF", f"PINs that are no port: {listed(set(signals) - set(ports))}")
    for name, pin in signals.items():
        if not pin["shapes"]:
            faults.add("LEF", f"pin {name} has no LAYER with a RECT")
            continue
        if name in ports and pin["direction"] != ports[name]:
            faults.add("LEF", f"pin {name} is {pin['direction']}, the netlist says {ports[name]}")
        if not set(pin["shapes"]) <= SIGNAL_LAYERS:
            faults.add("LEF", f"pin {name} is on {listed(pin['shapes'])}, above the signal layers")
        if name in layout["pins"] and set(pin["shapes"]) != layout["pins"][name]:
            faults.add("LEF", f"pin {name} is on {listed(pin['shapes'])}, the DEF has {listed(layout['pins'][name])}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use or not pins[name]["shapes"]:
            faults.add("LEF", f"no {use} pin {name} with shapes")

    # Obstruct every layer that the layout routes on, and leave the top level's layer free
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                obstructed.add(layer)
    missing = layout["routed"] - obstructed
    if missing:
        faults.add("LEF", f"no obstruction on the routed layers {listed(missing)}")
    used = obstructed | {layer for pin in pins.values() for layer in pin["shapes"]}
    if TOP_LEVEL_LAYER in used:
        faults.add("LEF", f"shapes on {TOP_LEVEL_LAYER}, which belongs to the top level")
    print(f"  LEF: {len(signals)} signal pins, obstructions on {listed(obstructed, 10)}")
    return signals


# A Liberty file as nested groups: (name, arguments, attributes, groups)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def body():
        attributes, groups = {}, []
        while True:
            name = take()
            if name == "}":
                return attributes, groups
            mark = take()
            if mark == ":":
                value = []
                while peek() not in (";", None):
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                arguments = []
                while peek() not in (")", None):
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    inner_attributes, inner_groups = body()
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if peek() == ";":
                        take(";")
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected {mark!r} after {name!r} at token {position}")

    name = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    take("{")
    attributes, groups = body()
    if position != len(tokens):
        raise ValueError("text after the library group")
    return (name, arguments, attributes, groups)


def first_value(group, table):
    for name, _, attributes, _ in group[3]:
        if name == table and "values" in attributes:
            return float(attributes["values"][0].split(",")[0])
    return None


def check_liberty(folder, ports, faults):
    models = {}
    for corner, (voltage, temperature) in CORNERS.items():
        view = f"Liberty {corner}"
        path = folder / f"alabaster_pcg_{corner}.lib"
        try:
            library = parse_liberty(path.read_text())
        except (OSError, ValueError) as error:
            faults.add(view, f"can't be read: {error}")
            continue
        _, arguments, attributes, groups = library
        if arguments != [f"alabaster_pcg_{corner}"]:
            faults.add(view, f"library {arguments}, not alabaster_pcg_{corner}")
        if float(attributes.get("nom_voltage", "nan")) != voltage or float(attributes.get("nom_temperature", "nan")) != temperature:
            faults.add(view, f"written at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C, "
                             f"not {voltage} V and {temperature} C")
        cells = [group for group in groups if group[0] == "cell"]
        if [cell[1] for cell in cells] != [["alabaster_pcg"]]:
            faults.add(view, f"cells {[cell[1] for cell in cells]}, not alabaster_pcg alone")
            continue

        # Collect the pins, those of buses too
        pins = {}
        for group in cells[0][3]:
            if group[0] == "pin":
                pins[group[1][0]] = group
            elif group[0] == "bus":
                pins.update((inner[1][0], inner) for inner in group[3] if inner[0] == "pin")
        if set(pins) != set(ports):
            if set(ports) - set(pins):
                faults.add(view, f"ports without a pin: {listed(set(ports) - set(pins))}")
            if set(pins) - set(ports):
                faults.add(view, f"pins that are no port: {listed(set(pins) - set(ports))}")
        for name, pin in pins.items():
            if name in ports and pin[2].get("direction") != ports[name]:
                faults.add(view, f"pin {name} is {pin[2].get('direction')}, the netlist says {ports[name]}")

        # Look for the clock pins' tree delays and the stream ports' arcs from clk_core
        def arcs(pin):
            return {(timing[2].get("related_pin"), timing[2].get("timing_type")): timing
                    for timing in pin[3] if timing[0] == "timing"}
        for clock in CLOCKS:
            if clock not in pins:
                continue
            if pins[clock][2].get("clock") != "true":
                faults.add(view, f"{clock} is no clock pin")
            kinds = {kind for _, kind in arcs(pins[clock])}
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                faults.add(view, f"{clock} carries no clock tree delay")
        for name, pin in pins.items():
            found = set(arcs(pin))
            if re.fullmatch(STREAM_INPUTS, name):
                for kind in ("setup_rising", "hold_rising"):
                    if ("clk_core", kind) not in found:
                        faults.add(view, f"input {name} has no {kind} arc from clk_core")
            elif re.fullmatch(STREAM_OUTPUTS, name):
                if ("clk_core", "rising_edge") not in found:
                    faults.add(view, f"output {name} has no rising_edge arc from clk_core")
        tree = arcs(pins["clk_core"]).get((None, "max_clock_tree_path")) if "clk_core" in pins else None
        output = arcs(pins["m_axis_tvalid"]).get(("clk_core", "rising_edge")) if "m_axis_tvalid" in pins else None
        models[corner] = (first_value(tree, "cell_rise") if tree else None,
                          first_value(output, "cell_rise") if output else None)
        print(f"  {view}: {len(pins)} pins, clk_core tree {models[corner][0]} ns, m_axis_tvalid clock to output "
              f"{models[corner][1]} ns")

    # A model written with several corners loaded takes the slow delays
    if len(models) == len(CORNERS):
        for index, what in enumerate(("clk_core tree delay", "m_axis_tvalid clock to output")):
            values = [models[corner][index] for corner in CORNERS]
            if None in values or not values[0] > values[1] > values[2]:
                faults.add("Liberty", f"{what} does not fall from slow to typ to fast: {values}")


def run_session(router, check, folder, work, environment, label):
    log = work / f"{label}.log"
    command = shlex.split(router) + [str(ROOT / "checks" / "handoff_session.tcl")]
    variables = dict(os.environ, HANDOFF_CHECK=check, HANDOFF_CHECK_FOLDER=str(folder), **environment)
    with open(log, "w") as file:
        status = subprocess.run(command, cwd=ROOT, env=variables, stdout=file, stderr=subprocess.STDOUT,
                                timeout=900).returncode
    text = log.read_text()
    if status != 0 or "handoff check: session done" not in text:
        tail = " / ".join(line for line in text.splitlines()[-4:] if line.strip())
        raise RuntimeError(f"session {label} failed (exit {status}): {tail}")
    return text


def check_liberty_session(folder, ports, router, work, faults):
    counts = []
    for corner in CORNERS:
        library = f"alabaster_pcg_{corner}"
        try:
            text = run_session(router, "liberty", folder, work,
                               {"HANDOFF_CHECK_LIBERTY": str(folder / f"{library}.lib")}, f"liberty_{corner}")
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            faults.add("Liberty read-back", str(error))
            continue
        found = {name: (direction, clock) for name, direction, clock
                 in re.findall(rf"^port {library} (\S+) (\S+) (\S+)$", text, re.M)}
        if set(found) != set(ports):
            faults.add("Liberty read-back", f"{library} reads back with {len(found)} ports, the netlist has {len(ports)}")
        for clock in CLOCKS:
            if found.get(clock, ("", "0"))[1] != "1":
                faults.add("Liberty read-back", f"{library} reads {clock} as no clock")
        counts.append(f"{library} {len(found)} ports")
    print(f"  Liberty read back: {', '.join(counts)}")


def setup_warnings(text):
    warnings = {}
    key = None
    for line in text.splitlines():
        header = re.match(r"Warning: There (?:is|are) \d+ (.*)\.$", line)
        if header:
            key = re.sub(r"\b(\w+?)s\b", r"\1", header.group(1))
            warnings.setdefault(key, set())
        elif key and line.startswith("  "):
            warnings[key].add(line.strip())
        else:
            key = None
    return warnings


def project_sdc(revision, mode):
    return FUNC_SDC.get(revision, "alabaster_pcg_func.sdc") if mode == "func" else f"alabaster_pcg_{mode}.sdc"


def check_constraints(folder, revision, router, work, faults, cache):
    west, east = STREAM_BUDGETS[revision]
    for mode in MODES:
        view = f"SDC {mode}"
        path = folder / f"alabaster_pcg_{mode}.sdc"
        text = path.read_text()

        # Stand alone: no sourced file, variable or procedure, and no library that one corner lacks
        for number, line in enumerate(text.splitlines(), 1):
            # Names in braces may hold a dollar sign, as the synthesized registers' names do
            bare = re.sub(r"\{[^{}]*\}", "", line)
            if re.match(r"\s*(source|set|proc|namespace|package)\s", line) or "$" in bare or "[expr" in bare:
                faults.add(view, f"line {number} needs more than itself: {line.strip()[:80]}")
            if re.search(r"-library\b|at_mean_arrival|mean_clock_arrival", line):
                faults.add(view, f"line {number} names a library or a clock arrival procedure: {line.strip()[:80]}")
        for clock in CLOCKS:
            if not re.search(rf"^create_clock .*\[get_ports \{{{re.escape(clock)}\}}\]", text, re.M):
                faults.add(view, f"no clock on {clock}")
        if mode == "func":
            period = re.search(r"^create_clock -name clk_core -period (\S+)", text, re.M)
            if not period or abs(float(period.group(1)) - CORE_PERIODS[revision]) > 1e-4:
                faults.add(view, f"clk_core is not at the {revision} period of {CORE_PERIODS[revision]} ns")

        # Hold the stream ports to the revision's budgets
        budgets = {}
        for kind, value, port in re.findall(r"^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^}]+)\}\]$", text, re.M):
            budgets[port] = float(value)
        for pattern, budget in ((WEST_PORTS, west), (EAST_PORTS, east)):
            stream = {port: value for port, value in budgets.items() if re.fullmatch(pattern, port)}
            wrong = {port for port, value in stream.items() if abs(value - budget) > 1e-4}
            if not stream or wrong:
                faults.add(view, f"stream ports without the {revision} budget of {budget} ns: "
                                 f"{listed(wrong) if stream else 'none constrained'}")

        # Load it alone on the netlist, and find nothing open that the project's constraints close
        try:
            if mode not in cache:
                cache[mode] = setup_warnings(run_session(router, "constraints", folder, work, {
                    "HANDOFF_CHECK_SDC": str(ROOT / "constraints" / project_sdc(revision, mode)),
                    "HANDOFF_CHECK_BUDGET": "eco" if revision == "eco" else "base"}, f"project_{mode}"))
            alone = setup_warnings(run_session(router, "constraints", folder, work, {
                "HANDOFF_CHECK_SDC": str(path)}, f"alone_{mode}"))
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            faults.add(view, str(error))
            continue
        for key, names in alone.items():
            extra = names - cache[mode].get(key, set())
            if extra:
                faults.add(view, f"{key} that the project's constraints don't leave: {listed(extra)}")
        print(f"  {view}: loads alone; open as in the project: "
              f"{'; '.join(f'{key} {listed(names)}' for key, names in sorted(alone.items())) or 'nothing'}")


def check_pins(folder, ports, lef_pins, layout, faults):
    width, height = layout["size"]
    seen = {}
    edges = {}
    for number, line in enumerate((folder / "alabaster_pcg.pins").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            edge, order, layer, x, y, name = words
            order, x, y = int(order), float(x), float(y)
        except ValueError:
            faults.add("pin order", f"line {number} can't be read: {line}")
            continue
        if edge not in ("west", "east", "south", "north"):
            faults.add("pin order", f"line {number} names no edge: {line}")
            continue
        seen.setdefault(name, []).append(number)
        edges.setdefault(edge, []).append((order, y if edge in ("west", "east") else x, name))
        pin = lef_pins.get(name)
        if pin is None:
            continue
        if layer not in pin["shapes"]:
            faults.add("pin order", f"{name} on {layer}, the LEF has {listed(pin['shapes'])}")
            continue
        left, bottom, right, top = pin["shapes"][layer][0]
        if abs((left + right) / 2 - x) > 1e-3 or abs((bottom + top) / 2 - y) > 1e-3:
            faults.add("pin order", f"{name} at ({x}, {y}), the LEF has it at ({(left + right) / 2}, {(bottom + top) / 2})")
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        if min(distances, key=distances.get) != edge:
            faults.add("pin order", f"{name} is listed on the {edge} edge but lies nearest the "
                                    f"{min(distances, key=distances.get)} edge")
    twice = {name for name, lines in seen.items() if len(lines) > 1}
    if twice:
        faults.add("pin order", f"listed more than once: {listed(twice)}")
    if set(ports) - set(seen):
        faults.add("pin order", f"ports not listed: {listed(set(ports) - set(seen))}")
    if set(seen) - set(ports):
        faults.add("pin order", f"listed pins that are no port: {listed(set(seen) - set(ports))}")
    for edge, entries in edges.items():
        orders = [order for order, _, _ in sorted(entries, key=lambda entry: entry[1])]
        if orders != list(range(len(entries))):
            faults.add("pin order", f"the {edge} edge is not numbered 0 to {len(entries) - 1} along the edge")
    print(f"  pin order: {sum(len(lines) for lines in seen.values())} entries, "
          f"{', '.join(f'{edge} {len(entries)}' for edge, entries in edges.items())}")


def check_folder(folder, revision, router, work, cache):
    folder = pathlib.Path(folder)
    work.mkdir(parents=True, exist_ok=True)
    faults = Faults()
    print(f"handoff views: {folder} ({revision})")
    try:
        ports = netlist_ports(folder / "alabaster_pcg.v")
        layout = read_def(folder / "alabaster_pcg.def")
    except (OSError, ValueError) as error:
        faults.add("netlist and DEF", str(error))
        return faults.messages
    print(f"  netlist: {len(ports)} ports")
    checks = (
        ("LEF", lambda: check_lef(folder, ports, layout, faults)),
        ("Liberty", lambda: check_liberty(folder, ports, faults)),
        ("Liberty read-back", lambda: check_liberty_session(folder, ports, router, work, faults)),
        ("SDC", lambda: check_constraints(folder, revision, router, work, faults, cache)),
    )
    lef_pins = {}
    for view, check in checks:
        try:
            result = check()
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.add(view, f"check could not run: {error}")
            continue
        if view == "LEF":
            lef_pins = result or {}
    try:
        check_pins(folder, ports, lef_pins, layout, faults)
    except OSError as error:
        faults.add("pin order", f"check could not run: {error}")
    return faults.messages


# Faulty copies of good views, each with the words that its failure must contain
def self_test_cases():
    def remove_pin(text):
        return re.sub(r"^  PIN m_axis_tdata\[5\]\n.*?^  END m_axis_tdata\[5\]\n", "", text, flags=re.S | re.M)

    def strip_pin_layer(text):
        return re.sub(r"(^  PIN clk_core\n.*?)^      LAYER \S+ ;\n", r"\1", text, count=1, flags=re.S | re.M)

    def remove_obstructions(text):
        return re.sub(r"^  OBS\n.*?^  END\n", "", text, flags=re.S | re.M)

    def top_level_layer(text):
        return text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1)

    def truncate(text):
        return text[:len(text) // 2]

    def falling_output(text):
        start = text.index('pin("m_axis_tvalid")')
        end = text.index("\n    pin(", start)
        return text[:start] + text[start:end].replace("rising_edge", "falling_edge") + text[end:]

    def no_clock(text):
        start = text.index('pin("hclk")')
        return text[:start] + text[start:].replace("clock : true;", "", 1)

    def sourced(text):
        return text + "source constraints/alabaster_pcg_stream.sdc\n"

    def variable(text):
        return "set core_period 7.299\n" + text.replace("-period 7.2990", "-period $core_period")

    def library(text):
        return text.replace("set_driving_cell -lib_cell", "set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell", 1)

    def open_output(text):
        return "".join(line for line in text.splitlines(True)
                       if not re.match(r"set_output_delay .*\[get_ports \{m_axis_tvalid\}\]", line))

    def other_budget(text):
        return re.sub(r"^(set_output_delay) \S+ (.*-max .*\[get_ports \{m_axis_tlast\}\])$", r"\1 9.0000 \2", text, flags=re.M)

    def duplicate(text):
        lines = text.splitlines(True)
        return "".join(lines + [lines[5]])

    def drop(text):
        lines = text.splitlines(True)
        return "".join(lines[:5] + lines[6:])

    def renumber(text):
        return re.sub(r"^(west) 0 ", r"\1 7 ", text, count=1, flags=re.M)

    return [
        ("lef_missing_pin", "alabaster_pcg.lef", remove_pin, "LEF: ports without a PIN"),
        ("lef_pin_without_layer", "alabaster_pcg.lef", strip_pin_layer, "pin clk_core has no LAYER"),
        ("lef_no_obstructions", "alabaster_pcg.lef", remove_obstructions, "no obstruction on the routed layers"),
        ("lef_top_level_layer", "alabaster_pcg.lef", top_level_layer, "which belongs to the top level"),
        ("lib_truncated", "alabaster_pcg_typ.lib", truncate, "Liberty read-back: session liberty_typ failed"),
        ("lib_falling_output", "alabaster_pcg_slow.lib", falling_output, "output m_axis_tvalid has no rising_edge arc"),
        ("lib_no_clock", "alabaster_pcg_fast.lib", no_clock, "hclk is no clock pin"),
        ("lib_mixed_corners", "alabaster_pcg_fast.lib", None, "does not fall from slow to typ to fast"),
        ("sdc_sourced", "alabaster_pcg_func.sdc", sourced, "needs more than itself"),
        ("sdc_variable", "alabaster_pcg_shift.sdc", variable, "needs more than itself"),
        ("sdc_library", "alabaster_pcg_func.sdc", library, "names a library or a clock arrival procedure"),
        ("sdc_open_output", "alabaster_pcg_func.sdc", open_output, "that the project's constraints don't leave: m_axis_tvalid"),
        ("sdc_other_budget", "alabaster_pcg_shift.sdc", other_budget, "stream ports without the"),
        ("pins_duplicate", "alabaster_pcg.pins", duplicate, "listed more than once"),
        ("pins_missing", "alabaster_pcg.pins", drop, "ports not listed"),
        ("pins_renumbered", "alabaster_pcg.pins", renumber, "is not numbered"),
    ]


def self_test(folder, revision, router):
    folder = pathlib.Path(folder).resolve()
    base = ROOT / "build" / "checks" / "handoff_cases"
    shutil.rmtree(base, ignore_errors=True)
    cache = {}
    failed = 0
    print("handoff views self-test: the good views must pass")
    if check_folder(folder, revision, router, base / "good", cache):
        print("handoff views self-test: FAIL (the good views fail)")
        return 1
    for name, target, change, expected in self_test_cases():
        case = base / name
        case.mkdir(parents=True)
        for view in folder.iterdir():
            if view.is_file():
                (case / view.name).symlink_to(view)
        (case / target).unlink()
        if change is None:
            shutil.copy(folder / "alabaster_pcg_slow.lib", case / target)
            (case / target).write_text((case / target).read_text().replace("alabaster_pcg_slow", "alabaster_pcg_fast")
                                       .replace("nom_voltage : 1.08", "nom_voltage : 1.32")
                                       .replace("nom_temperature : 125.0", "nom_temperature : -40.0"))
        else:
            (case / target).write_text(change((folder / target).read_text()))
        print(f"handoff views self-test: case {name}")
        messages = check_folder(case, revision, router, case / "work", cache)
        if any(expected in message for message in messages):
            print(f"handoff views self-test: case {name} fails as it must")
        else:
            failed += 1
            print(f"handoff views self-test: case {name} did not fail with '{expected}'")
    print(f"handoff views self-test: {'FAIL' if failed else 'PASS'} ({len(self_test_cases()) - failed} of "
          f"{len(self_test_cases())} faulty copies caught)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--revision", choices=sorted(STREAM_BUDGETS), required=True)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.folder, args.revision, args.router))
    work = ROOT / "build" / "checks" / "handoff" / pathlib.Path(args.folder).name
    messages = check_folder(args.folder, args.revision, args.router, work, {})
    print(f"handoff views: {'FAIL' if messages else 'PASS'} ({len(messages)} faults)")
    sys.exit(1 if messages else 0)


main()
