# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs.

![Routed block](doc/layout.png)

The picture shows the routed block of run 004 (north edge: the banks of
lanes 0 and 1 and store A; below them their gather copies and store B;
south-west: lane 2's gather copy and bank).

## Targets and results

Figures come from the whole sign-off of run 006 (`runs/006_scan_end_signoff.rst`)
on the layout of commit 8ebf49c, from the bench's workload run, and from the
project's own checks in `checks/`, unless the row names another run.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns, 0.22 ns uncertainty | slack +0.815 ns | sign-off, run 006 |
| Hold at slow and fast | 0.05 ns uncertainty | slack +0.330 ns slow, +0.055 ns fast | sign-off, run 006 |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | sign-off, run 006 |
| Stream budgets, ECO revision (timed on the base layout) | 3.65 ns west, 4.0 ns east | met, 0.55 and 0.65 ns of slack | run 005 |
| Clock insertion (three lanes) | at most 2.7 ns | 1.89 ns slow, 0.88 ns fast | `checks/clock_tree.tcl`, run 006 |
| Clock skew over every register and SRAM clock pin | at most 0.6 ns | 0.658 ns slow (miss), 0.354 ns fast | `checks/clock_tree.tcl`, run 006 |
| Stream-port registers from the mean clock arrival | within 300 ps | 46 ps | `checks/clock_tree.tcl`, run 006 |
| Outline | about 2:1 at 53% | core 2068.8 x 1035.7 um; 53.0% on the synthesized netlist, 61.7% routed | runs 002, 006 |
| Cells | about 30,000, three to four lanes | 40,297 synthesized, 49,266 placed and routed, three lanes | runs 001, 006 |
| Iteration length | at most 460 + 768 / 3 = 716 cycles | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400 | bench `workload` |
| Step | at most 6,850 cycles | 6,463 | bench `workload` |
| Static IR drop, block's share | at most 3% per rail | 0.05% | sign-off, run 006 |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | sign-off, run 006 |
| DRC, LVS, antennas, router markers | none | none | sign-off, run 006 |

Power on the workload is 51.3 mW at the typical corner.

## Status

The whole sign-off gives SIGNOFF PASS on the routed base revision (run 006),
but the block is not signed off, because one of the project's own checks
fails: the clock skew over every register and SRAM clock pin is 0.658 ns at
the slow corner against the specification's 0.6 ns (the SRAMs are clocked
from an earlier branch of the tree); runs 007 and 008 tried a shorter lead and
are recorded with the next fix. The final utilization of 61.7% against
the specification's 53% is listed in `signoff/pending`. The RTL is frozen at
commit df7a26f. The ECO revision is not built yet.

Open weaknesses, each written down in the run records or `doc/verification.rst`:
215 vector-unit registers are compared by random cycles rather than by proof
(`[[retimed]]`); a second mutant draw catches 25 of 30, one under the bar; the
four-state run of `patch_max` in the team's simulator streams unknown values
from never-written store words; no metal fill or density check is drawn.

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
bench, coverage and mutant checks, the flow through global placement with its
checks, the equivalence of the placed netlist with the RTL, the early
sign-off run on the placed layout, and the floorplan and scan check. `make
signoff` builds every stage to GDS from a clean checkout and runs the whole
sign-off and the project's own checks. `make handoff` writes the hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and the pin
order) into `build/handoff/`; `doc/integration.rst` describes them.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, placement, clock tree, routing and GDS scripts |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
