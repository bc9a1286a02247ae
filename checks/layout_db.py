# DEF and LEF reader for the checks

import os
import re
import subprocess

ROTATED = {"W", "E", "FW", "FE"}
DEF_TO_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                 "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    """An input that the checks can't read."""


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_spacer(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP") or self.name.startswith(("sg13g2_fill", "sg13g2_decap"))

    @property
    def is_flop(self):
        return "CLK" in self.pins and ("Q" in self.pins or "Q_N" in self.pins)

    @property
    def is_scan_flop(self):
        return self.is_flop and "SCD" in self.pins and "SCE" in self.pins


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        master = pin = None
        layer = site = None
        skipping = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if key == "PROPERTYDEFINITIONS":
                    skipping = True
                    continue
                if master is None:
                    if key == "MACRO":
                        master = Master(words[1])
                        pin = None
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1:2] == ["ROUTING"]:
                        self.routing_layers.append(layer)
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key == "SIZE" and site:
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) == 2 and words[1] in (layer, site):
                        layer = site = None
                    continue
                if key == "CLASS":
                    master.kind = " ".join(words[1:])
                elif key == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: unread SIZE line") from None
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": ""}
                elif key == "DIRECTION" and pin:
                    master.pins[pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    master.pins[pin]["use"] = words[1]
                elif key == "END" and len(words) == 2:
                    if words[1] == master.name:
                        self.masters[master.name] = master
                        master = pin = None
                    elif words[1] == pin:
                        pin = None

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF view of {name}")
        return self.masters[name]

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"no routing layer {name} in the technology LEF")
        return self.routing_layers.index(name)


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master, status, x, y, orient, halo):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient, self.halo = x, y, orient, halo


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layers", "x", "y", "status")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = []
        self.x = self.y = None
        self.status = ""


def statements(lines):
    """Join a section's lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text and " ".join(text).strip():
        yield " ".join(text)


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no DEF {path}")
        self.path = path
        self.name = ""
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.read()

    def read(self):
        sections = {}
        current = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if current:
                    if words[0] == "END" and words[1:2] == [current]:
                        current = None
                    else:
                        sections[current].append(stripped)
                    continue
                key = words[0]
                if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                           "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS"):
                    current = key
                    sections[key] = []
                elif key == "DESIGN":
                    self.name = words[1]
                elif key == "UNITS":
                    self.dbu = int(words[3])
                elif key == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in PAIR.findall(stripped)]
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    self.rows.append(words)
                elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"):
                    pass
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    break
                else:
                    raise CheckError(f"{self.path}:{number}: unread line: {stripped[:80]}")
        if current:
            raise CheckError(f"{self.path}: section {current} has no END")
        if not self.dbu or not self.die:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")
        for statement in statements(sections.get("COMPONENTS", [])):
            self.read_component(statement)
        for statement in statements(sections.get("PINS", [])):
            self.read_pin(statement)
        for statement in statements(sections.get("NETS", [])):
            self.read_net(statement)
        for statement in statements(sections.get("SPECIALNETS", [])):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement))
        for statement in statements(sections.get("BLOCKAGES", [])):
            self.read_blockage(statement)

    def um(self, value):
        return value / self.dbu

    def read_component(self, statement):
        words = statement.replace(";", " ").split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{self.path}: unread component: {statement[:80]}")
        name, master = words[1], words[2]
        status, x, y, orient, halo = "UNPLACED", None, None, "N", None
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        elif {"PLACED", "FIXED", "COVER"} & set(words):
            raise CheckError(f"{self.path}: unread placement of {name}")
        match = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if match:
            halo = tuple(int(value) for value in match.groups())
        self.components[name] = Component(name, master, status, x, y, orient, halo)

    def read_pin(self, statement):
        words = statement.replace(";", " ").split()
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{self.path}: unread pin: {statement[:80]}")
        pin = Pin(words[1])
        for index, word in enumerate(words):
            if word != "+" or index + 1 >= len(words):
                continue
            option = words[index + 1]
            if option == "NET":
                pin.net = words[index + 2]
            elif option == "DIRECTION":
                pin.direction = words[index + 2]
            elif option == "USE":
                pin.use = words[index + 2]
            elif option == "LAYER":
                pin.layers.append(words[index + 2])
            elif option in ("PLACED", "FIXED", "COVER") and pin.x is None:
                pin.status = option
                pin.x, pin.y = int(words[index + 3]), int(words[index + 4])
        self.pins[pin.name] = pin

    def read_net(self, statement):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{self.path}: unread net: {statement[:80]}")
        name = words[1]
        body = words[2] if len(words) > 2 else ""
        plus = body.find(" + ")
        if body.startswith("+"):
            plus = 0
        connections = PAIR.findall(body if plus < 0 else body[:plus])
        self.nets[name] = connections

    def read_blockage(self, statement):
        if "PLACEMENT" not in statement:
            return
        for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            self.blockages.append(tuple(int(value) for value in match.groups()))

    def box(self, component, library):
        """Placed outline of a component in database units."""
        master = library.master(component.master)
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        if component.orient in ROTATED:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def row_boxes(self, library):
        boxes = []
        for words in self.rows:
            try:
                site, x, y = words[2], int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
            except (IndexError, ValueError):
                raise CheckError(f"{self.path}: unread row: {' '.join(words)}") from None
            if site not in library.sites:
                raise CheckError(f"no LEF site {site}")
            site_width, site_height = (round(size * self.dbu) for size in library.sites[site])
            width = (count_x - 1) * step_x + site_width if count_x > 1 else site_width
            height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
            boxes.append((x, y, x + width, y + height))
        return boxes

    def core(self, library):
        boxes = self.row_boxes(library)
        if not boxes:
            raise CheckError(f"{self.path}: no rows, so no core area")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area_figures(design, library):
    """Standard-cell and macro area and the core area, in um2; fill and decap cells are left out."""
    cells = macros = 0.0
    cell_count = macro_count = 0
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block:
            macros += master.area
            macro_count += 1
        elif not master.is_spacer:
            cells += master.area
            cell_count += 1
    core = design.core(library)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    return {"cells": cell_count, "cell_area": cells, "macros": macro_count, "macro_area": macros,
            "core_area": core_area, "utilization": (cells + macros) / core_area}


def flow_settings(path, variables):
    """Values of the layout settings, as Tcl sets them."""
    if not os.path.isfile(path):
        raise CheckError(f"no settings file {path}")
    script = (f"source {{{path}}}\n"
              f"foreach name {{{' '.join(variables)}}} {{\n"
              "  if {[info exists $name]} { puts \"$name\\t[set $name]\" } else { puts \"$name\\t\\u0000\" }\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {path}: {error}") from None
    if result.returncode:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if value == "\0":
            raise CheckError(f"{path} sets no {name}")
        values[name] = value
    return values
