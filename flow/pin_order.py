# Pin order of a placed block, by edge, from its DEF

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the die and every signal pin's layer and placed centre
    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if design is None or die is None or units is None or section is None:
        raise SystemExit("pin_order: the DEF lacks DESIGN, DIEAREA, UNITS or PINS")
    x0, y0, x1, y1 = map(int, die.groups())
    scale = int(units.group(1))
    pins = []
    for entry in re.split(r";\s*$", section.group(1), flags=re.M):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name is None:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = name.group(1).replace("\\", "")
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if shape is None or place is None:
            raise SystemExit(f"pin_order: pin {name} has no shape or no place")
        if place.group(3) != "N":
            raise SystemExit(f"pin_order: pin {name} is turned {place.group(3)}")
        layer = shape.group(1)
        left, bottom, right, top = map(int, shape.groups()[1:])
        x = int(place.group(1)) + (left + right) / 2 - x0
        y = int(place.group(2)) + (bottom + top) / 2 - y0
        distances = {"west": x, "east": x1 - x0 - x, "south": y, "north": y1 - y0 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name, layer, x, y))
    if not pins:
        raise SystemExit("pin_order: no signal pins")

    # Number each edge from its low end: west and east from south to north, south and north from west to east
    with open(args.out, "w") as out:
        out.write(f"# Pin order of {design.group(1)}, written by flow/pin_order.py from {args.def_file}\n")
        out.write("# edge order layer x_um y_um pin\n")
        for edge in ("west", "east", "south", "north"):
            ordered = sorted(pin for pin in pins if pin[0] == edge)
            for order, (_, _, name, layer, x, y) in enumerate(ordered):
                out.write(f"{edge} {order} {layer} {x / scale:.3f} {y / scale:.3f} {name}\n")
    print(f"pin_order: {len(pins)} pins written to {args.out}")


main()
