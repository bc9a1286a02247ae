# Scan flop swap and chain stitching

import argparse
import json
import sys
from collections import deque

import odb
from openroad import Design, Tech

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_FLOPS = set(SCAN_TWINS.values())
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}

# Chains 0 to 6 shift on clk_core and chain 7 on hclk; no chain crosses a domain
CHAINS = {"clk_core": [0, 1, 2, 3, 4, 5, 6], "hclk": [7]}


def load(lefs, def_path):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def driver(net):
    """The output pin or input port that drives a net."""
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates, and whether it is inverted."""
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None, inverted
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master in CLOCK_GATES:
            net = inst.findITerm(CLOCK_GATES[master]).getNet()
        elif master.startswith("sg13g2_buf_"):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def flop_domains(block, masters):
    """Clock port and edge of each flop whose master is listed; a flop on no known clock stops the run."""
    domains = {}
    lost = []
    for inst in block.getInsts():
        if inst.getMaster().getName() not in masters:
            continue
        port, inverted = clock_source(inst.findITerm("CLK"))
        if port not in CHAINS:
            lost.append(f"{inst.getName()} ({port})")
        domains[inst.getName()] = (port, inverted)
    if lost:
        sys.exit("scan: flops on no scan clock: " + ", ".join(lost[:20]))
    return domains


def has_clock(master):
    return any(mterm.getName() == "CLK" for mterm in master.getMTerms())


def cone_sources(net, depth):
    """The flops, ties and ports that reach a net through at most depth gates."""
    found, nets = [], [(net, 0)]
    while nets:
        net, level = nets.pop()
        source = driver(net)
        if source is None:
            continue
        if isinstance(source, odb.dbBTerm):
            found.append(source)
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.getName() in CLOCK_GATES or has_clock(master):
            found.append(inst)
        elif master.getName() in TIE_CELLS:
            found.append(inst)
        elif level < depth:
            nets.extend((iterm.getNet(), level + 1) for iterm in inst.getITerms() if iterm.isInputSignal())
    return found


def single_stage_load(inst):
    """The one D pin that a flop's Q feeds, through buffers and inverters, or None."""
    net, loads = inst.findITerm("Q").getNet(), []
    for _ in range(3):
        if net is None or net.getBTerms():
            return None
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            return None
        master = loads[0].getInst().getMaster().getName()
        if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")):
            break
        net = loads[0].getInst().findITerm("X" if master.startswith("sg13g2_buf_") else "Y").getNet()
    return loads[0] if loads and loads[0].getMTerm().getName() == "D" else None


def first_stage(inst, domains):
    """A synchronizer's first stage takes a constant or another clock's flop into D through at most a few
    gates, and feeds only the D pin of the next stage, a flop of its own clock."""
    name = inst.getName()
    clock = domains[name][0]
    sources = cone_sources(inst.findITerm("D").getNet(), 3)
    foreign = any(
        isinstance(source, odb.dbInst) and (source.getMaster().getName() in TIE_CELLS or
                                            domains.get(source.getName(), (clock,))[0] != clock)
        for source in sources)
    stage = single_stage_load(inst) if foreign else None
    return stage is not None and domains.get(stage.getInst().getName(), (None,))[0] == clock


def swap(db, block, report):
    domains = flop_domains(block, SCAN_TWINS)
    swapped, kept = {}, []
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        if master not in SCAN_TWINS:
            continue
        name = inst.getName()

        # Leave synchronizer first stages out of the chains
        if first_stage(inst, domains):
            kept.append(name)
            continue

        # Rebuild the flop on its scan twin with the same connections, since the masters' pins differ
        twin = db.findMaster(SCAN_TWINS[master])
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            scan_inst.findITerm(pin).connect(net)

        # Keep the flop in the floorplan's placement group
        if group:
            group.addInst(scan_inst)
        swapped[name] = domains[name][0]
    print(f"scan: swapped {len(swapped)} flops, left {len(kept)} synchronizer first stages")
    report["swapped"] = len(swapped)
    report["by_domain"] = {port: sum(1 for d in swapped.values() if d == port) for port in CHAINS}
    report["synchronizer_first_stages"] = sorted(kept)


def resettable(inst):
    """Whether a flop's reset pin comes from logic rather than a tie cell, through buffers and inverters."""
    net = inst.findITerm("RESET_B").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return False
        if isinstance(source, odb.dbBTerm):
            return True
        master = source.getInst().getMaster().getName()
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return master not in TIE_CELLS
        net = source.getInst().findITerm("A").getNet()
    return False


def unknown_after_reset(block, stages):
    """Flops that can take an unknown value soon after reset: every flop whose D is reached, through gates and at
    most stages flops, from a flop without a reset or from the SRAMs' read data."""
    nets, seen, unknown = deque(), set(), set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            nets.extend((iterm.getNet(), 1) for iterm in inst.getITerms() if iterm.isOutputSignal())
        elif has_clock(master) and master.getName() not in CLOCK_GATES and not resettable(inst):
            nets.append((inst.findITerm("Q").getNet(), 1))
    while nets:
        net, stage = nets.popleft()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.getName() in CLOCK_GATES:
                continue
            if has_clock(master):
                if iterm.getMTerm().getName() == "D" and inst.getName() not in unknown:
                    unknown.add(inst.getName())
                    if stage < stages:
                        nets.append((inst.findITerm("Q").getNet(), stage + 1))
                continue
            nets.extend((out.getNet(), stage) for out in inst.getITerms() if out.isOutputSignal())
    return unknown


def end_on_reset(flops, domains, unknown=frozenset()):
    """Move the chain's last resettable flop of the final edge to its end, so that scan_out is known after reset.
    Flops in unknown are passed over, since a reset alone does not keep them known."""
    edge = domains[flops[-1].getName()][1]
    for index in range(len(flops) - 1, -1, -1):
        inst = flops[index]
        if domains[inst.getName()][1] == edge and resettable(inst) and inst.getName() not in unknown:
            return flops[:index] + flops[index + 1:] + [inst]
    sys.exit(f"scan: no resettable flop to end the chain at {flops[-1].getName()}")


def serpentine(insts, band):
    """Order cells in horizontal bands, left to right and back, so that neighbours in the list sit close."""
    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(insts, key=key)


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getId()}_{pin}")
        iterm.connect(net)
    return net


def drive_port(db, block, name, net, buffer_master):
    """Let the end of a chain drive a scan output that synthesis tied low, through a buffer of its own."""
    bterm, port = port_net(block, name)
    source = driver(port)
    if isinstance(source, odb.dbBTerm):
        sys.exit(f"scan: {name} is driven by a port")
    if source is not None:
        inst = source.getInst()
        source.disconnect()
        # Remove the old driver if it was only a tie or a buffer for this port
        master = inst.getMaster().getName()
        loads = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if not loads and (master in TIE_CELLS or master.startswith("sg13g2_buf_")):
            odb.dbInst_destroy(inst)
    buffer = odb.dbInst_create(block, db.findMaster(buffer_master), f"scan_out_buffer_{name.replace('[', '_').replace(']', '')}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(port)
    box = bterm.getBBox()
    buffer.setLocation(box.xMin(), box.yMin())
    buffer.setPlacementStatus("PLACED")


def stitch(db, block, report, band, buffer_master, held_ends):
    domains = flop_domains(block, SCAN_FLOPS)
    unknown = unknown_after_reset(block, held_ends) if held_ends else set()
    if held_ends:
        print(f"scan: {len(unknown)} flops can turn unknown after reset and end no chain")
    _, scan_enable = port_net(block, "scan_en")
    chains = []
    for port, numbers in CHAINS.items():
        flops = [inst for inst in block.getInsts() if domains.get(inst.getName(), (None,))[0] == port]

        # Put falling-edge flops ahead of rising-edge ones, so that no value passes two stages in one cycle
        falling = serpentine([inst for inst in flops if domains[inst.getName()][1]], band)
        rising = serpentine([inst for inst in flops if not domains[inst.getName()][1]], band)
        ordered = falling + rising
        if len(ordered) < len(numbers):
            sys.exit(f"scan: {len(ordered)} flops on {port} for {len(numbers)} chains")

        # Cut the ordered flops into chains of nearly equal length
        for index, number in enumerate(numbers):
            start = index * len(ordered) // len(numbers)
            end = (index + 1) * len(ordered) // len(numbers)
            chains.append((number, port, end_on_reset(ordered[start:end], domains, unknown)))

    for number, port, flops in sorted(chains):
        _, previous = port_net(block, f"scan_in[{number}]")
        length = 0
        last = None
        for inst in flops:
            inst.findITerm("SCE").connect(scan_enable)
            inst.findITerm("SCD").connect(previous)
            previous = output_net(block, inst, "Q")
            if last is not None:
                (x0, y0), (x1, y1) = last.getLocation(), inst.getLocation()
                length += abs(x1 - x0) + abs(y1 - y0)
            last = inst
        drive_port(db, block, f"scan_out[{number}]", previous, buffer_master)
        dbu = block.getDbUnitsPerMicron()
        print(f"scan: chain {number} on {port}: {len(flops)} flops, {flops[0].getName()} to {flops[-1].getName()}, {length / dbu:.0f} um")
        report.setdefault("chains", []).append({
            "chain": number, "clock": port, "flops": len(flops), "first": flops[0].getName(),
            "last": flops[-1].getName(), "length_um": round(length / dbu, 1)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["swap", "stitch"])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--band", type=float, default=40.0)
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--held-ends", type=int, default=0, metavar="STAGES",
                        help="end each chain on a flop that no unknown value reaches through STAGES flops after reset")
    args = parser.parse_args()

    # Keep the Tech object alive, since the database goes with it
    tech, design = load(args.lef, args.def_in)
    db, block = tech.getDB(), design.getBlock()
    report = {"step": args.step}
    if args.step == "swap":
        swap(db, block, report)
    else:
        stitch(db, block, report, int(args.band * block.getDbUnitsPerMicron()), args.buffer, args.held_ends)
    design.writeDef(args.def_out)
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
        out.write("\n")


main()
