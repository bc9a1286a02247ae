# Pin order of a placed block, by edge, from its DEF

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the die and every pin's placed position
    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die is None:
        raise SystemExit("pin_order: no DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = int(units.group(1)) if units else 1000
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise SystemExit("pin_order: no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name is None or place is None:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y = map(int, place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name.group(1).replace("\\", "")))
    if not pins:
        raise SystemExit("pin_order: no signal pins")

    # Write each edge from its low end, west and east from south to north, south and north from west to east
    with open(args.out, "w") as out:
        out.write(f"# Pin order of {args.def_file}, written by flow/pin_order.py\n")
        for edge in ("west", "east", "south", "north"):
            for _, along, name in sorted(p for p in pins if p[0] == edge):
                out.write(f"{edge} {along / scale:.3f} {name}\n")
    print(f"pin_order: {len(pins)} pins written to {args.out}")


main()
