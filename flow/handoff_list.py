# List of a revision's hand-off views

import argparse
import hashlib
import pathlib
import re

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


# Rising-edge clock tree delay of a clock port at zero input transition, early and late
def clock_latency(lib_text, clock):
    start = lib_text.find(f'pin("{clock}")')
    if start < 0:
        raise SystemExit(f"handoff_list: no pin {clock} in the model")
    end = lib_text.find("\n    pin(", start + 1)
    group = lib_text[start:end if end > 0 else len(lib_text)]
    latency = {}
    for side in ("min", "max"):
        found = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([-\d.e]+)", group)
        if found is None:
            raise SystemExit(f"handoff_list: no {side}_clock_tree_path on {clock}")
        latency[side] = float(found.group(1))
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    # Name each view's file and where it came from
    sources = {
        "alabaster_pcg.odb": f"copy of {args.final}/6_final.odb",
        "alabaster_pcg.def": f"copy of {args.final}/6_final.def",
        "alabaster_pcg.gds": f"copy of {args.final}/6_final.gds",
        "alabaster_pcg.lef": "abstract written by the router",
        "alabaster_pcg.v": "netlist written by the router, fill cells left out",
        "alabaster_pcg.pins": "pin order written by flow/pin_order.py",
        "alabaster_pcg.spares": f"copy of {args.final}/6_final.spares.txt, the spare cells by group",
    }
    for corner in CORNERS:
        sources[f"alabaster_pcg_{corner}.lib"] = f"model of the {corner} corner alone"
        parasitics = (folder / "work" / f"alabaster_pcg_{corner}.parasitics").read_text().strip()
        sources[f"alabaster_pcg_{corner}.spef"] = parasitics
    for mode in MODES:
        sources[f"alabaster_pcg_{mode}.sdc"] = f"{mode} mode written flat by the router"

    print(f"Hand-off views of {folder.name} from {args.final}")
    print()
    print(f"{'file':<26} {'bytes':>10}  {'sha256':<64}  source")
    for name, source in sources.items():
        path = folder / name
        print(f"{name:<26} {path.stat().st_size:>10}  {digest(path)}  {source}")

    # Give the clock latency that each model carries
    print()
    print("Clock tree delay in the Liberty models, rising edge at zero input transition (ns)")
    print(f"{'corner':<6} {'clock':<9} {'early':>7} {'late':>7}")
    for corner in CORNERS:
        text = (folder / f"alabaster_pcg_{corner}.lib").read_text()
        for clock in ("clk_core", "hclk"):
            latency = clock_latency(text, clock)
            print(f"{corner:<6} {clock:<9} {latency['min']:>7.3f} {latency['max']:>7.3f}")


main()
