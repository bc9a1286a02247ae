#!/usr/bin/env python3
# Floorplan and scan-chain targets of the placed design

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import DEF_TO_ORIENT, CheckError, Design, Library, area_figures, grow, overlap  # noqa: E402
from spares import group_area, read_settings, spare_plan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The core is sized for 52.5% of the routed block, with the synthesized cell area grown by 1.283 (653,982 um2
# in synthesis to 838,888 um2 routed, runs 001 and 006) and room for the planned spare groups, which do not
# grow. Placement holds the scan flops, the spares and the port and repair buffers but not yet the clock
# trees and their repair, which added 50,121 um2 from run 002 (788,767 um2 placed) to run 006, two points of
# this core. So the placed block lands near 50.5%, and the band keeps the routed base between 52% and 53%,
# which leaves the ECO revision its point below 54%.
UTILIZATION_PLAN = 0.525
GROWTH_PLAN = 1.283
PLACEMENT_BAND = (0.50, 0.51)
TREE_AND_REPAIR = 838888 / 788767
# A derivative sized from its first placement grows it by the base's routed to placed cell area (release 1.1:
# 806,365 um2 placed, 854,795 um2 routed)
PLACED_GROWTH_PLAN = 854795 / 806365
ASPECT_BAND = (1.8, 2.2)
EAST_COLUMN_MIN = 145.0
CHANNEL_TOLERANCE = 0.1
TOP_SIGNAL_LAYER = "Metal5"
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(7)}, 7: "hclk"}
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
SYNC_MODULES = ("sync_bit", "reset_sync")
SETTINGS = ["site", "tech_lef", "stdcell_lef", "sram_lefs", "utilization", "routed_cell_growth", "aspect_ratio",
            "core_margin_x", "core_margin_y", "east_column", "lane_channel", "macro_halo", "pin_layer_horizontal",
            "pin_layer_vertical", "signal_layers", "spare_cells", "spare_groups_planned", "spare_bus_flops",
            "spare_tie_fanout", "spare_tie_low", "spare_tie_high"]
PLACED_SETTINGS = ["placed_cell_area", "placed_to_routed_growth"]
OPTIONAL_SETTINGS = [*PLACED_SETTINGS, "core_frozen"]
SPARE_PREFIX = "spare_"
DEFAULT_SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
LANE_SRAM = re.compile(r"^((?:g_\w+\.)*u_lane_(\d+))\.u_(?:bank|gather)\.u_macro$")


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

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)


def plain_name(name):
    return name.replace("\\", "")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


class Netlist:
    """Connectivity of the DEF: driver and loads of each net, and the net on each pin."""

    def __init__(self, design, library):
        self.design, self.library = design, library
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net

    def direction(self, component, pin):
        master = self.library.master(self.design.components[component].master)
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

    def master(self, component):
        return self.design.components[component].master

    def clock_root(self, component, pin="CLK"):
        """Port behind a clock pin through buffers, inverters and clock gates, and whether it arrives inverted."""
        net, inverted = self.pin_net.get((component, pin)), False
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                return None, inverted
            if source[0] == "PIN":
                return source[1], inverted
            master = self.master(source[0])
            if master in CLOCK_GATES:
                net = self.pin_net.get((source[0], CLOCK_GATES[master]))
            elif is_buffer(master) or is_inverter(master):
                inverted ^= is_inverter(master)
                net = self.pin_net.get((source[0], "A"))
            else:
                return None, inverted
        return None, inverted

    def buffered_root(self, component, pin):
        """Port behind an input pin through buffers only."""
        net = self.pin_net.get((component, pin))
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not is_buffer(self.master(source[0])):
                return None
            net = self.pin_net.get((source[0], "A"))
        return None

    def scan_successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads(net):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin, inverted))
                    continue
                master = self.master(component)
                if pin == "SCD" and self.library.master(master).is_scan_flop:
                    found.append((component, pin, inverted))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = self.pin_net.get((component, "Y" if is_inverter(master) else "X"))
                    if output:
                        queue.append((output, inverted ^ is_inverter(master)))
        return found


def source_text(paths):
    text = []
    for path in paths:
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            raise CheckError(f"no source {path}")
        with open(full) as source:
            text.append(source.read())
    return "\n".join(text)


def design_sources(path):
    if not os.path.isfile(path):
        raise CheckError(f"no design description {path}")
    with open(path) as source:
        design = json.load(source)
    return design["top"], design["files"]


def rtl_lanes(top, files):
    text = source_text(files)
    match = re.search(r"module\s+" + re.escape(top) + r"\s*#\s*\(\s*parameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", text)
    if not match:
        raise CheckError(f"no LANES parameter on module {top}")
    return int(match.group(1))


def synchronizer_instances(files):
    """Instance names of the synchronizer modules in the RTL."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source_text(files), flags=re.S)
    pattern = r"\b(?:" + "|".join(SYNC_MODULES) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
    names = set(re.findall(pattern, text))
    if not names:
        raise CheckError("no synchronizer instances found in the RTL")
    return names


def is_first_stage(name, sync_names):
    parts = plain_name(name).split("$")[0].split(".")
    return len(parts) >= 2 and parts[-1] == "first_stage" and parts[-2] in sync_names


def layer_range(text):
    parts = text.split("-")
    if len(parts) != 2:
        raise CheckError(f"unread layer range {text}")
    return parts


def placed_sizing(settings):
    """Placed cell area and growth that size the core, or None where the synthesized area does."""
    if not settings["placed_cell_area"]:
        return None
    return float(settings["placed_cell_area"]), float(settings["placed_to_routed_growth"])


def check_settings(findings, settings, library, settings_paths):
    findings.group("settings")
    utilization = float(settings["utilization"])
    findings.expect(abs(utilization - UTILIZATION_PLAN) < 0.001,
                    f"floorplan sized for {utilization:.1%} of the routed block",
                    f"floorplan sized for {utilization:.1%}, the plan's figure is {UTILIZATION_PLAN:.1%}")
    growth = float(settings["routed_cell_growth"])
    findings.expect(abs(growth - GROWTH_PLAN) < 0.01, f"synthesized cell area grown by {growth:.3f} for the routed block",
                    f"synthesized cell area grown by {growth:.3f}, the runs' figure is {GROWTH_PLAN:.3f}")
    placed = placed_sizing(settings)
    if placed:
        findings.expect(abs(placed[1] - PLACED_GROWTH_PLAN) < 0.01,
                        f"core sized from {placed[0]:,.0f} um2 placed, grown by {placed[1]:.3f} for the routed block",
                        f"placed cell area grown by {placed[1]:.3f}, the base's routed to placed figure is "
                        f"{PLACED_GROWTH_PLAN:.3f}")
    aspect = 1 / float(settings["aspect_ratio"])
    findings.expect(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], f"aspect ratio setting {aspect:.2f}:1",
                    f"aspect ratio setting {aspect:.2f}:1 is outside {ASPECT_BAND[0]} to {ASPECT_BAND[1]}")
    findings.expect(float(settings["east_column"]) >= EAST_COLUMN_MIN, f"east column {settings['east_column']} um",
                    f"east column setting {settings['east_column']} um is under {EAST_COLUMN_MIN} um")
    findings.expect(float(settings["macro_halo"]) > 0, f"macro halo {settings['macro_halo']} um", "no macro halo is set")

    # Room for the spare groups, one of them with the bus flops
    groups = int(settings["spare_groups_planned"])
    plan = spare_plan(settings["spare_cells"])
    spare_area = 0.0
    if groups > 0:
        spare_area = (groups - 1) * group_area(plan, library, settings) + group_area(
            plan, library, settings, int(settings["spare_bus_flops"]))
    sized = (f"{groups} spare groups planned, {spare_area:,.1f} um2, inside the placed cell area" if placed
             else f"core sized for {groups} spare groups, {spare_area:,.1f} um2")
    findings.expect(groups > 0, sized, "spare_groups_planned leaves no room for spare groups")

    top = library.layer_index(TOP_SIGNAL_LAYER)
    bottom, highest = layer_range(settings["signal_layers"])
    findings.expect(library.layer_index(highest) <= top and library.layer_index(bottom) <= library.layer_index(highest),
                    f"signal routing on {settings['signal_layers']}",
                    f"signal routing on {settings['signal_layers']} goes above {TOP_SIGNAL_LAYER}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        findings.expect(library.layer_index(settings[name]) <= top, f"{name} {settings[name]}",
                        f"{name} {settings[name]} is above {TOP_SIGNAL_LAYER}")

    # The layout scripts may name TopMetal1 for the grid, never TopMetal2
    folders = list(dict.fromkeys(os.path.dirname(os.path.abspath(path)) for path in settings_paths))
    named = []
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            if name.endswith(".tcl"):
                with open(os.path.join(folder, name)) as script:
                    if "TopMetal2" in script.read():
                        named.append(name if folder == folders[0] else os.path.relpath(os.path.join(folder, name), ROOT))
    findings.expect(not named, "no layout script names TopMetal2", f"TopMetal2 is named in {', '.join(named)}")
    return spare_area


def check_outline(findings, design, library, settings, synthesized, spare_area):
    findings.group("outline and utilization")
    core = design.core(library)
    width, height = design.um(core[2] - core[0]), design.um(core[3] - core[1])
    die = design.die
    findings.note(f"die {design.um(die[2] - die[0]):.2f} x {design.um(die[3] - die[1]):.2f} um, "
                  f"core {width:.2f} x {height:.2f} um")
    margins = (design.um(core[0] - die[0]), design.um(core[1] - die[1]),
               design.um(die[2] - core[2]), design.um(die[3] - core[3]))
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    findings.expect(all(abs(m - e) < 0.01 for m, e in zip(margins, (margin_x, margin_y, margin_x, margin_y))),
                    f"core margins {margin_x} and {margin_y} um as set",
                    f"core margins {margins} um differ from the settings' {margin_x} and {margin_y} um")
    aspect = width / height
    findings.expect(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], f"aspect ratio {aspect:.3f}:1",
                    f"aspect ratio {aspect:.3f}:1 is outside {ASPECT_BAND[0]} to {ASPECT_BAND[1]}")
    figures = area_figures(design, library)
    findings.note(f"standard cells {figures['cells']}, {figures['cell_area']:.0f} um2; macros {figures['macros']}, "
                  f"{figures['macro_area']:.0f} um2; core {figures['core_area']:.0f} um2")
    utilization = figures["utilization"]
    band = f"{PLACEMENT_BAND[0]:.1%} to {PLACEMENT_BAND[1]:.1%}"
    findings.expect(PLACEMENT_BAND[0] <= utilization <= PLACEMENT_BAND[1],
                    f"placed utilization {utilization:.2%} (band {band})",
                    f"placed utilization {utilization:.2%} is outside {band}")

    # The floorplan rounds the height up to rows and then the width up to sites
    sized_for, growth = float(settings["utilization"]), float(settings["routed_cell_growth"])
    placed = placed_sizing(settings)
    if placed:
        planned = (placed[0] * placed[1] + figures["macro_area"]) / sized_for
        basis = f"{placed[0]:,.0f} um2 placed x {placed[1]:g} and the SRAMs"
    else:
        planned = (synthesized * growth + spare_area + figures["macro_area"]) / sized_for
        basis = f"{synthesized:,.0f} um2 synthesized x {growth:g}, {spare_area:,.0f} um2 of spares and the SRAMs"
    site_width = library.sites[settings["site"]][0] if settings["site"] in library.sites else 0.0
    excess = figures["core_area"] - planned
    frozen = settings.get("core_frozen", "").split()
    if frozen:
        # A frozen core keeps its size, and the sizing is only reported
        frozen_width, frozen_height = (float(value) for value in frozen)
        findings.expect(abs(width - frozen_width) < 0.01 and abs(height - frozen_height) < 0.01,
                        f"core {width:.2f} x {height:.2f} um as frozen",
                        f"core {width:.2f} x {height:.2f} um is not the frozen {frozen_width:.2f} x "
                        f"{frozen_height:.2f} um")
        findings.note(f"{basis} size {planned:,.0f} um2 at {sized_for:.1%}, the frozen core "
                      f"{figures['core_area']:,.0f} um2")
    else:
        findings.expect(-1.0 <= excess <= height * site_width + 1.0,
                        f"core of {figures['core_area']:,.0f} um2 sized for {basis} at {sized_for:.1%}",
                        f"core of {figures['core_area']:,.0f} um2 is not the {planned:,.0f} um2 that {basis} size "
                        f"at {sized_for:.1%}")

    if placed:
        findings.note(f"placed standard cells {figures['cell_area']:,.0f} um2 against the {placed[0]:,.0f} um2 "
                      f"that sized the core")
        routed = (figures["cell_area"] * placed[1] + figures["macro_area"]) / figures["core_area"]
    else:
        spares = sum(library.master(c.master).area for name, c in design.components.items()
                     if name.startswith(SPARE_PREFIX))
        routed = ((figures["cell_area"] - spares) * TREE_AND_REPAIR + spares + figures["macro_area"]) / figures["core_area"]
    findings.note(f"routed block expected near {routed:.1%} after the clock trees and repair")
    return core


def lane_paths(findings, macros, lanes):
    """Instance path of each lane, from its SRAMs' names, since a generate block may hold a lane."""
    found = {}
    for name in macros:
        match = LANE_SRAM.match(name)
        if match:
            found.setdefault(int(match.group(2)), set()).add(match.group(1))
    paths = {}
    for lane in range(lanes):
        scopes = sorted(found.get(lane, ()))
        if len(scopes) > 1:
            findings.fail(f"lane {lane}'s SRAMs sit under {' and '.join(scopes)}")
        paths[lane] = scopes[0] if scopes else f"u_lane_{lane}"
        if paths[lane] != f"u_lane_{lane}":
            findings.note(f"lane {lane} under {paths[lane]}")
    return paths


def derived_channel(path):
    """Lane channel that the floorplan derived from the netlist, as its report gives it."""
    if not os.path.isfile(path):
        raise CheckError(f"no floorplan report {path}")
    with open(path) as source:
        match = re.search(r"\blane channels: ([0-9.]+) um", source.read())
    if not match:
        raise CheckError(f"no lane channel in the floorplan report {path}")
    return float(match.group(1))


def planned_macros(lanes, paths):
    """Instance, orientation and side of each SRAM in the plan: north lanes have the bank above, south lanes below."""
    plan = {}
    for lane in range(lanes):
        north = lane < 2
        plan[f"{paths[lane]}.u_bank.u_macro"] = ("R0" if north else "MX", lane)
        plan[f"{paths[lane]}.u_gather.u_macro"] = ("MX" if north else "R0", lane)
    plan["u_vector.u_store_a.u_macro"] = ("R0", None)
    plan["u_vector.u_store_b.u_macro"] = ("MX", None)
    return plan


def check_macros(findings, design, library, settings, core, lanes, derived):
    findings.group("SRAM placement")
    um = design.um
    macros = {name: c for name, c in design.components.items() if library.master(c.master).is_block}
    paths = lane_paths(findings, macros, lanes)
    plan = planned_macros(lanes, paths)
    findings.expect(set(macros) == set(plan), f"{len(plan)} SRAMs for {lanes} lanes",
                    f"SRAMs {sorted(set(macros) ^ set(plan))} differ from the plan for {lanes} lanes")
    boxes = {}
    width = max(28, *map(len, plan))
    for name, (orientation, _) in plan.items():
        if name not in macros:
            continue
        component = macros[name]
        box = design.box(component, library)
        boxes[name] = box
        placed = DEF_TO_ORIENT.get(component.orient, component.orient)
        if component.status not in ("FIXED", "COVER"):
            findings.fail(f"{name} is {component.status}, not fixed")
        if placed != orientation:
            findings.fail(f"{name} is placed {placed}, the plan has {orientation}")
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            findings.fail(f"{name} lies outside the core")
        findings.note(f"{name:{width}s} {placed:3s} ({um(box[0]):8.2f} {um(box[1]):8.2f}) "
                      f"({um(box[2]):8.2f} {um(box[3]):8.2f})")
    if len(boxes) != len(plan):
        return boxes

    # Lanes: bank and gather face each other across the channel, in two columns
    row = library.sites[settings["site"]][1] if settings["site"] in library.sites else 0.0
    if derived is None:
        channel = float(settings["lane_channel"])
    else:
        channel = derived
        findings.note(f"lane channel {channel:.2f} um as the floorplan derived it, up to a row ({row:g} um) more "
                      f"once on whole rows")
    before = len(findings.failures)
    for lane in range(lanes):
        bank, gather = boxes[f"{paths[lane]}.u_bank.u_macro"], boxes[f"{paths[lane]}.u_gather.u_macro"]
        north = lane < 2
        gap = um(bank[1] - gather[3]) if north else um(gather[1] - bank[3])
        if derived is None and abs(gap - channel) > CHANNEL_TOLERANCE * channel:
            findings.fail(f"lane {lane} channel is {gap:.1f} um, the plan has about {channel:.0f} um")
        if derived is not None and not channel - 0.01 <= gap <= channel + row + 0.01:
            findings.fail(f"lane {lane} channel is {gap:.1f} um, the floorplan derived {channel:.2f} um")
        if bank[0] != gather[0]:
            findings.fail(f"lane {lane} bank and gather are not in one column")
        if lane >= 2:
            above = boxes[f"{paths[lane - 2]}.u_bank.u_macro"]
            if above[0] != bank[0]:
                findings.fail(f"lane {lane} is not in the column of lane {lane - 2}")
        if north and um(core[3] - bank[3]) > 2 * row + 1e-6:
            findings.fail(f"lane {lane} bank is not against the north edge")
        if not north and um(bank[1] - core[1]) > 2 * row + 1e-6:
            findings.fail(f"lane {lane} bank is not against the south edge")
    if lanes >= 2:
        first, second = boxes[f"{paths[0]}.u_bank.u_macro"], boxes[f"{paths[1]}.u_bank.u_macro"]
        if not first[2] <= second[0]:
            findings.fail("lane 0 is not west of lane 1")

    # Stores: east of the lanes, their channel in line with the north lane channels
    lane_east = max(box[2] for name, box in boxes.items() if LANE_SRAM.match(name))
    store_a, store_b = boxes["u_vector.u_store_a.u_macro"], boxes["u_vector.u_store_b.u_macro"]
    if min(store_a[0], store_b[0]) < lane_east:
        findings.fail("the vector stores are not east of the lanes")
    north_bank, north_gather = boxes[f"{paths[0]}.u_bank.u_macro"], boxes[f"{paths[0]}.u_gather.u_macro"]
    if abs(um(store_a[1] - north_bank[1])) > row + 1e-6 or abs(um(store_b[3] - north_gather[3])) > row + 1e-6:
        findings.fail("the vector channel is not in line with the north lane channels")
    if len(findings.failures) == before:
        findings.ok("orientations, columns, channels and the vector channel follow the plan")

    # South edge east of the lanes and the east column stay free of macros
    middle = (core[1] + core[3]) / 2
    south_east = [name for name, box in boxes.items() if box[1] < middle and box[2] > lane_east]
    findings.expect(not south_east, "no macro on the south edge east of the lanes",
                    f"macros on the south edge east of the lanes: {', '.join(south_east)}")
    column = um(core[2] - max(box[2] for box in boxes.values()))
    findings.expect(column >= EAST_COLUMN_MIN, f"east column {column:.2f} um free of macros",
                    f"east column is {column:.2f} um, under {EAST_COLUMN_MIN} um")
    return boxes


def check_halo(findings, design, library, settings, boxes):
    findings.group("macro halo")
    halo = round(float(settings["macro_halo"]) * design.dbu)
    zones = {name: grow(box, halo - 1) for name, box in boxes.items()}
    for name, component in design.components.items():
        if component.halo and name in boxes:
            left, bottom, right, top = component.halo
            box = boxes[name]
            zones[name] = (box[0] - left + 1, box[1] - bottom + 1, box[2] + right - 1, box[3] + top - 1)
    rows = [box for box in design.row_boxes(library) if any(overlap(box, zone) for zone in zones.values())]
    findings.expect(not rows, f"no row within {halo / design.dbu:g} um of a macro",
                    f"{len(rows)} rows reach into a macro halo")
    intruders = []
    for name, component in design.components.items():
        master = library.master(component.master)
        if master.is_block or component.x is None:
            continue
        box = design.box(component, library)
        for macro, zone in zones.items():
            if overlap(box, zone):
                intruders.append(f"{name} in the halo of {macro}")
        for blockage in design.blockages:
            if overlap(box, blockage):
                intruders.append(f"{name} on a placement blockage")
    for text in intruders[:10]:
        findings.fail(text)
    if len(intruders) > 10:
        findings.fail(f"{len(intruders) - 10} more cells in macro halos")
    if not intruders:
        findings.ok("no standard cell in a macro halo or on a placement blockage")


def port_side(design, pin):
    x0, y0, x1, y1 = design.die
    tolerance = 2 * design.dbu
    if pin.x - x0 <= tolerance:
        return "west"
    if x1 - pin.x <= tolerance:
        return "east"
    if pin.y - y0 <= tolerance:
        return "south"
    if y1 - pin.y <= tolerance:
        return "north"
    return "inside"


def planned_side(name):
    if name == "step_strobe" or name.startswith("s_axis_"):
        return "west"
    if name.startswith("m_axis_"):
        return "east"
    return "south"


def check_pins(findings, design, boxes):
    findings.group("pins")
    y0, y1 = design.die[1], design.die[3]
    third = (y1 - y0) / 3
    lane_east = max((box[2] for name, box in boxes.items() if LANE_SRAM.match(name)), default=design.die[0])
    counts = {}
    wrong = []
    for name, pin in sorted(design.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            wrong.append(f"{name} is not placed")
            continue
        side, plan = port_side(design, pin), planned_side(name)
        counts[plan] = counts.get(plan, 0) + 1
        if side != plan:
            wrong.append(f"{name} is on the {side} edge, the plan has {plan}")
        elif plan in ("west", "east") and not (y0 + third <= pin.y <= y1 - third):
            wrong.append(f"{name} is outside the middle third of the {plan} edge")
        elif plan == "south" and pin.x < lane_east:
            wrong.append(f"{name} is on the south edge under the lanes")
    for text in wrong[:12]:
        findings.fail(text)
    if len(wrong) > 12:
        findings.fail(f"{len(wrong) - 12} more pins off their planned place")
    if not wrong:
        findings.ok(f"west {counts.get('west', 0)} and east {counts.get('east', 0)} pins in the middle third, "
                    f"south {counts.get('south', 0)} pins east of the lanes")


def trace_chains(findings, netlist):
    chains = {}
    for number in sorted(CHAIN_CLOCKS):
        port = f"scan_in[{number}]"
        net = netlist.port_net.get(port)
        members, inversions = [], 0
        seen = set()
        if net is None:
            findings.fail(f"chain {number}: {port} drives nothing")
            continue
        while True:
            successors = netlist.scan_successors(net)
            where = members[-1] if members else port
            if not successors:
                findings.fail(f"chain {number} breaks after {plain_name(where)} ({len(members)} flops)")
                break
            if len(successors) > 1:
                names = ", ".join(plain_name(s[1] if s[0] == "PIN" else s[0]) for s in successors[:4])
                findings.fail(f"chain {number} forks after {plain_name(where)} into {names}")
                break
            component, pin, inverted = successors[0]
            inversions += inverted
            if component == "PIN":
                if pin != f"scan_out[{number}]":
                    findings.fail(f"chain {number} ends at {pin}")
                    break
                chains[number] = (members, inversions)
                break
            if component in seen:
                findings.fail(f"chain {number} loops at {plain_name(component)}")
                break
            seen.add(component)
            members.append(component)
            net = netlist.pin_net.get((component, "Q"))
            if net is None:
                findings.fail(f"chain {number}: {plain_name(component)} has no Q net")
                break
    return chains


def check_scan(findings, design, library, stitch_path, swap_path, sync_names):
    findings.group("scan chains")
    netlist = Netlist(design, library)
    flops = {name for name, c in design.components.items() if library.master(c.master).is_flop}
    first_stages = {name for name in flops if is_first_stage(name, sync_names)}
    findings.note(f"{len(flops)} flops, {len(first_stages)} synchronizer first stages "
                  f"({', '.join(sorted(plain_name(n) for n in first_stages))})")
    if not first_stages:
        findings.fail("no synchronizer first stage found in the netlist")

    # The flow's own list of the stages it left out must agree with the RTL's synchronizers
    with open(swap_path) as source:
        swap = json.load(source)
    listed = set(swap.get("synchronizer_first_stages", []))
    findings.expect(listed == first_stages, "the scan swap left out exactly the synchronizer first stages",
                    f"the scan swap's first stages differ from the RTL's: "
                    f"{sorted(plain_name(n) for n in listed ^ first_stages)[:6]}")

    chains = trace_chains(findings, netlist)
    clocks = {name: netlist.clock_root(name) for name in flops}
    unclocked = sorted(name for name, (port, _) in clocks.items() if port not in ("clk_core", "hclk"))
    for name in unclocked[:5]:
        findings.fail(f"{plain_name(name)} is clocked from {clocks[name][0]}, not from clk_core or hclk")

    owner = {}
    for number, (members, inversions) in sorted(chains.items()):
        clock = CHAIN_CLOCKS[number]
        foreign = [name for name in members if clocks[name][0] != clock]
        domains = sorted({str(clocks[name][0]) for name in members})
        if foreign:
            findings.fail(f"chain {number} crosses from {clock} to {', '.join(d for d in domains if d != clock)} "
                          f"at {plain_name(foreign[0])} ({len(foreign)} flops)")
        rising_seen = False
        for name in members:
            if clocks[name][1] and rising_seen:
                findings.fail(f"chain {number}: falling-edge {plain_name(name)} follows a rising-edge flop")
                break
            rising_seen |= not clocks[name][1]
        if inversions % 2:
            findings.fail(f"chain {number} inverts its data ({inversions} inverters)")
        if members and members[-1] in first_stages:
            findings.fail(f"chain {number} ends on the synchronizer first stage {plain_name(members[-1])}")
        for name in members:
            if name in owner:
                findings.fail(f"{plain_name(name)} is on chains {owner[name]} and {number}")
            owner[name] = number
        findings.note(f"chain {number} on {clock}: {len(members)} flops, {plain_name(members[0]) if members else '-'} "
                      f"to {plain_name(members[-1]) if members else '-'}")

    in_chains = [name for name in first_stages if name in owner]
    for name in in_chains:
        findings.fail(f"synchronizer first stage {plain_name(name)} is on chain {owner[name]}")
    missing = sorted(flops - set(owner) - first_stages)
    for name in missing[:8]:
        findings.fail(f"{plain_name(name)} is on no chain")
    if len(missing) > 8:
        findings.fail(f"{len(missing) - 8} more flops on no chain")
    findings.expect(len(chains) == len(CHAIN_CLOCKS) and not missing and not in_chains,
                    f"every flop but the {len(first_stages)} first stages on exactly one of {len(chains)} chains",
                    "the chains do not hold every flop exactly once")

    # Every scan enable comes from scan_en through buffers
    loose = [name for name in owner if netlist.buffered_root(name, "SCE") != "scan_en"]
    findings.expect(not loose, "every scan flop's SCE is driven from scan_en",
                    f"{len(loose)} scan flops take SCE from elsewhere, e.g. {plain_name(loose[0]) if loose else ''}")

    # The stitch report must describe the same chains
    with open(stitch_path) as source:
        stitch = json.load(source)
    reported = {entry["chain"]: entry for entry in stitch.get("chains", [])}
    findings.expect(sorted(reported) == sorted(CHAIN_CLOCKS), f"the stitch report lists chains 0 to {len(CHAIN_CLOCKS) - 1}",
                    f"the stitch report lists chains {sorted(reported)}")
    for number, entry in sorted(reported.items()):
        planned = CHAIN_CLOCKS.get(number)
        if entry.get("clock") != planned:
            findings.fail(f"the stitch report puts chain {number} on {entry.get('clock')}, a crossing from {planned}")
        if number in chains:
            members = chains[number][0]
            if entry.get("flops") != len(members):
                findings.fail(f"the stitch report gives chain {number} {entry.get('flops')} flops, the netlist {len(members)}")
            elif members and (entry.get("first") != members[0] or entry.get("last") != members[-1]):
                findings.fail(f"the stitch report's ends of chain {number} differ from the netlist's")
    return chains


def run(args):
    findings = Findings()
    start = time.time()
    try:
        settings_paths = [os.path.abspath(path) for path in args.settings or [DEFAULT_SETTINGS]]
        print(f"floorplan targets: {args.def_file}", flush=True)
        if len(settings_paths) > 1:
            print(f"   settings {', '.join(os.path.relpath(path, ROOT) for path in settings_paths)}, later ones overriding",
                  flush=True)

        # The layout settings may name the flow's results folder, which is the DEF's own
        environment = dict(os.environ, FLOW_DIR=os.path.dirname(os.path.abspath(args.def_file)))
        settings = read_settings(settings_paths, SETTINGS, OPTIONAL_SETTINGS, environment)
        library = Library()
        for lef in [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]:
            library.read(lef)
        print(f"   read {len(library.masters)} LEF masters", flush=True)
        design = Design(args.def_file)
        print(f"   read {design.name}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets", flush=True)
        top, files = design_sources(args.design)
        lanes = args.lanes if args.lanes else rtl_lanes(top, files)
        sync_names = synchronizer_instances(files)
        for path in (args.stitch_json, args.swap_json):
            if not os.path.isfile(path):
                raise CheckError(f"no scan report {path}")
        synthesized = None
        if not placed_sizing(settings):
            if not os.path.isfile(args.synth_json):
                raise CheckError(f"no synthesis report {args.synth_json}")
            with open(args.synth_json) as source:
                synthesized = float(json.load(source)["area_um2"])
        derived = derived_channel(args.floorplan_report) if args.floorplan_report else None

        spare_area = check_settings(findings, settings, library, settings_paths)
        core = check_outline(findings, design, library, settings, synthesized, spare_area)
        boxes = check_macros(findings, design, library, settings, core, lanes, derived)
        check_halo(findings, design, library, settings, boxes)
        check_pins(findings, design, boxes)
        check_scan(findings, design, library, args.stitch_json, args.swap_json, sync_names)
    except Exception as error:  # a crash is a failed check, reported like any other
        findings.fail(f"check could not run: {type(error).__name__}: {error}")
    print(f"floorplan targets: {len(findings.failures)} failures in {time.time() - start:.1f} s")
    if findings.failures:
        print("floorplan targets: FAIL")
        return 1
    print("floorplan targets: PASS")
    return 0


def derivative_cases(good, settings_path, out):
    """Cases of a derivative built from the good one: sizing by the placed area, a lane under a generate block
    and the lane channel from a floorplan report."""
    def_path = good["args"][0]
    settings = read_settings(settings_path, SETTINGS)
    library = Library()
    for lef in [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]:
        library.read(lef)
    figures = area_figures(Design(def_path), library)
    with open(def_path) as source:
        def_text = source.read()

    # Size the placed area so that the good core holds it at the planned utilization
    growth = round(PLACED_GROWTH_PLAN, 3)
    fitting = ((figures["core_area"] - 0.5) * float(settings["utilization"]) - figures["macro_area"]) / growth

    def case(name, expect, says, settings_text=None, report=None, def_edit=None, replace=()):
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        arguments = list(good["args"])
        for old, new in replace:
            arguments = [word.replace(old, new) for word in arguments]
        if settings_text is not None:
            override = os.path.join(folder, "settings.tcl")
            with open(override, "w") as target:
                target.write(settings_text)
            arguments += ["--settings", override]
        if report is not None:
            report_path = os.path.join(folder, "2_1_floorplan.rpt")
            if report:
                with open(report_path, "w") as target:
                    target.write(report)
            elif os.path.exists(report_path):
                os.remove(report_path)
            arguments += ["--floorplan-report", report_path]
        if def_edit:
            arguments[0] = os.path.join(folder, "3_place.def")
            with open(arguments[0], "w") as target:
                target.write(def_edit(def_text))
        return {"name": name, "expect": expect, "says": says, "args": arguments}

    def placed(area, factor=growth):
        return f"set placed_cell_area {area:.1f}\nset placed_to_routed_growth {factor:.3f}\n"

    def rename(*kinds):
        def edit(text):
            for kind in kinds:
                text = re.sub(rf"(?<= )u_lane_2\.u_{kind}\.u_macro(?= )", f"g_lane_2.u_lane_2.u_{kind}.u_macro", text)
            return text
        return edit

    gaps = "gaps: 100.00, 120.00, 200.00 um, east column: 150.00 um, lane channels: {} um, middle row: 300.00 um\n"
    unsized = ("1_synth.stats.json", "missing_synth.json")
    return [
        case("placed_sizing", "PASS", f"sized for {fitting:,.0f} um2 placed x {growth:g} and the SRAMs at 52.5%",
             placed(fitting), replace=[unsized]),
        case("placed_sizing_stale", "FAIL", "um2 placed x 1.06 and the SRAMs size at 52.5%", placed(1.03 * fitting)),
        case("placed_growth", "FAIL", "the base's routed to placed figure is 1.060",
             placed(fitting * growth / 1.2, 1.2)),
        case("generate_lane", "PASS", "lane 2 under g_lane_2.u_lane_2", def_edit=rename("bank", "gather")),
        case("split_lane", "FAIL", "lane 2's SRAMs sit under g_lane_2.u_lane_2 and u_lane_2", def_edit=rename("bank")),
        case("derived_channel", "PASS", "lane channel 165.00 um as the floorplan derived it",
             "set lane_channel 220.0\n", gaps.format("165.00")),
        case("derived_channel_wide", "FAIL", "the floorplan derived 175.00 um", report=gaps.format("175.00")),
        case("report_without_channel", "FAIL", "no lane channel in the floorplan report",
             report=gaps.replace("lane channels: {} um, ", "")),
        case("no_floorplan_report", "FAIL", "no floorplan report", report=""),
    ]


def self_test(args):
    cases_dir = os.path.join(ROOT, "tests", "cases", "checks")
    out = os.path.join(ROOT, "build", "checks", "floorplan_cases")
    settings_path = os.path.abspath((args.settings or [DEFAULT_SETTINGS])[0])
    print(f"self-test: writing cases to {out}", flush=True)
    result = subprocess.run([sys.executable, os.path.join(cases_dir, "make_floorplan_cases.py"),
                             "--out", out, "--settings", settings_path])
    if result.returncode:
        print("self-test: the case generator failed\nself-test: FAIL")
        return 1
    with open(os.path.join(out, "cases.json")) as source:
        cases = json.load(source)

    # Add the derivative's cases to the generator's
    good = next((case for case in cases if case["name"] == "good"), None)
    if good is None:
        print("self-test: the generator wrote no good case\nself-test: FAIL")
        return 1
    try:
        cases += derivative_cases(good, settings_path, out)
    except (CheckError, OSError) as error:
        print(f"self-test: the derivative's cases could not be written: {error}\nself-test: FAIL")
        return 1
    print(f"self-test: {len(cases)} cases", flush=True)
    wrong = 0
    for case in cases:
        command = [sys.executable, os.path.abspath(__file__), *case["args"]]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 and result.stdout.rstrip().endswith("PASS") else "FAIL"
        said = case.get("says", "") in result.stdout
        good = verdict == case["expect"] and said
        wrong += not good
        print(f"self-test: {case['name']:22s} expected {case['expect']}, got {verdict}"
              + (f", says '{case['says']}'" if case.get("says") else "") + ("" if good else "  <-- WRONG"), flush=True)
        if not good:
            print("\n".join("    " + line for line in result.stdout.splitlines()[-25:]))
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("self-test: " + ("PASS" if not wrong else "FAIL"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build", "flow", "3_place.def"))
    parser.add_argument("--settings", action="append",
                        help="layout settings, given again for each file read after the shared ones")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose RTL gives the lane count and the synchronizers")
    parser.add_argument("--floorplan-report",
                        help="floorplan report whose derived lane channel replaces the settings' lane_channel")
    parser.add_argument("--stitch-json", default=os.path.join(ROOT, "build", "flow", "3_2_stitch.json"))
    parser.add_argument("--swap-json", default=os.path.join(ROOT, "build", "flow", "2_2_scan.json"))
    parser.add_argument("--synth-json", default=os.path.join(ROOT, "build", "flow", "1_synth.stats.json"))
    parser.add_argument("--lanes", type=int, default=0, help="lane count; by default the RTL's LANES")
    parser.add_argument("--self-test", action="store_true", help="run the check on the good and bad cases")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else run(args))


main()
