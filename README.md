# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs, in two revisions: the base revision on today's pins, and an ECO
revision whose output stream pins sit in the northern third of the east edge.

![Routed block](doc/layout.png)

The picture shows the signed-off base layout of run 014 (north edge: the banks
of lanes 0 and 1 and store A; below them their gather copies and store B;
south-west: lane 2's gather copy and bank; output pins in the middle of the
east edge). Its 51 spare groups, 42 x 11 um each, are too small to pick out
at this scale; the spare list gives their places.

## Targets and results

Release 1.1 adds 51 groups of spare cells to the base revision, so that a
later functional change can be made in the metal and via layers alone (see
`doc/specification.rst`, section *Floorplan*, and `doc/integration.rst`).
Base figures come from the whole sign-off of run 014
(`runs/014_base_signoff_spares.rst`), ECO figures from that of run 022
(`runs/022_eco_signoff_spares.rst`). Both ran in one `make signoff` from a
clean checkout of commit 6145f27. Other sources are named in the row.

| Target (the specification's) | Limit | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns, 0.22 ns uncertainty | slack +0.646 ns | slack +0.561 ns | sign-off |
| Hold at slow and fast | 0.05 ns uncertainty | +0.371 ns slow, +0.066 ns fast | +0.371 ns slow, +0.066 ns fast | sign-off |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | met | sign-off |
| Input stream and strobe budget (west) | 2.9 ns base, 3.65 ns ECO | met; worst port +1.656 ns setup slow, +0.101 ns hold fast (flow's port timing, run 014's layout) | met; worst +0.906 ns setup slow, +0.101 ns hold fast (ECO stage report) | sign-off, `flow/port_timing.tcl`, `eco/eco.tcl` report |
| Output stream budget (east) | 3.3 ns base, 4.0 ns ECO | met; worst port +1.382 ns setup slow, +0.092 ns hold fast (flow's port timing, run 014's layout) | met; worst +0.561 ns setup slow (`m_axis_tready`), +0.157 ns hold fast (ECO stage report) | sign-off, `eco/eco.tcl` report |
| Clock insertion (three lanes) | at most 2.7 ns | 1.672 ns slow, 0.738 ns fast | the same (tree frozen) | `checks/clock_tree.tcl` |
| Clock skew over every register and SRAM clock pin, spare flops included | at most 0.6 ns | 0.243 ns slow, 0.129 ns fast | the same | `checks/clock_tree.tcl` |
| Stream-port registers from the mean clock arrival | within 300 ps | 22 ps | 22 ps | `checks/clock_tree.tcl` |
| Outline | about 2:1, 53% | die 2273.76 x 1145.34 um (2.604 mm2, locked window 2.47 to 2.63), core 2254.56 x 1130.22 um; 52.51% routed, 50.61% placed | same outline; 52.51% | `checks/utilization.py`, band 52% to 54% |
| Cells | about 30,000, three to four lanes | 40,392 synthesized, 49,807 routed (1,022 of them spares), three lanes | 67 moved, none added or resized (0.13% of 49,807, limit 3%) | sign-off, `checks/eco_frozen.py` |
| Spare cells | every flop within 200 um of a group | 51 groups, 1,022 cells, 16,417 um2; largest flop-to-group distance 191.6 um | the base's, untouched | `checks/spares.py` |
| Iteration length | at most 460 + 768 / 3 = 716 cycles | 608 | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400 | 6,400, every beat in the same cycle | bench, `checks/eco_latency.py` |
| Step | at most 6,850 cycles | 6,463 | 6,463 | bench `workload` |
| Static IR drop, block's share | at most 3% per rail | 0.050% | 0.050% | sign-off |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | same | sign-off |
| DRC, LVS, antennas, router markers | none | none | none | sign-off |

Power on the workload is 52.4 mW at the typical corner in both revisions.

## Status

Both revisions of release 1.1 are signed off. One `make signoff` from a clean
checkout of commit 6145f27, beside the locked limits, gave SIGNOFF PASS for
the base revision (run 014) and for the ECO revision (run 022), and every one
of the project's own checks passed on each: floorplan targets, routed
utilization in the 52% to 54% band, the spare cells, scan shift through all
eight chains, the four-state check of the RTL and the final netlists, the
clock tree (insertion, skew over every register and SRAM clock pin,
stream-port registers), and for the ECO the frozen SRAM places, grid, pins,
moved flops and cell budget, and the step latency cycle for cycle. The make
call took 221 minutes on a machine that ran little else beside it, most of it
in the two DRC runs with their extra rules (120 minutes for the base and 95
for the ECO). Release 1.0's took 188 minutes on a quiet machine and 312
minutes on a loaded one. `signoff/pending` is empty. `signoff run --release`
then passed on both revisions (run 015). Release 1.1 is commit 34d7993: it
builds both revisions from its own checkout and the installed tools with
`make signoff`, and later commits change documents and run records only.

Release 1.0 (commit 0362abc, runs 011, 012 and 021) stays as history. It has
no spare cells; its figures are in those run records.

Which revision to take, the spare cells and the hand-off views of each
revision are described in `doc/integration.rst`. The ECO stage and its
derivation are in `eco/README.rst`.

Weaknesses that stay, each written down in the run records or
`doc/verification.rst`: the sign-off rtl check leaves 438 compare points, all
product bits of the multipliers, to random cycles (the equiv check and the
equivalence checker prove them); the default mutant draw leaves five
survivors and a second draw catches 25 of 30, one under the bar, each
survivor listed with the reason that no port shows it (survivor 105 is an
equivalent mutant); the two same-cycle register sweeps reach the shared cycle
through the fixed phase of the clocks in simulation; no metal fill is drawn
and density is not checked; the spare check cannot see dont_touch, which the
DEF does not carry, and does not judge which group's tie cells feed a spare.

## Tools

You need the sign-off command `signoff` (installed on the machine), OpenROAD,
KLayout, Verilator and Python 3. Synthesis, place and route, the team's
simulator and equivalence checking are called from the make include in
`tools/`; `tools/README.rst` names them, their versions and the step each
one runs.

## Test

```
make ci
```

runs the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement with the
spare stage and its checks, the equivalence of the placed netlist with the
RTL, the early sign-off run on the placed layout, and the floorplan, scan and
spare checks. On a clean checkout with an empty HOME, `bash .ci/run` took
197 s at commit 890334b against CI's aim of 20 minutes (157 s at commit
ae428f4 before the spares; 199 s at commit 8317fef while a whole sign-off ran
beside it). `make signoff` builds both revisions to GDS from a clean
checkout, the ECO on the base's routed database, and runs both whole
sign-offs and the project's own checks of each; it takes two to five hours
with the DRC decks' extra rules, by the machine's load. `make handoff` writes
both revisions' hand-off views (routed database, GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC by mode, the pin order and the spare list) into
`build/handoff/base/` and `build/handoff/eco/`; `doc/integration.rst`
describes them and which revision to take.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, placement, clock tree, routing, GDS and hand-off scripts |
| `eco/` | the ECO revision's stage and its make include |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
