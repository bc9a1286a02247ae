#!/usr/bin/env python3
# Good and faulty placed designs for the floorplan check's self-test

import argparse
import copy
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "checks"))
from layout_db import Library  # noqa: E402
from spares import group_area, read_settings, spare_plan  # noqa: E402

DBU = 1000
CORE_WIDTH = 2243.52
CORE_HEIGHT = 1122.66
LANES = 3
FILL_MASTER = "sg13g2_buf_16"
TARGET_UTILIZATION = 0.505
SETTINGS = ["site", "tech_lef", "stdcell_lef", "sram_lefs", "core_margin_x", "core_margin_y", "east_column",
            "lane_channel", "macro_halo", "utilization", "routed_cell_growth", "spare_cells", "spare_groups_planned",
            "spare_bus_flops", "spare_tie_fanout", "spare_tie_low", "spare_tie_high"]


def dbu(value):
    return int(round(value * DBU))


class Case:
    def __init__(self):
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.chains = []
        self.first_stages = []
        self.extra_lines = []
        self.synthesized = 0.0

    def add(self, name, master, x, y, orient="N", status="PLACED"):
        self.components[name] = [master, status, x, y, orient]

    def connect(self, net, component, pin):
        self.nets.setdefault(net, []).append((component, pin))

    def disconnect(self, component, pin):
        for net, pins in self.nets.items():
            if (component, pin) in pins:
                pins.remove((component, pin))

    def write_def(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN alabaster_pcg ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( {self.die[0]} {self.die[1]} ) ( {self.die[2]} {self.die[3]} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} CoreSite {x} {y} {'N' if index % 2 else 'FS'} DO {sites} BY 1 STEP 480 0 ;")
        lines += self.extra_lines
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, (direction, use, layer, x, y) in self.pins.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append(f"      + PORT + LAYER {layer} ( -100 -360 ) ( 100 360 ) + FIXED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, pins in self.nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in pins) + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def write_synthesis(self, path):
        with open(path, "w") as out:
            json.dump({"area_um2": round(self.synthesized, 1)}, out, indent=1)

    def write_reports(self, stitch_path, swap_path):
        chains = [{"chain": number, "clock": clock, "flops": len(flops), "first": flops[0], "last": flops[-1]}
                  for number, clock, flops in self.chains]
        with open(stitch_path, "w") as out:
            json.dump({"step": "stitch", "chains": chains}, out, indent=1)
        with open(swap_path, "w") as out:
            json.dump({"step": "swap", "synchronizer_first_stages": sorted(self.first_stages)}, out, indent=1)


def build(settings, library):
    case = Case()
    site_width, row_height = library.sites[settings["site"]]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    halo, channel = float(settings["macro_halo"]), float(settings["lane_channel"])
    east_column = float(settings["east_column"])
    x0, y0 = margin_x, margin_y
    x1, y1 = x0 + CORE_WIDTH, y0 + CORE_HEIGHT
    case.die = (0, 0, dbu(x1 + margin_x), dbu(y1 + margin_y))
    die_width, die_height = x1 + margin_x, y1 + margin_y

    # SRAMs as the plan places them
    lane_master, store_master = "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"
    lane_width = library.master(lane_master).width
    store_width, sram_height = library.master(store_master).width, library.master(store_master).height
    gap = (CORE_WIDTH - east_column - 2 * lane_width - store_width) / 3
    columns = [x0 + gap, x0 + 2 * gap + lane_width]
    store_x = (x1 - east_column - store_width) // site_width * site_width
    north_bank = y0 + ((y1 - sram_height - y0) // row_height) * row_height
    north_gather = y0 + ((north_bank - channel - sram_height - y0) // row_height) * row_height
    south_gather = y0 + -(-(sram_height + channel) // row_height) * row_height
    boxes = []

    def sram(name, master, x, y, orient):
        x = round(x / site_width) * site_width
        case.add(name, master, dbu(x), dbu(y), orient, "FIXED")
        boxes.append((x, y, x + library.master(master).width, y + library.master(master).height))

    for lane in range(LANES):
        x = columns[lane % 2]
        if lane < 2:
            sram(f"u_lane_{lane}.u_bank.u_macro", lane_master, x, north_bank, "N")
            sram(f"u_lane_{lane}.u_gather.u_macro", lane_master, x, north_gather, "FS")
        else:
            sram(f"u_lane_{lane}.u_gather.u_macro", lane_master, x, south_gather, "N")
            sram(f"u_lane_{lane}.u_bank.u_macro", lane_master, x, y0, "FS")
    sram("u_vector.u_store_a.u_macro", store_master, store_x, north_bank, "N")
    sram("u_vector.u_store_b.u_macro", store_master, store_x, north_gather, "FS")

    # Rows, cut under the SRAMs and their halos
    segments = []
    y = y0
    while y + row_height <= y1 + 1e-6:
        blocked = sorted((b[0] - halo, b[2] + halo) for b in boxes if b[1] - halo < y + row_height and y < b[3] + halo)
        start = x0
        for left, right in blocked + [(x1, x1)]:
            end = min(left, x1)
            sites = int((end - start) // site_width + 1e-6)
            if sites > 0:
                segments.append((start, y, sites))
                case.rows.append((dbu(start), dbu(y), sites))
            start = max(start, x0 + -(-(right - x0) // site_width) * site_width)
        y += row_height

    # Standard cells spread evenly over the rows up to the target utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)

    # Synthesized area that sizes this core, half a site column below its width
    plan = spare_plan(settings["spare_cells"])
    groups = int(settings["spare_groups_planned"])
    case.spare_area = (groups - 1) * group_area(plan, library, settings) + group_area(
        plan, library, settings, int(settings["spare_bus_flops"]))
    sized = CORE_WIDTH * CORE_HEIGHT - CORE_HEIGHT * site_width / 2
    case.growth = float(settings["routed_cell_growth"])
    case.synthesized = (sized * float(settings["utilization"]) - case.spare_area - macro_area) / case.growth
    fill = library.master(FILL_MASTER)
    target = TARGET_UTILIZATION * CORE_WIDTH * CORE_HEIGHT - macro_area
    row_area = sum(sites * site_width * row_height for _, _, sites in segments)
    pitch = fill.width * row_area / target
    count = 0
    for start, y, sites in segments:
        position = start
        while position + fill.width <= start + sites * site_width + 1e-6:
            case.add(f"fill_{count}", FILL_MASTER, dbu(round(position / site_width) * site_width), dbu(y))
            count += 1
            position += pitch

    # Flops in a free band between the lanes, where no halo reaches
    band_y = y0 + round(((south_gather + sram_height + north_gather) / 2 - y0) / row_height) * row_height
    spot = [dbu(x0 + 40)]

    def cell(name, master):
        case.add(name, master, spot[0], dbu(band_y))
        spot[0] += dbu(20)

    # Clocks: a clock gate in front of chain 2, an inverter pair in front of chain 4
    cell("u_lane_0.u_clock_gate.u_cell", "sg13g2_slgcp_1")
    case.connect("clk_core", "PIN", "clk_core")
    case.connect("clk_core", "u_lane_0.u_clock_gate.u_cell", "CLK")
    case.connect("scan_mode", "PIN", "scan_mode")
    case.connect("scan_mode", "u_lane_0.u_clock_gate.u_cell", "SCE")
    case.connect("lane_clock", "u_lane_0.u_clock_gate.u_cell", "GCLK")
    cell("clock_inverter_0", "sg13g2_inv_4")
    cell("clock_inverter_1", "sg13g2_inv_4")
    case.connect("clk_core", "clock_inverter_0", "A")
    case.connect("clock_inverted", "clock_inverter_0", "Y")
    case.connect("clock_inverted", "clock_inverter_1", "A")
    case.connect("clock_restored", "clock_inverter_1", "Y")
    case.connect("hclk", "PIN", "hclk")
    case.connect("scan_en", "PIN", "scan_en")
    cell("scan_en_buffer", "sg13g2_buf_4")
    case.connect("scan_en", "scan_en_buffer", "A")
    case.connect("scan_en_buffered", "scan_en_buffer", "X")

    # Synchronizers: first stages stay plain flops, second stages join the chains
    synchronizers = {"u_core_reset": "clk_core", "u_bridge.u_request_sync": "clk_core",
                     "u_bus_reset": "hclk", "u_bridge.u_acknowledge_sync": "hclk", "u_bridge.u_core_ready_sync": "hclk"}
    second_stages = {"clk_core": [], "hclk": []}
    for path, clock in synchronizers.items():
        first, second = f"{path}.first_stage$_DFF_PN0_", f"{path}.second_stage$_DFF_PN0_"
        cell(first, "sg13g2_dfrbpq_1")
        case.connect(clock, first, "CLK")
        case.connect(f"{path}.first_q", first, "Q")
        case.connect(f"{path}.first_q", second, "D")
        case.first_stages.append(first)
        second_stages[clock].append(second)

    # Chains 0 to 6 on clk_core and chain 7 on hclk
    plan = [(number, "clk_core") for number in range(7)] + [(7, "hclk")]
    for number, clock in plan:
        flops = [f"u_unit_{number}.state\\[{bit}\\]$_DFF_P_" for bit in range(4)]
        if number < 2:
            flops[1] = second_stages["clk_core"][number]
        if number == 7:
            flops = second_stages["hclk"] + ["u_ahb.request$_DFF_PN0_"]
        clock_net = {2: "lane_clock", 4: "clock_restored"}.get(number, clock)
        previous = f"scan_in[{number}]"
        case.connect(previous, "PIN", previous)
        for index, flop in enumerate(flops):
            cell(flop, "sg13g2_sdfrbpq_1")
            case.connect(clock_net, flop, "CLK")
            case.connect("scan_en_buffered" if number == 5 else "scan_en", flop, "SCE")
            case.connect(previous, flop, "SCD")
            previous = f"chain_{number}_q{index}"
            case.connect(previous, flop, "Q")
            if number == 1 and index == 1:
                cell("scan_buffer_1", "sg13g2_buf_2")
                case.connect(previous, "scan_buffer_1", "A")
                previous = "chain_1_buffered"
                case.connect(previous, "scan_buffer_1", "X")
        output = f"scan_out_buffer_{number}"
        cell(output, "sg13g2_buf_2")
        case.connect(previous, output, "A")
        case.connect(f"scan_out[{number}]", output, "X")
        case.connect(f"scan_out[{number}]", "PIN", f"scan_out[{number}]")
        case.chains.append((number, clock, flops))

    # Pins: stream ports in the middle of the west and east edges, the rest on the south edge east of the lanes
    west = [f"s_axis_tdata[{bit}]" for bit in range(64)] + ["s_axis_tlast", "s_axis_tvalid", "s_axis_tready", "step_strobe"]
    east = [f"m_axis_tdata[{bit}]" for bit in range(64)] + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
    south = (["clk_core", "rst_core_n", "scan_mode", "scan_en"] + [f"scan_in[{bit}]" for bit in range(8)]
             + [f"scan_out[{bit}]" for bit in range(8)] + ["hclk", "hresetn", "hsel", "htrans[0]", "htrans[1]", "hwrite"]
             + [f"hsize[{bit}]" for bit in range(3)] + ["hready"] + [f"haddr[{bit}]" for bit in range(16)]
             + [f"hwdata[{bit}]" for bit in range(32)] + [f"hrdata[{bit}]" for bit in range(32)] + ["hreadyout", "hresp"])
    outputs = re.compile(r"^(s_axis_tready|m_axis_t(data|valid|last)|hrdata|hreadyout|hresp|scan_out)")

    def pin(name, layer, x, y):
        case.pins[name] = ["OUTPUT" if outputs.match(name) and name != "m_axis_tready" else "INPUT", "SIGNAL", layer, x, y]

    y = die_height / 2 - (len(west) - 1) * 2.52 / 2
    for name in west:
        pin(name, "Metal3", dbu(0.36), dbu(y))
        y += 2.52
    y = die_height / 2
    for name in east:
        pin(name, "Metal3", dbu(die_width - 0.36), dbu(y))
        y += 2.52
    x = columns[1] + lane_width + halo + 2.4
    for name in south:
        pin(name, "Metal4", dbu(x), dbu(0.36))
        x += 4.8
    case.pins["VDD"] = ["INOUT", "POWER", "TopMetal1", dbu(die_width / 2), dbu(die_height / 2)]
    case.pins["VSS"] = ["INOUT", "GROUND", "TopMetal1", dbu(die_width / 2 + 25), dbu(die_height / 2)]
    return case


def variants(base, settings_text):
    """Each variant: name, the case, expected verdict, a phrase of its report, changed settings."""
    def changed(edit):
        case = copy.deepcopy(base)
        edit(case)
        return case

    def turn(name, orient):
        return lambda case: case.components[name].__setitem__(4, orient)

    def into_halo(case):
        _, _, x, y, _ = case.components["u_lane_1.u_bank.u_macro"]
        case.add("stray_buffer", "sg13g2_buf_1", x + dbu(100), y - dbu(8))

    def east_column(case):
        for name in ("u_vector.u_store_a.u_macro", "u_vector.u_store_b.u_macro"):
            case.components[name][2] += dbu(60)

    def north_third(case):
        case.pins["m_axis_tdata[0]"][4] = int(case.die[3] * 0.8)

    def wrong_side(case):
        case.pins["s_axis_tready"][3:] = [case.pins["hresp"][3] + dbu(4.8), dbu(0.36)]

    def sparse(case):
        for index, name in enumerate([n for n in case.components if n.startswith("fill_")]):
            if index % 5:
                del case.components[name]

    def crowded(case):
        for index, name in enumerate([n for n in case.components if n.startswith("fill_")]):
            if index % 10 == 0:
                case.components[f"{name}_twin"] = list(case.components[name])

    def tall(case):
        top = max(y for _, y, _ in case.rows)
        extra = [(x, y + dbu(300), sites) for x, y, sites in case.rows if y > top - dbu(50)]
        case.rows += extra
        case.die = (case.die[0], case.die[1], case.die[2], case.die[3] + dbu(300))

    def json_crossing(case):
        number, _, flops = case.chains[3]
        case.chains[3] = (number, "hclk", flops)

    def clock_crossing(case):
        flop = case.chains[2][2][1]
        case.disconnect(flop, "CLK")
        case.connect("hclk", flop, "CLK")

    def ends_on_first_stage(case):
        number, clock, flops = case.chains[7]
        first = "u_bus_reset.first_stage$_DFF_PN0_"
        case.components[first][0] = "sg13g2_sdfrbpq_1"
        case.disconnect("scan_out_buffer_7", "A")
        case.connect(f"chain_7_q{len(flops) - 1}", first, "SCD")
        case.connect("scan_en", first, "SCE")
        case.connect("u_bus_reset.first_q", "scan_out_buffer_7", "A")
        case.chains[7] = (number, clock, flops + [first])

    def broken(case):
        case.disconnect(case.chains[4][2][2], "SCD")

    def unread(case):
        case.extra_lines.append("REGIONZ 1 ;")

    def without_spares(case):
        case.synthesized += case.spare_area / case.growth

    layers = settings_text.replace("set signal_layers Metal2-Metal5", "set signal_layers Metal2-TopMetal1")
    synthesized = re.sub(r"(?m)^set utilization \S+", "set utilization 0.53", settings_text)
    core = base.die[2] / DBU - 2 * float(re.search(r"(?m)^set core_margin_x (\S+)", settings_text).group(1))
    frozen = settings_text + f"set core_frozen {{{core:.2f} {CORE_HEIGHT:.2f}}}\n"
    frozen_wider = settings_text + f"set core_frozen {{{core + 0.96:.2f} {CORE_HEIGHT:.2f}}}\n"
    return [
        ("good", base, "PASS", "", None),
        ("gather_orientation", changed(turn("u_lane_0.u_gather.u_macro", "N")), "FAIL",
         "u_lane_0.u_gather.u_macro is placed R0, the plan has MX", None),
        ("south_bank_orientation", changed(turn("u_lane_2.u_bank.u_macro", "N")), "FAIL",
         "u_lane_2.u_bank.u_macro is placed R0, the plan has MX", None),
        ("store_b_orientation", changed(turn("u_vector.u_store_b.u_macro", "S")), "FAIL",
         "u_vector.u_store_b.u_macro is placed R180, the plan has MX", None),
        ("cell_in_halo", changed(into_halo), "FAIL", "stray_buffer in the halo of u_lane_1.u_bank.u_macro", None),
        ("east_column", changed(east_column), "FAIL", "east column is 90.", None),
        ("east_pins_north", changed(north_third), "FAIL", "m_axis_tdata[0] is outside the middle third of the east edge", None),
        ("pin_wrong_side", changed(wrong_side), "FAIL", "s_axis_tready is on the south edge, the plan has west", None),
        ("low_utilization", changed(sparse), "FAIL", "is outside 50.0% to 51.0%", None),
        ("high_utilization", changed(crowded), "FAIL", "is outside 50.0% to 51.0%", None),
        ("sized_for_53", base, "FAIL", "floorplan sized for 53.0%, the plan's figure is 52.5%", synthesized),
        ("tall_core", changed(tall), "FAIL", "is outside 1.8 to 2.2", None),
        ("routing_layers", base, "FAIL", "goes above Metal5", layers),
        ("report_crossing", changed(json_crossing), "FAIL", "puts chain 3 on hclk, a crossing from clk_core", None),
        ("chain_crossing", changed(clock_crossing), "FAIL", "chain 2 crosses from clk_core to hclk", None),
        ("ends_on_first_stage", changed(ends_on_first_stage), "FAIL",
         "chain 7 ends on the synchronizer first stage u_bus_reset.first_stage", None),
        ("broken_chain", changed(broken), "FAIL", "chain 4 breaks after u_unit_4.state[1]", None),
        ("unread_line", changed(unread), "FAIL", "check could not run", None),
        ("sized_without_spares", changed(without_spares), "FAIL", "um2 of spares and the SRAMs size at 52.5%", None),
        ("frozen_core", changed(without_spares), "PASS", "as frozen", frozen),
        ("frozen_core_wider", base, "FAIL", "is not the frozen", frozen_wider),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    settings = read_settings(os.path.abspath(args.settings), SETTINGS)
    library = Library()
    for lef in [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]:
        library.read(lef)
    # The cases are sized by their synthesis, unless a case freezes the core itself
    with open(args.settings) as source:
        settings_text = re.sub(r"(?m)^set core_frozen .*$", "set core_frozen {}", source.read())
    unfrozen_settings = os.path.join(args.out, "settings.tcl")
    with open(unfrozen_settings, "w") as out:
        out.write(settings_text)

    cases = []
    for name, case, expect, says, new_settings in variants(build(settings, library), settings_text):
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        def_path = os.path.join(folder, "3_place.def")
        case.write_def(def_path)
        case.write_reports(os.path.join(folder, "3_2_stitch.json"), os.path.join(folder, "2_2_scan.json"))
        case.write_synthesis(os.path.join(folder, "1_synth.stats.json"))
        settings_path = unfrozen_settings
        if new_settings:
            settings_path = os.path.join(folder, "settings.tcl")
            with open(settings_path, "w") as out:
                out.write(new_settings)
        arguments = [def_path, "--settings", settings_path, "--lanes", str(LANES),
                     "--stitch-json", os.path.join(folder, "3_2_stitch.json"),
                     "--swap-json", os.path.join(folder, "2_2_scan.json"),
                     "--synth-json", os.path.join(folder, "1_synth.stats.json")]
        cases.append({"name": name, "expect": expect, "says": says, "args": arguments})
        print(f"case {name}: {len(case.components)} components, expects {expect}")

    # A missing scan report is a check that can't run
    missing = dict(cases[0], name="missing_report", expect="FAIL", says="no scan report")
    missing["args"] = [word.replace("3_2_stitch.json", "missing_stitch.json") for word in cases[0]["args"]]
    cases.append(missing)
    missing = dict(cases[0], name="missing_synthesis", expect="FAIL", says="no synthesis report")
    missing["args"] = [word.replace("1_synth.stats.json", "missing_synth.json") for word in cases[0]["args"]]
    cases.append(missing)
    with open(os.path.join(args.out, "cases.json"), "w") as out:
        json.dump(cases, out, indent=1)


main()
