#!/usr/bin/env python3
# Layer XOR of two GDS files

import argparse
import collections
import multiprocessing
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_digest import LAYER_PROPERTIES, DigestError, layer_names, shown  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "checks/mask_xor.py"
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
METAL_PURPOSES = {"drawing", "pin", "text"}
MAX_THREADS = 4

# The workers inherit the merged layout through fork, so it is read once
LAYOUT = None
TOP = None


class XorError(Exception):
    pass


def may_change(name):
    base, _, purpose = name.partition(".")
    return base in METALS and purpose in METAL_PURPOSES


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise XorError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise XorError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise XorError(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Layer indexes by (layer, datatype) that hold shapes in the top cell's tree."""
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes()) if not top.bbox(index).empty()}


def merge_layouts(layout_a, top_a, layout_b, top_b):
    """Copy the second layout's shapes into the first on layers of their own.

    The cells are mapped by their placements, and cells of the second layout that have no twin are created,
    so the copy is exact even where the hierarchies differ.
    """
    mapping = db.CellMapping()
    created = mapping.from_geometry_full(layout_a, top_a.cell_index(), layout_b, top_b.cell_index())
    layers = db.LayerMapping()
    copied = {}
    for key, index in used_layers(layout_b, top_b).items():
        copied[key] = layout_a.insert_layer(db.LayerInfo())
        layers.map(index, copied[key])
    layout_a.copy_tree_shapes(layout_b, mapping, layers)
    layout_a.update()
    return copied, len(created)


def has_texts(layout, top, index):
    tree = set(top.called_cells()) | {top.cell_index()}
    return any(next(iter(layout.cell(cell).shapes(index).each(db.Shapes.STexts)), None) is not None for cell in tree)


def text_key(text):
    return text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror()


def own_texts(cell, index):
    return collections.Counter(text_key(shape.text) for shape in LAYOUT.cell(cell).shapes(index).each(db.Shapes.STexts))


def flat_texts(index):
    iterator = LAYOUT.cell(TOP).begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter(text_key(text) for text in db.Texts(iterator).each())


def label_difference(index_a, index_b):
    """Labels in one layer's flat set and not in the other's, counted both ways."""
    if index_a is not None and index_b is not None:
        # compare each cell's own labels first, since both sets share the first file's cells
        tree = LAYOUT.cell(TOP).called_cells() + [TOP]
        if all(own_texts(cell, index_a) == own_texts(cell, index_b) for cell in tree):
            return 0
    counts = [flat_texts(index) if index is not None else collections.Counter() for index in (index_a, index_b)]
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


_store = None


def xor_layer(task):
    """Differing area, polygons and labels of one layer, run in a worker."""
    global _store
    key, index_a, index_b, texts = task
    started = time.time()
    try:
        if _store is None:
            _store = db.DeepShapeStore()
            _store.threads = 1
        top = LAYOUT.cell(TOP)
        regions = [db.Region(top.begin_shapes_rec(index), _store) if index is not None else db.Region()
                   for index in (index_a, index_b)]
        difference = regions[0] ^ regions[1]
        area, polygons = difference.area(), difference.count()
        labels = label_difference(index_a, index_b) if texts else 0
        return key, area, polygons, labels, time.time() - started, None
    except Exception as error:  # a worker's crash must reach the verdict
        return key, 0, 0, 0, time.time() - started, f"{type(error).__name__}: {error}"


def compare(args):
    global LAYOUT, TOP
    started = time.time()
    layout_a, top_a = read_gds(args.first, args.top)
    layout_b, top_b = read_gds(args.second, args.top)
    print(f"   read both files in {time.time() - started:.1f} s: top cells {top_a.name} and {top_b.name}, "
          f"{top_a.child_instances()} and {top_b.child_instances()} instances", flush=True)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise XorError(f"database units differ: {layout_a.dbu:g} and {layout_b.dbu:g} um")

    # merge the second file into the first
    started = time.time()
    layers_a = used_layers(layout_a, top_a)
    layers_b, created = merge_layouts(layout_a, top_a, layout_b, top_b)
    print(f"   mapped the second file's cells onto the first's in {time.time() - started:.1f} s, "
          f"{created} cells without a twin", flush=True)
    LAYOUT, TOP = layout_a, top_a.cell_index()

    # XOR each layer in workers
    keys = sorted(set(layers_a) | set(layers_b))
    tasks = []
    for key in keys:
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        texts = any(index is not None and has_texts(layout_a, top_a, index) for index in (index_a, index_b))
        weight = sum(layout_a.cell(cell).shapes(index_a if index_a is not None else index_b).size()
                     for cell in top_a.called_cells() + [top_a.cell_index()])
        tasks.append((weight, (key, index_a, index_b, texts)))
    tasks = [task for _, task in sorted(tasks, reverse=True)]
    started = time.time()
    threads = max(1, min(args.threads, MAX_THREADS, len(tasks)))
    print(f"   XOR of {len(keys)} layers with {threads} workers", flush=True)
    results = {}
    try:
        with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
            for key, area, polygons, labels, seconds, error in pool.map(xor_layer, tasks):
                results[key] = (area, polygons, labels, error)
                if args.verbose:
                    print(f"   {key[0]}/{key[1]} in {seconds:.1f} s", flush=True)
    except BrokenProcessPool as error:
        raise XorError(f"a worker died: {error}")
    print(f"   XOR done in {time.time() - started:.1f} s", flush=True)
    return [(key, key in layers_a, key in layers_b, *results[key]) for key in keys], layout_a.dbu


def judge(rows, dbu, names, first, second):
    lines = [f"{'layer':22s} {'L/D':>7s} {'may change':10s} {'XOR um2':>14s} {'polygons':>9s} {'labels':>7s}  result"]
    changed, failures = [], []
    for key, in_first, in_second, area, polygons, labels, error in rows:
        name = names.get(key, "-")
        allowed = may_change(name)
        area_um2 = area * dbu * dbu
        if error:
            result = f"FAIL, could not run: {error}"
        elif not in_second:
            result = f"FAIL, only in {first}"
        elif not in_first:
            result = f"FAIL, only in {second}"
        elif polygons or labels:
            result = "changed" if allowed else "FAIL, changed"
        else:
            result = "same"
        if result != "same":
            changed.append(f"{name} {key[0]}/{key[1]}")
        if result.startswith("FAIL"):
            failures.append(f"{name} {key[0]}/{key[1]}")
        lines.append(f"{name:22s} {key[0]:>3d}/{key[1]:<3d} {'yes' if allowed else 'no':10s} {area_um2:14.6f} "
                     f"{polygons:9d} {labels:7d}  {result}")
    lines.append(f"changed layers: {', '.join(changed) if changed else 'none'}")
    lines.append(f"failing layers: {', '.join(failures) if failures else 'none'}")
    return lines, failures


def run(args):
    print(f"mask xor: {shown(args.first)} against {shown(args.second)}", flush=True)
    started = time.time()
    try:
        names = layer_names(args.layer_properties)
        rows, dbu = compare(args)
    except (XorError, DigestError, OSError, RuntimeError) as error:
        print(f"   could not run: {error}\nmask xor: FAIL")
        return 1

    lines, failures = judge(rows, dbu, names, "first", "second")
    print("\n".join(lines))
    verdict = f"mask xor: FAIL ({len(failures)} layers)" if failures else "mask xor: PASS"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as target:
            target.write(f"# generated by {GENERATOR} from {shown(args.first)} (first) and {shown(args.second)} "
                         f"(second)\n" + "\n".join(lines) + f"\n{verdict}\n")
        print(f"   wrote {shown(args.report)}")
    print(f"   {len(rows)} layers in {time.time() - started:.1f} s")
    print(verdict)
    return 1 if failures else 0


# Self-test

def small_block():
    """A block of gates in a row with vias, Metal2 and Metal3 wires, pins, labels and Metal2 fill."""
    layout = db.Layout()
    layout.dbu = 0.001
    gate = layout.create_cell("gate")
    for key, box in (((1, 0), (200, 300, 1200, 1500)), ((5, 0), (600, 100, 800, 1700)), ((6, 0), (300, 700, 460, 860)),
                     ((8, 0), (250, 650, 510, 910)), ((31, 0), (0, 1000, 1440, 3780)), ((14, 0), (0, 0, 1440, 1000))):
        gate.shapes(layout.layer(*key)).insert(db.Box(*box))
    gate.shapes(layout.layer(8, 25)).insert(db.Text("A", db.Trans(db.Vector(380, 780))))
    via = layout.create_cell("via1")
    for key, box in (((8, 0), (-150, -150, 150, 150)), ((19, 0), (-95, -95, 95, 95)),
                     ((10, 0), (-150, -150, 150, 150))):
        via.shapes(layout.layer(*key)).insert(db.Box(*box))

    top = layout.create_cell("block")
    for column in range(21):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Vector(column * 1440, 0))))
    for column in range(20):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(column * 1440 + 380, 780))))
    metal2, metal3 = layout.layer(10, 0), layout.layer(30, 0)
    for column in range(0, 20, 2):
        top.shapes(metal2).insert(db.Box(column * 1440 + 230, 630, column * 1440 + 530, 5000))
    top.shapes(metal3).insert(db.Path([db.Point(0, 4800), db.Point(30000, 4800)], 300))
    top.shapes(layout.layer(10, 2)).insert(db.Box(230, 4700, 530, 5000))
    top.shapes(layout.layer(10, 25)).insert(db.Text("clk", db.Trans(db.Vector(380, 4850))))
    top.shapes(layout.layer(10, 22)).insert(db.Box(10000, 6000, 12000, 8000))
    top.shapes(layout.layer(63, 0)).insert(db.Text("block", db.Trans(db.Vector(100, 9000))))
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 30240, 10000))
    return layout, top


def case_layouts():
    """Named changes of the small block, each with its expected verdict and changed layers."""
    def spare(layout):
        return next(instance for instance in layout.top_cell().each_inst() if instance.trans.disp.x == 20 * 1440)

    def metal_only(layout, top):
        wire = next(iter(top.shapes(layout.layer(10, 0)).each()))
        wire.transform(db.Trans(db.Vector(0, 200)))
        via = layout.cell("via1")
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(20 * 1440 + 380, 780))))
        top.shapes(layout.layer(10, 0)).insert(db.Box(20 * 1440 + 230, 630, 20 * 1440 + 530, 5000))
        label = next(iter(top.shapes(layout.layer(10, 25)).each()))
        label.text_string = "clk_core"

    def gate_active(layout, top):
        layout.cell("gate").shapes(layout.layer(1, 0)).insert(db.Box(200, 1500, 1200, 1600))

    def poly_added(layout, top):
        top.shapes(layout.layer(5, 0)).insert(db.Box(5000, 8000, 5200, 9000))

    def spare_moved(layout, top):
        instance = spare(layout)
        instance.transform(db.Trans(db.Vector(0, 3780)))

    def fill_changed(layout, top):
        top.shapes(layout.layer(10, 22)).insert(db.Box(14000, 6000, 16000, 8000))

    def new_metal(layout, top):
        top.shapes(layout.layer(50, 0)).insert(db.Box(0, 0, 2000, 2000))

    def text_changed(layout, top):
        label = next(iter(top.shapes(layout.layer(63, 0)).each()))
        label.text_string = "block_eco"

    return [
        ("written again", None, "PASS", set()),
        ("metal only", metal_only, "PASS", {"Metal1.drawing 8/0", "Via1.drawing 19/0", "Metal2.drawing 10/0",
                                            "Metal2.text 10/25"}),
        ("active in a gate", gate_active, "FAIL", {"Activ.drawing 1/0"}),
        ("poly added", poly_added, "FAIL", {"GatPoly.drawing 5/0"}),
        ("spare cell moved", spare_moved, "FAIL", {"Activ.drawing 1/0", "GatPoly.drawing 5/0", "Cont.drawing 6/0",
                                                    "Metal1.drawing 8/0", "Metal1.text 8/25", "NWell.drawing 31/0",
                                                    "pSD.drawing 14/0"}),
        ("Metal2 fill", fill_changed, "FAIL", {"Metal2.filler 10/22"}),
        ("new Metal4 layer", new_metal, "FAIL", {"Metal4.drawing 50/0"}),
        ("chip label", text_changed, "FAIL", {"TEXT.drawing 63/0"}),
    ]


def self_test(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"self-test: writing cases to {shown(work)}", flush=True)
    reference = os.path.join(work, "block.gds")
    small_block()[0].write(reference)

    cases = []
    for name, change, expect, layers in case_layouts():
        layout, top = small_block()
        if change:
            change(layout, top)
        path = os.path.join(work, name.replace(" ", "_") + ".gds")
        layout.write(path)
        cases.append((name, path, expect, layers))
    cases.append(("missing file", os.path.join(work, "missing.gds"), "FAIL", set()))

    wrong = 0
    for name, path, expect, layers in cases:
        report = os.path.join(work, name.replace(" ", "_") + ".txt")
        command = [sys.executable, os.path.abspath(__file__), reference, path, "--report", report,
                   "--layer-properties", args.layer_properties, "--threads", str(args.threads)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        lines = result.stdout.splitlines()
        verdict = "PASS" if result.returncode == 0 and lines and lines[-1].endswith("PASS") else "FAIL"
        listed = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("changed layers:")), "")
        found = set() if listed in ("", "none") else set(listed.split(", "))
        ran = any(line.startswith("changed layers:") for line in lines) or "could not run" in result.stdout
        good = verdict == expect and found == layers and ran
        wrong += not good
        print(f"self-test: {name:18s} expected {expect}, got {verdict}, changed: {listed or 'could not run'}"
              + ("" if good else "  <-- WRONG"), flush=True)
        if not good:
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()[-25:]))
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("self-test: " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer; only metal and via layers may "
                                                 "differ.")
    parser.add_argument("first", nargs="?", help="reference GDS, for example the signed-off release")
    parser.add_argument("second", nargs="?", help="changed GDS")
    parser.add_argument("--top", help="top cell of both files, by default the only top cell")
    parser.add_argument("--report", metavar="FILE", help="write the table and the verdict to FILE")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"workers, at most {MAX_THREADS}")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="KLayout layer properties with names")
    parser.add_argument("--verbose", action="store_true", help="print each layer's time")
    parser.add_argument("--self-test", action="store_true", help="judge small blocks with metal and front-end changes")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "digest", "xor_cases"),
                        help="folder for the self-test's cases")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args))
    if not args.first or not args.second:
        parser.error("give two GDS files, or --self-test")
    sys.exit(run(args))


if __name__ == "__main__":
    main()
