# GDS merge of the routed layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and SRAMs")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with LEF files named in full, since the technology file would look for them beside the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Empty the cells that the LEF abstracts made, keeping the vias, and read their layouts in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Keep the top cell's tree alone and check that every cell has a layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:20])}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside the top cell: {', '.join(orphans[:20])}")

    merged.write(args.out)
    layers = sorted(f"{info.layer}/{info.datatype}" for info in merged.layer_infos())
    print(f"gds: wrote {args.out}, {merged.cells()} cells, layers {' '.join(layers)}")


main()
