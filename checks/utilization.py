#!/usr/bin/env python3
# Standard-cell plus macro utilization of placed or final layouts

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Design, Library, area_figures, flow_settings  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell plus macro area over the core area of each DEF.")
    parser.add_argument("defs", nargs="*", default=[os.path.join(ROOT, "build", "flow", "3_place.def")])
    parser.add_argument("--run", help="run name; by default the DEF's folder")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"),
                        help="layout settings that name the LEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF files instead of the settings' own")
    args = parser.parse_args()

    failed = 0
    try:
        lefs = args.lef
        if not lefs:
            settings = flow_settings(os.path.abspath(args.settings), ["tech_lef", "stdcell_lef", "sram_lefs"])
            lefs = [settings["tech_lef"], settings["stdcell_lef"], *settings["sram_lefs"].split()]
        library = Library()
        for lef in lefs:
            library.read(lef)
    except CheckError as error:
        print(f"utilization: could not read the libraries: {error}\nutilization: FAIL")
        sys.exit(1)

    print(f"{'run':12s} {'stage':14s} {'cells':>7s} {'cell um2':>10s} {'macros':>6s} {'macro um2':>10s} "
          f"{'core um2':>10s} {'util':>6s}")
    for path in args.defs:
        run = args.run or os.path.basename(os.path.dirname(os.path.abspath(path)))
        stage = os.path.splitext(os.path.basename(path))[0]
        try:
            figures = area_figures(Design(path), library)
        except CheckError as error:
            print(f"{run:12s} {stage:14s} could not be measured: {error}")
            failed += 1
            continue
        print(f"{run:12s} {stage:14s} {figures['cells']:7d} {figures['cell_area']:10.0f} {figures['macros']:6d} "
              f"{figures['macro_area']:10.0f} {figures['core_area']:10.0f} {100 * figures['utilization']:5.1f}%",
              flush=True)
    print("utilization: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


main()
