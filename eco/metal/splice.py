#!/usr/bin/env python3
"""Splice routed nets into a DEF."""

import argparse
import re
import sys


def sections(lines):
    """Map each section name to its first and last line index."""
    found = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;", line)
        if match:
            start = (match.group(1), index)
        elif start and line.startswith("END " + start[0]):
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, bounds):
    """Split a section into its entries, keyed by name."""
    result = {}
    order = []
    current = None
    for line in lines[bounds[0] + 1:bounds[1]]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = [line]
            result[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
        else:
            raise SystemExit(f"splice: line outside an entry: {line.rstrip()}")
    return result, order


def connections(entry):
    """The pins of a net entry, in a canonical order."""
    text = " ".join(line.strip() for line in entry)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the patch's nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the patch's nets routed")
    parser.add_argument("--nets", required=True, help="file with the patch's net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    # Take each patch net's routed entry, with the same pins as in the patched layout
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets, patched_order = entries(patched, patched_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])
    def_names = {name.replace("\\", ""): name for name in patched_nets}
    for name in names:
        key = def_names.get(name.replace("\\", ""))
        if key is None or key not in routed_nets:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        if connections(patched_nets[key]) != connections(routed_nets[key]):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if not any("ROUTED" in line for line in routed_nets[key]):
            raise SystemExit(f"splice: net {name} is not routed")
        if any("ROUTED" in line for line in patched_nets[key]):
            raise SystemExit(f"splice: net {name} is routed in the patched DEF already")
        patched_nets[key] = routed_nets[key]
        print(f"splice: {name}: {sum(1 for line in routed_nets[key] if 'NEW' in line or 'ROUTED' in line)} wires and vias")

    # Add the via definitions that the new routes use
    vias = []
    if "VIAS" in routed_sections:
        routed_vias, routed_via_order = entries(routed, routed_sections["VIAS"])
        patched_vias, patched_via_order = entries(patched, patched_sections["VIAS"]) if "VIAS" in patched_sections else ({}, [])
        for name in routed_via_order:
            if name in patched_vias:
                if patched_vias[name] != routed_vias[name]:
                    raise SystemExit(f"splice: via {name} differs between the DEFs")
            else:
                vias.append(routed_vias[name])
        if vias and "VIAS" not in patched_sections:
            raise SystemExit("splice: the patched DEF has no VIAS section to extend")

    output = []
    nets_start, nets_end = patched_sections["NETS"]
    vias_end = patched_sections["VIAS"][1] if "VIAS" in patched_sections else None
    for index, line in enumerate(patched):
        if nets_start < index < nets_end:
            continue
        if index == vias_end and vias:
            for via in vias:
                output.extend(via)
        if vias and "VIAS" in patched_sections and index == patched_sections["VIAS"][0]:
            count = len(entries(patched, patched_sections["VIAS"])[1]) + len(vias)
            output.append(f"VIAS {count} ;\n")
            continue
        output.append(line)
        if index == nets_start:
            for name in patched_order:
                output.extend(patched_nets[name])
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(names)} nets and {len(vias)} new vias into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
