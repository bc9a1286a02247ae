#!/usr/bin/env python3
# Layout digest of a final DEF and GDS

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "sg13g2.lyp")
DEFAULT_DEF = os.path.join(ROOT, "build", "flow", "6_final.def")
DEFAULT_GDS = os.path.join(ROOT, "build", "flow", "6_final.gds")
DEFAULT_TOP = "alabaster_pcg"
GENERATOR = "checks/layout_digest.py"
LINE = re.compile(r"^(def|top|dbu) (\S+)$|^layer (\d+/\d+) (\S+) ([0-9a-f]{64})$")


class DigestError(Exception):
    pass


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def layer_names(path=LAYER_PROPERTIES):
    """Names such as Metal2.pin by (layer, datatype), from the kit's KLayout layer properties."""
    if not os.path.isfile(path):
        raise DigestError(f"no layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise DigestError(f"no layer names in {path}")
    return names


def file_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"no file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise DigestError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"no cell {top_name} in {path}")
    return layout, top


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    polygon = shape.polygon
    if polygon is not None:
        return f"P {polygon}"
    return f"S {shape}"


def placement_text(instance):
    text = str(instance.cplx_trans if instance.is_complex() else instance.trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.na} {instance.b} {instance.nb}"
    return text


def layer_digests(layout, top):
    """A Merkle digest per (layer, datatype) over the top cell's tree.

    Children that share a value on a layer are hashed with the sorted placements of all their instances. This
    equals hashing the sorted (child value, placement) pairs, without sorting the top cell's instances per layer.
    """
    tree = set(top.called_cells()) | {top.cell_index()}
    order = [index for index in layout.each_cell_bottom_up() if index in tree]
    layers = {index: (info.layer, info.datatype) for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    values = {}
    for cell_index in order:
        cell = layout.cell(cell_index)

        # hash own shapes
        own = {}
        for layer_index, key in layers.items():
            shapes = cell.shapes(layer_index)
            if not shapes.is_empty():
                own[key] = sha256("\n".join(sorted(shape_text(shape) for shape in shapes.each())))

        # gather child placements
        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement_text(instance))
        for texts in placements.values():
            texts.sort()
        placed = {child: sha256("\n".join(texts)) for child, texts in placements.items()}

        # combine per layer
        keys = set(own)
        for child in placements:
            keys |= set(values[child])
        cell_values = {}
        for key in keys:
            sharing = collections.defaultdict(list)
            for child in placements:
                if key in values[child]:
                    sharing[values[child][key]].append(child)
            entries = []
            for value, children in sharing.items():
                if len(children) == 1:
                    entries.append(f"{value} {placed[children[0]]}")
                else:
                    merged = sorted(text for child in children for text in placements[child])
                    entries.append(f"{value} {sha256(chr(10).join(merged))}")
            cell_values[key] = sha256(f"own {own.get(key, '-')}\n" + "\n".join(sorted(entries)))
        values[cell_index] = cell_values
    return values[top.cell_index()]


def measure(def_path, gds_path, top_name, names):
    started = time.time()
    digest = {"def": file_digest(def_path)}
    print(f"   DEF {shown(def_path)} hashed in {time.time() - started:.1f} s", flush=True)

    started = time.time()
    layout, top = read_gds(gds_path, top_name)
    print(f"   GDS {shown(gds_path)} read in {time.time() - started:.1f} s: {layout.cells()} cells, "
          f"{top.child_instances()} instances in {top_name}", flush=True)

    started = time.time()
    digest["top"] = top_name
    digest["dbu"] = f"{layout.dbu:g}"
    digest["layers"] = {key: (names.get(key, "-"), value) for key, value in layer_digests(layout, top).items()}
    print(f"   {len(digest['layers'])} layers digested in {time.time() - started:.1f} s", flush=True)
    return digest


def write_digest(path, digest, def_path, gds_path):
    lines = [f"# generated by {GENERATOR} from {shown(def_path)} and {shown(gds_path)}",
             f"def {digest['def']}", f"top {digest['top']}", f"dbu {digest['dbu']}"]
    for (layer, datatype), (name, value) in sorted(digest["layers"].items()):
        lines.append(f"layer {layer}/{datatype} {name} {value}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def read_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"no digest file {path}")
    digest = {"layers": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise DigestError(f"{path}:{number}: unread line: {line}")
            if match.group(1):
                digest[match.group(1)] = match.group(2)
            else:
                layer, datatype = (int(word) for word in match.group(3).split("/"))
                digest["layers"][(layer, datatype)] = (match.group(4), match.group(5))
    missing = [key for key in ("def", "top", "dbu") if key not in digest]
    if missing:
        raise DigestError(f"{path}: no {', '.join(missing)} line")
    if not digest["layers"]:
        raise DigestError(f"{path}: no layer lines")
    return digest


def compare(expected, actual):
    differences = []
    if expected["def"] != actual["def"]:
        differences.append(f"DEF differs: sha256 {actual['def'][:16]}..., digest file {expected['def'][:16]}...")
    for key in ("top", "dbu"):
        if expected[key] != actual[key]:
            differences.append(f"{key} differs: {actual[key]}, digest file {expected[key]}")
    for key in sorted(set(expected["layers"]) | set(actual["layers"])):
        label = f"layer {key[0]}/{key[1]} {(actual['layers'].get(key) or expected['layers'].get(key))[0]}"
        if key not in actual["layers"]:
            differences.append(f"{label} only in the digest file")
        elif key not in expected["layers"]:
            differences.append(f"{label} only in the layout")
        elif expected["layers"][key][1] != actual["layers"][key][1]:
            differences.append(f"{label} differs")
    return differences


def run(args):
    mode = "writing" if args.write else "checking"
    print(f"layout digest: {mode} {shown(args.def_file)} and {shown(args.gds)}", flush=True)
    started = time.time()
    try:
        names = layer_names(args.layer_properties)
        expected = read_digest(args.check) if args.check else None
        actual = measure(args.def_file, args.gds, args.top, names)
    except (DigestError, OSError, RuntimeError) as error:
        print(f"   could not run: {error}\nlayout digest: FAIL")
        return 1

    if args.write:
        write_digest(args.write, actual, args.def_file, args.gds)
        print(f"   wrote {shown(args.write)} in {time.time() - started:.1f} s\nlayout digest: PASS")
        return 0

    differences = compare(expected, actual)
    for difference in differences:
        print(f"   {difference}")
    same = sum(1 for key, (_, value) in actual["layers"].items() if expected["layers"].get(key, ("", ""))[1] == value)
    print(f"   {same} of {len(actual['layers'])} layers as in {shown(args.check)}, DEF "
          f"{'differs' if expected['def'] != actual['def'] else 'same'}, {time.time() - started:.1f} s")
    if differences:
        print(f"layout digest: FAIL ({len(differences)} differences)")
        return 1
    print("layout digest: PASS")
    return 0


# Self-test

def self_test(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"self-test: cases from {shown(args.def_file)} and {shown(args.gds)} in {shown(work)}", flush=True)
    reference = os.path.join(work, "reference.digest")

    def check(def_path, gds_path, digest_path=reference, write=False):
        command = [sys.executable, os.path.abspath(__file__), "--def", def_path, "--gds", gds_path, "--top", args.top,
                   "--layer-properties", args.layer_properties, "--write" if write else "--check", digest_path]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result

    try:
        # write the reference
        result = check(args.def_file, args.gds, write=True)
        if result.returncode:
            print(result.stdout + result.stderr + "self-test: could not write the reference\nself-test: FAIL")
            return 1
        print(f"self-test: wrote {shown(reference)}", flush=True)

        # change one wire coordinate
        changed_def = os.path.join(work, "wire_moved.def")
        before, after = shift_wire(args.def_file, changed_def)
        print(f"self-test: {shown(changed_def)}: '{before}' -> '{after}'", flush=True)

        # rewrite, move shapes, add a layer
        layout, top = read_gds(args.gds, args.top)
        rewritten = os.path.join(work, "rewritten.gds")
        layout.write(rewritten)
        same_bytes = file_digest(rewritten) == file_digest(args.gds)
        print(f"self-test: {shown(rewritten)}: bytes {'same as' if same_bytes else 'differ from'} the original",
              flush=True)
        moved_top, top_key = move_shape(layout, top, rewritten.replace("rewritten", "top_shape_moved"), (10, 0))
        moved_cell, cell_key = move_shape(layout, None, rewritten.replace("rewritten", "cell_shape_moved"), (1, 0))
        added = rewritten.replace("rewritten", "layer_added")
        extra = layout.layer(134, 0)
        top.shapes(extra).insert(db.Box(0, 0, 2000, 2000))
        layout.write(added)
        print("self-test: wrote the GDS copies", flush=True)
    except (DigestError, OSError, RuntimeError, ValueError) as error:
        print(f"self-test: could not build the cases: {error}\nself-test: FAIL")
        return 1

    unread = os.path.join(work, "unread_line.digest")
    with open(reference) as source, open(unread, "w") as target:
        target.write(source.read() + "layer 8/0 Metal1.drawing not-a-digest\n")

    names = layer_names(args.layer_properties)
    cases = [
        ("same files", args.def_file, args.gds, reference, "PASS", []),
        ("GDS written again", args.def_file, rewritten, reference, "PASS", []),
        ("DEF wire moved", changed_def, args.gds, reference, "FAIL", ["DEF differs"]),
        ("top shape moved", args.def_file, moved_top, reference, "FAIL",
         [f"layer {top_key[0]}/{top_key[1]} {names.get(top_key, '-')} differs"]),
        ("cell shape moved", args.def_file, moved_cell, reference, "FAIL",
         [f"layer {cell_key[0]}/{cell_key[1]} {names.get(cell_key, '-')} differs"]),
        ("layer added", args.def_file, added, reference, "FAIL",
         [f"layer 134/0 {names.get((134, 0), '-')} only in the layout"]),
        ("unread line", args.def_file, args.gds, unread, "FAIL", ["could not run"]),
        ("missing GDS", args.def_file, os.path.join(work, "missing.gds"), reference, "FAIL", ["could not run"]),
    ]
    wrong = 0
    for name, def_path, gds_path, digest_path, expect, says in cases:
        started = time.time()
        result = check(def_path, gds_path, digest_path)
        lines = [line.strip() for line in result.stdout.splitlines()]
        verdict = "PASS" if result.returncode == 0 and lines and lines[-1].endswith("PASS") else "FAIL"
        findings = [line for line in lines if " differs" in line[:60] or " only in " in line or
                    line.startswith("could not run")]
        found = [line.split(":")[0] if line.startswith(("DEF", "could not")) else line for line in findings]
        good = verdict == expect and sorted(found) == sorted(says)
        wrong += not good
        print(f"self-test: {name:18s} expected {expect}, got {verdict} in {time.time() - started:4.1f} s"
              + "".join(f"\n    {line}" for line in findings) + ("" if good else "  <-- WRONG"), flush=True)
        if not good:
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()[-20:]))
    print(f"self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    print("self-test: " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def shift_wire(source_path, target_path):
    """Copy a DEF with the first routed point of the NETS section moved by 10 units in x."""
    point = re.compile(r"\( (-?\d+) (\S+) \)")
    in_nets, done, before, after = False, False, "", ""
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets and not done and ("ROUTED" in words or "NEW" in words):
                match = point.search(line)
                if match:
                    before = line.strip()
                    line = line[:match.start(1)] + str(int(match.group(1)) + 10) + line[match.end(1):]
                    after = line.strip()
                    done = True
            target.write(line)
    if not done:
        raise DigestError(f"no routed wire in the NETS section of {source_path}")
    return before, after


def move_shape(layout, cell, path, key):
    """Write a copy with one shape on key moved by 0.01 um, in the given cell or the first cell that holds one."""
    layer = layout.find_layer(*key)
    if layer is None:
        raise DigestError(f"no layer {key[0]}/{key[1]} in the GDS")
    # prefer a standard cell, so that the change sits below the top cell and its vias
    cells = [cell] if cell is not None else sorted((layout.cell(index) for index in layout.each_cell_bottom_up()),
                                                   key=lambda candidate: not candidate.name.startswith("sg13g2_"))
    holder = next((candidate for candidate in cells if not candidate.shapes(layer).is_empty()), None)
    if holder is None:
        raise DigestError(f"no shape on {key[0]}/{key[1]}")
    shape = next(iter(holder.shapes(layer).each()))
    step = db.Trans(db.Vector(0, 10))
    shape.transform(step)
    layout.write(path)
    shape.transform(step.inverted())
    print(f"self-test: {shown(path)}: moved a shape of {holder.name} on {key[0]}/{key[1]}", flush=True)
    return path, key


def main():
    parser = argparse.ArgumentParser(description="Digest a final DEF and GDS, or check them against a digest file.")
    parser.add_argument("--def", dest="def_file", default=DEFAULT_DEF)
    parser.add_argument("--gds", default=DEFAULT_GDS)
    parser.add_argument("--top", default=DEFAULT_TOP)
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="KLayout layer properties with names")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the digest file")
    action.add_argument("--check", metavar="FILE", help="compare the layout with a digest file")
    action.add_argument("--self-test", action="store_true", help="show the check failing on changed copies")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "digest", "digest_cases"),
                        help="folder for the self-test's cases")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else run(args))


if __name__ == "__main__":
    main()
