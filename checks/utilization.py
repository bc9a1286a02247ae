#!/usr/bin/env python3
# Utilization of the routed block

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Design, Library, area_figures, flow_settings  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The base and the ECO revision share one outline, and the ECO may add about one point, so the base is
# sized near 52.5% and both revisions must land inside this band.
BAND = (0.52, 0.54)
REQUIRED_SECTIONS = ("COMPONENTS", "NETS")


def band_text():
    return f"{BAND[0]:.1%} to {BAND[1]:.1%}"


def def_outline(path):
    """Sections of a DEF and the number of nets that carry routed wiring."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    sections, routed, current = set(), 0, None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in REQUIRED_SECTIONS:
                current = words[0]
                sections.add(current)
            elif current and words[0] == "END" and words[1:2] == [current]:
                current = None
            elif current == "NETS" and "ROUTED" in words:
                routed += 1
    return sections, routed


def measure(path, library):
    sections, routed = def_outline(path)
    missing = [name for name in REQUIRED_SECTIONS if name not in sections]
    if missing:
        raise CheckError(f"no {' or '.join(missing)} section")
    figures = area_figures(Design(path), library)
    if not figures["cells"]:
        raise CheckError("no standard cells")
    if not figures["macros"]:
        raise CheckError("no SRAMs")
    figures["routed"] = routed > 0
    return figures


def read_library(args):
    lefs = args.lef
    if not lefs:
        settings = flow_settings(os.path.abspath(args.settings), ["tech_lef", "stdcell_lef", "sram_lefs"])
        lefs = [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]
    library = Library()
    for lef in lefs:
        library.read(lef)
    return library


def run(args):
    try:
        library = read_library(args)
    except CheckError as error:
        print(f"utilization: could not read the libraries: {error}\nutilization: FAIL")
        return 1

    print(f"utilization: routed blocks must lie in {band_text()} (cells without fill and decap, plus SRAMs, "
          f"over the core)", flush=True)
    print(f"{'run':12s} {'stage':14s} {'cells':>7s} {'cell um2':>10s} {'macros':>6s} {'macro um2':>10s} "
          f"{'core um2':>10s} {'util':>6s}  verdict")
    failed = judged = 0
    for path in args.defs:
        run_name = args.run or os.path.basename(os.path.dirname(os.path.abspath(path)))
        stage = os.path.splitext(os.path.basename(path))[0]
        try:
            figures = measure(path, library)
        except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            print(f"{run_name:12s} {stage:14s} could not be measured: {error}", flush=True)
            failed += 1
            continue

        utilization = figures["utilization"]
        if not figures["routed"]:
            verdict = "placed, not judged"
        elif BAND[0] <= utilization <= BAND[1]:
            verdict = "ok"
            judged += 1
        else:
            verdict = f"FAIL: {utilization:.2%} is outside {band_text()}"
            judged += 1
            failed += 1
        print(f"{run_name:12s} {stage:14s} {figures['cells']:7d} {figures['cell_area']:10.0f} {figures['macros']:6d} "
              f"{figures['macro_area']:10.0f} {figures['core_area']:10.0f} {100 * utilization:5.2f}%  {verdict}",
              flush=True)

    # Fail when only placed layouts were given, since nothing was judged
    if not judged and not failed:
        print("utilization: no routed DEF among the inputs, so nothing was judged")
        failed += 1
    print("utilization: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


class Layout:
    """A small block of one SRAM and rows of buffers, written as DEF."""

    SITES = 2000
    ROWS = 60

    def __init__(self, library):
        self.library = library
        self.site_width, self.row_height = library.sites["CoreSite"]
        self.core_area = self.SITES * self.site_width * self.ROWS * self.row_height
        self.components = [("u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", 0, 0)]
        self.routed = True
        self.extra_lines = []
        self.sections = {"COMPONENTS", "NETS"}
        self.column = 0

    def area(self, master):
        master = self.library.master(master)
        return master.width * master.height

    def fill_to(self, utilization, master="sg13g2_buf_4"):
        target = utilization * self.core_area - sum(self.area(m) for _, m, _, _ in self.components)
        for _ in range(int(round(target / self.area(master)))):
            self.add(f"cell_{len(self.components)}", master)

    def add(self, name, master):
        sites = int(round(self.library.master(master).width / self.site_width))
        row, site = divmod(self.column, self.SITES - sites)
        self.components.append((name, master, site, row % self.ROWS))
        self.column += sites

    def write(self, path):
        dbu = 1000
        site, row = round(self.site_width * dbu), round(self.row_height * dbu)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN utilization_case ;",
                 f"UNITS DISTANCE MICRONS {dbu} ;",
                 f"DIEAREA ( 0 0 ) ( {self.SITES * site} {self.ROWS * row} ) ;"]
        for index in range(self.ROWS):
            lines.append(f"ROW ROW_{index} CoreSite 0 {index * row} {'N' if index % 2 == 0 else 'FS'} "
                         f"DO {self.SITES} BY 1 STEP {site} 0 ;")
        lines += self.extra_lines
        if "COMPONENTS" in self.sections:
            lines.append(f"COMPONENTS {len(self.components)} ;")
            for name, master, x, y in self.components:
                status = "FIXED" if master.startswith("RM_") else "PLACED"
                lines.append(f"    - {name} {master} + {status} ( {x * site} {y * row} ) N ;")
            lines.append("END COMPONENTS")
        if "NETS" in self.sections:
            first = self.components[-1][0]
            wiring = " + ROUTED Metal2 ( 0 0 ) ( 4800 * )" if self.routed else ""
            lines += ["NETS 1 ;", f"    - net_0 ( u_sram A_CLK ) ( {first} X ){wiring} + USE SIGNAL ;", "END NETS"]
        lines.append("END DESIGN")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


def self_test(args):
    out = os.path.join(ROOT, "build", "checks", "utilization_cases")
    print(f"self-test: writing cases to {out}", flush=True)
    try:
        library = read_library(args)
    except CheckError as error:
        print(f"self-test: could not read the libraries: {error}\nself-test: FAIL")
        return 1

    def layout(utilization, **changes):
        case = Layout(library)
        case.fill_to(utilization)
        for name, value in changes.items():
            setattr(case, name, value)
        return case

    # Fill and decap on top of a good block take it past the band if they were counted
    padded = layout(0.525)
    for index in range(1500):
        padded.add(f"fill_{index}", "sg13g2_fill_2")
        padded.add(f"decap_{index}", "sg13g2_decap_8")
    bare = Layout(library)
    bare.components = []
    bare.fill_to(0.525)

    cases = [
        ("good", [("final", layout(0.525))], "PASS", "ok"),
        ("placed_and_routed", [("place", layout(0.505, routed=False)), ("final", layout(0.53))], "PASS",
         "placed, not judged"),
        ("fill_and_decap", [("final", padded)], "PASS", "ok"),
        ("both_edges", [("final", layout(0.5205)), ("eco", layout(0.5395))], "PASS", "ok"),
        ("low", [("final", layout(0.515))], "FAIL", f"is outside {band_text()}"),
        ("high", [("final", layout(0.545))], "FAIL", f"is outside {band_text()}"),
        ("eco_over", [("final", layout(0.525)), ("eco", layout(0.55))], "FAIL", f"is outside {band_text()}"),
        ("placed_only", [("place", layout(0.525, routed=False))], "FAIL", "no routed DEF among the inputs"),
        ("no_components", [("final", layout(0.525, sections={"NETS"}))], "FAIL", "no COMPONENTS section"),
        ("no_nets", [("final", layout(0.525, sections={"COMPONENTS"}))], "FAIL", "no NETS section"),
        ("no_sram", [("final", bare)], "FAIL", "no SRAMs"),
        ("unread_line", [("final", layout(0.525, extra_lines=["REGIONZ 1 ;"]))], "FAIL", "unread line"),
        ("missing_def", [("final", None)], "FAIL", "no DEF"),
    ]
    wrong = 0
    for name, stages, expect, says in cases:
        paths = []
        for stage, case in stages:
            path = os.path.join(out, name, f"{stage}.def")
            if case is None:
                if os.path.exists(path):
                    os.remove(path)
            else:
                case.write(path)
            paths.append(path)
        command = [sys.executable, os.path.abspath(__file__), "--run", name, *paths]
        command += [word for lef in args.lef for word in ("--lef", lef)] or ["--settings", os.path.abspath(args.settings)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 and result.stdout.rstrip().endswith("PASS") else "FAIL"
        good = verdict == expect and says in result.stdout
        wrong += not good
        print(f"self-test: {name:18s} expected {expect}, got {verdict}, says '{says}'" + ("" if good else "  <-- WRONG"),
              flush=True)
        if not good:
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()[-12:]))
    with open(os.path.join(out, "cases.json"), "w") as record:
        json.dump([{"name": name, "expect": expect, "says": says} for name, _, expect, says in cases], record, indent=1)
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("self-test: " + ("PASS" if not wrong else "FAIL"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the routed block's utilization to its band.")
    parser.add_argument("defs", nargs="*", default=[os.path.join(ROOT, "build", "flow", "6_final.def")],
                        help="routed DEFs to judge; placed ones among them are only reported")
    parser.add_argument("--run", help="run name; by default the DEF's folder")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"),
                        help="layout settings that name the LEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF files instead of the settings' own")
    parser.add_argument("--self-test", action="store_true", help="judge made-up good and bad blocks")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else run(args))


main()
