# Good and bad ECO layouts for the frozen-layout check

import contextlib
import io
import math
import os
import re
import time

from def_text import DefText, statement_name
from eco_frozen import (MOVED_PINS, SCAN_INPUTS, SRAM_PREFIX, TOUCHED_LIMIT, Layout, cell_kind, compare,
                        load_library)

PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
SITE = 480
DIE = (0, 0, 2088000, 1050840)
ROW_HEIGHT = 3780
VIA = "via5_6_3200_2000_1_3_840_840"


def small_design():
    """A placed block with two SRAMs, a clock tree, one scan chain of eight flops, 88 gates, fill and a grid."""
    components, nets, pins = [], [], []
    row_y = [11340 + row * ROW_HEIGHT for row in range(40)]

    def place(name, master, row, column, status="PLACED"):
        orient = "FS" if row % 2 == 0 else "N"
        components.append(f"- {name} {master} + {status} ( {9600 + column * SITE} {row_y[row]} ) {orient} ;")

    # SRAMs, fixed
    components.append(f"- u_sram_0 {SRAM_PREFIX}256x32_c2_bm_bist + FIXED ( 200000 700000 ) N ;")
    components.append(f"- u_sram_1 {SRAM_PREFIX}256x32_c2_bm_bist + FIXED ( 200000 300000 ) FS ;")

    # Clock tree and flops
    place("clkbuf_root", "sg13g2_buf_8", 10, 2000)
    place("clkbuf_leaf_0", "sg13g2_buf_8", 6, 2000)
    place("clkbuf_leaf_1", "sg13g2_buf_8", 14, 2000)
    flops = [f"u_core.state\\[{index}\\]$_DFF_PN0_" for index in range(8)]
    for index, flop in enumerate(flops):
        place(flop, "sg13g2_sdfrbpq_1", 4 + 2 * index, 2100)
    place("scan_buffer_0", "sg13g2_buf_1", 12, 2150)
    nets.append("- clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE CLOCK ;")
    nets.append("- clknet_root ( clkbuf_root X ) ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) + USE CLOCK ;")
    nets.append("- clknet_leaf_0 ( clkbuf_leaf_0 X ) " + " ".join(f"( {f} CLK )" for f in flops[:4]) + " + USE CLOCK ;")
    nets.append("- clknet_leaf_1 ( clkbuf_leaf_1 X ) " + " ".join(f"( {f} CLK )" for f in flops[4:]) + " + USE CLOCK ;")

    # Scan chain, with a buffer after the fourth flop
    nets.append(f"- scan_in[0] ( PIN scan_in[0] ) ( {flops[0]} SCD ) + USE SIGNAL ;")
    for index in range(7):
        if index == 3:
            nets.append(f"- state[3] ( {flops[3]} Q ) ( scan_buffer_0 A ) + USE SIGNAL ;")
            nets.append(f"- scan_net_3 ( scan_buffer_0 X ) ( {flops[4]} SCD ) + USE SIGNAL ;")
        else:
            nets.append(f"- state[{index}] ( {flops[index]} Q ) ( {flops[index + 1]} SCD ) ( gate_{index} A ) + USE SIGNAL ;")
    nets.append(f"- scan_out[0] ( PIN scan_out[0] ) ( {flops[7]} Q ) + USE SIGNAL ;")

    # Gates, decaps and fill
    for index in range(88):
        place(f"gate_{index}", "sg13g2_nand2_1", 20 + index // 30, 100 + 4 * (index % 30))
    for index in range(87):
        nets.append(f"- gate_net_{index} ( gate_{index} Y ) ( gate_{index + 1} B ) + USE SIGNAL ;")
    for index in range(4):
        place(f"DECAP_{index}", "sg13g2_decap_4", 30, 300 + 8 * index)
    for index in range(40):
        place(f"FILLER_{index}", "sg13g2_fill_2", 31 + index // 20, 300 + 2 * (index % 20))

    # Pins: the stream output on the east edge's middle third, others west and south
    east = [f"m_axis_tdata[{bit}]" for bit in range(8)] + ["m_axis_tlast", "m_axis_tready", "m_axis_tvalid"]
    for index, name in enumerate(east):
        direction = "INPUT" if name == "m_axis_tready" else "OUTPUT"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                    f"+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( {DIE[2] - 360} {500000 + 2520 * index} ) N ;")
    for bit in range(4):
        name = f"s_axis_tdata[{bit}]"
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT "
                    f"+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 {500000 + 2520 * bit} ) N ;")
    for index, (name, direction) in enumerate([("clk_core", "INPUT"), ("rst_core_n", "INPUT"),
                                               ("scan_in[0]", "INPUT"), ("scan_out[0]", "OUTPUT")]):
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                    f"+ LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( {1000000 + 5040 * index} 360 ) N ;")
    pins.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT "
                "+ LAYER TopMetal1 ( -1600 -500000 ) ( 1600 500000 ) + FIXED ( 1000000 525420 ) N ;")
    pins.append("- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT "
                "+ LAYER TopMetal1 ( -1600 -500000 ) ( 1600 500000 ) + FIXED ( 1050000 525420 ) N ;")

    # Grid: Metal5 stripes with vias up to TopMetal1
    special = []
    for net, offset in (("VDD", 0), ("VSS", 10000)):
        shapes = []
        for index in range(4):
            y = 100000 + 200000 * index + offset
            shapes.append(f"Metal5 2000 + SHAPE STRIPE ( 9600 {y} ) ( 2078400 {y} )")
            shapes.append(f"Metal5 0 + SHAPE STRIPE ( {1000000 + 5 * offset} {y} ) {VIA}")
        use = "POWER" if net == "VDD" else "GROUND"
        special.append(f"- {net} ( PIN {net} ) ( * {net} ) + USE {use} + ROUTED " + " NEW ".join(shapes) + " ;")

    rows = "\n".join(f"ROW ROW_{index} CoreSite 9600 {y} {'FS' if index % 2 == 0 else 'N'} DO 4330 BY 1 STEP 480 0 ;"
                     for index, y in enumerate(row_y))
    via = (f"- {VIA} + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 "
           "+ CUTSPACING 420 420 + ENCLOSURE 100 790 550 420 + ROWCOL 1 3 ;")

    def section(name, statements):
        return f"{name} {len(statements)} ;\n" + "".join(f"    {s}\n" for s in statements) + f"END {name}\n"

    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN eco_case ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n{rows}\n"
            + section("VIAS", [via]) + section("COMPONENTS", components) + section("PINS", pins)
            + section("SPECIALNETS", special) + section("NETS", nets) + "END DESIGN\n")


def copy_text(text):
    copy = DefText()
    copy.path = text.path
    copy.items = [(kind, key, list(value) if kind == "section" else value) for kind, key, value in text.items]
    return copy


def find(statements, name):
    for index, statement in enumerate(statements):
        if statement_name(statement) == name:
            return index
    raise KeyError(f"no statement for {name}")


def shift(statement, dx, dy):
    def moved(match):
        return f"+ {match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} ) {match.group(4)}"
    result, count = PLACE.subn(moved, statement, count=1)
    if count != 1:
        raise KeyError(f"no placement in '{statement[:60]}'")
    return result


def edit(text, section, name, change):
    statements = text.section(section)
    index = find(statements, name)
    statements[index] = change(statements[index])


def reconnect(text, component, pin, new_net):
    """Move one connection to another net."""
    nets = text.section("NETS")
    token = f"( {component} {pin} )"
    old = next(i for i, s in enumerate(nets) if token in s)
    nets[old] = nets[old].replace(" " + token, "", 1)
    target = find(nets, new_net)
    name = statement_name(nets[target])
    nets[target] = nets[target].replace(f"- {name} ", f"- {name} {token} ", 1)


def drop_connections(text, component):
    nets = text.section("NETS")
    pattern = re.compile(r" \( " + re.escape(component) + r" \S+ \)")
    for index, statement in enumerate(nets):
        if f"( {component} " in statement:
            nets[index] = pattern.sub("", statement)


def plan_cases(text, base):
    """The good ECO's edits and one bad edit for each rule, chosen on the base layout."""
    library = base.library
    x0, y0, x1, y1 = base.die
    stream = sorted((n for n in base.pins if n.startswith(MOVED_PINS)),
                    key=lambda n: base.pins[n].boxes()[0][2])
    if len(stream) < 2:
        raise KeyError(f"the base has fewer than two {MOVED_PINS}* pins")
    low = min(base.pins[n].boxes()[0][2] for n in stream)
    north = y0 + 2 * (y1 - y0) / 3
    step = 10 * base.dbu
    lift = int(math.ceil((north + step - low) / step)) * step
    frozen = sorted(n for n in base.pins if not n.startswith(MOVED_PINS)
                    and base.pins[n].attributes.get("USE", "SIGNAL") == "SIGNAL" and base.pins[n].boxes())
    srams = sorted(n for n, c in base.components.items() if c[0].startswith(SRAM_PREFIX))

    # Flops on a chain, with their clock leaves
    flops = sorted(n for n, c in base.components.items()
                   if library.master(c[0]).is_flop and any(p in library.master(c[0]).pins for p in SCAN_INPUTS)
                   and base.pin_net.get((n, "CLK")))
    moved_flop = flops[len(flops) // 2]
    own_leaf = base.pin_net[(moved_flop, "CLK")]
    other_leaf = next(base.pin_net[(f, "CLK")] for f in flops if base.pin_net[(f, "CLK")] != own_leaf)
    partner = next(f for f in flops[len(flops) // 2 + 3:]
                   if base.scan_source(f, "SCD") != base.scan_source(moved_flop, "SCD"))

    # A cell that has a larger size, and plain cells to move
    cells = sorted(n for n, c in base.components.items() if cell_kind(library.master(c[0])) == "cell"
                   and not library.master(c[0]).is_flop and c[1][1] is not None)
    resized = next(n for n in cells if re.search(r"_1$", base.components[n][0])
                   and base.components[n][0][:-1] + "2" in library.masters)
    denominator = sum(1 for c in base.components.values() if cell_kind(library.master(c[0])) in ("cell", "tap", "decap"))
    extra = math.floor(TOUCHED_LIMIT * denominator) + 1 - 2
    movers = [n for n in cells if n != resized][:extra]

    def good(eco):
        for name in stream:
            edit(eco, "PINS", name, lambda s: shift(s, 0, lift))
        edit(eco, "COMPONENTS", moved_flop, lambda s: shift(s, SITE, 0))
        master = base.components[resized][0]
        edit(eco, "COMPONENTS", resized, lambda s: s.replace(f" {master} ", f" {master[:-1]}2 ", 1))

    def swap_pin_places(eco, first, second):
        pins = eco.section("PINS")
        a, b = find(pins, first), find(pins, second)
        place_a, place_b = PLACE.search(pins[a]).group(0), PLACE.search(pins[b]).group(0)
        pins[a], pins[b] = pins[a].replace(place_a, place_b), pins[b].replace(place_b, place_a)

    def swap_scan(eco):
        nets = eco.section("NETS")
        first = next(i for i, s in enumerate(nets) if f"( {moved_flop} SCD )" in s)
        second = next(i for i, s in enumerate(nets) if f"( {partner} SCD )" in s)
        nets[first] = nets[first].replace(f"( {moved_flop} SCD )", f"( {partner} SCD )")
        nets[second] = nets[second].replace(f"( {partner} SCD )", f"( {moved_flop} SCD )")

    def sram_missing(eco):
        statements = eco.section("COMPONENTS")
        del statements[find(statements, srams[0])]
        drop_connections(eco, srams[0])

    def grid_wire(eco):
        statements = eco.section("SPECIALNETS")
        statements[0] = re.sub(r"(SHAPE STRIPE \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 100}",
                               statements[0], count=1)

    def grid_via(eco):
        statements = eco.section("SPECIALNETS")
        statements[0], count = re.subn(r" NEW \S+ 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) " + VIA, "", statements[0], count=1)
        if count != 1:
            raise KeyError(f"no {VIA} in the first special net")

    def pin_added(eco):
        eco.section("PINS").append(
            f"- spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) "
            f"+ FIXED ( {x0 + (x1 - x0) // 3} {y0 + 360} ) N ;")

    def pin_removed(eco):
        statements = eco.section("PINS")
        del statements[find(statements, frozen[0])]

    def pin_layer(eco, name):
        layer = base.pins[name].layers()[0]
        other = "Metal4" if layer != "Metal4" else "Metal3"
        edit(eco, "PINS", name, lambda s: s.replace(f"+ LAYER {layer} ", f"+ LAYER {other} ", 1))

    def budget(eco):
        statements = eco.section("COMPONENTS")
        index = {statement_name(s): i for i, s in enumerate(statements)}
        for name in movers:
            statements[index[name]] = shift(statements[index[name]], SITE, 0)

    def unread_line(eco):
        eco.items.insert(3, ("line", "JUNK", "PROPERTY eco_case 1 ;"))

    def no_specialnets(eco):
        eco.items = [item for item in eco.items if not (item[0] == "section" and item[1] == "SPECIALNETS")]

    turned = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
    sram_orient = base.components[srams[0]][1][3]
    box = base.pins[frozen[0]].boxes()[0]
    on_side = box[1] == x0 or box[3] == x1
    pin_dx, pin_dy = (0, 2 * base.dbu) if on_side else (2 * base.dbu, 0)
    return good, [
        ("good", None, lambda eco: None),
        ("sram_moved", "sram", lambda eco: edit(eco, "COMPONENTS", srams[0], lambda s: shift(s, 10 * SITE, 0))),
        ("sram_turned", "sram", lambda eco: edit(eco, "COMPONENTS", srams[0], lambda s: PLACE.sub(
            lambda m: f"+ {m.group(1)} ( {m.group(2)} {m.group(3)} ) {turned.get(sram_orient, 'N')}", s, count=1))),
        ("sram_missing", "sram", sram_missing),
        ("grid_wire_moved", "grid", grid_wire),
        ("grid_via_removed", "grid", grid_via),
        ("pin_moved", "pins", lambda eco: edit(eco, "PINS", frozen[0], lambda s: shift(s, pin_dx, pin_dy))),
        ("pin_layer", "pins", lambda eco: pin_layer(eco, frozen[0])),
        ("pin_removed", "pins", pin_removed),
        ("pin_added", "pins", pin_added),
        ("stream_in_middle", "pins", lambda eco: [edit(eco, "PINS", n, lambda s: shift(s, 0, -lift)) for n in stream]),
        ("stream_order", "pins", lambda eco: swap_pin_places(eco, stream[0], stream[1])),
        ("stream_layer", "pins", lambda eco: pin_layer(eco, stream[-1])),
        ("flop_clock_leaf", "flops", lambda eco: reconnect(eco, moved_flop, "CLK", other_leaf)),
        ("flop_scan_order", "flops", swap_scan),
        ("budget", "budget", budget),
        ("no_specialnets", "read", no_specialnets),
        ("unread_line", "read", unread_line),
        ("missing_file", "read", None),
    ], {"moved flop": moved_flop, "resized cell": resized, "cells moved for the budget case": len(movers),
        "stream lift um": lift / base.dbu}


def self_test(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"eco frozen self-test: cases in {work}", flush=True)
    try:
        library = load_library(args)
        if args.base:
            base_path = os.path.abspath(args.base)
            print(f"   mutating copies of {base_path}", flush=True)
        else:
            base_path = os.path.join(work, "small_base.def")
            with open(base_path, "w") as out:
                out.write(small_design())
            print(f"   wrote the small base design {base_path}", flush=True)
        text = DefText.read(base_path)
        base = Layout(base_path, library)
        good, cases, choices = plan_cases(text, base)
    except Exception as error:  # a crash is a failed self-test
        print(f"   could not build the cases: {type(error).__name__}: {error}")
        print("eco frozen self-test: FAIL")
        return 1
    for key, value in choices.items():
        print(f"   {key}: {value}", flush=True)

    wrong = 0
    for name, rule, mutate in cases:
        path = os.path.join(work, f"{name}.def")
        started = time.time()
        try:
            if mutate is not None:
                eco = copy_text(text)
                good(eco)
                mutate(eco)
                eco.write(path)
            elif os.path.exists(path):
                os.remove(path)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                findings = compare(base, path, library)
        except Exception as error:  # a case that can't be built counts as wrong
            print(f"self-test: {name:18s} could not be built: {type(error).__name__}: {error}  <-- WRONG", flush=True)
            wrong += 1
            continue
        with open(os.path.join(work, f"{name}.log"), "w") as log:
            log.write(output.getvalue())
        if args.base and mutate is not None:
            os.remove(path)
        rules = sorted(findings.rules())
        expected = [rule] if rule else []
        good_case = rules == expected
        wrong += not good_case
        got = f"FAIL [{', '.join(rules)}] ({len(findings.items)})" if rules else "PASS"
        print(f"self-test: {name:18s} expected {'FAIL [' + rule + ']' if rule else 'PASS':14s} got {got:22s} "
              f"{time.time() - started:4.0f} s{'' if good_case else '  <-- WRONG'}", flush=True)
        for _, text_line in findings.items[:1]:
            print(f"    {text_line[:150]}", flush=True)
        if not good_case:
            for _, text_line in findings.items[1:6]:
                print(f"    {text_line[:150]}", flush=True)
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("eco frozen self-test: " + ("PASS" if not wrong else "FAIL"))
    return 1 if wrong else 0
