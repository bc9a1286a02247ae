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

Figures come from the runs named, at the commit given in `runs/README.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 7.299 ns, 0.22 ns uncertainty | WNS SETUP_SLOW | 005 (sign-off) |
| Hold at slow and fast | 0.05 ns uncertainty | WNS HOLD_MIN | 005 (sign-off) |
| Fabric clock | 12.5 ns, 0.38 ns | met | 005 (sign-off) |
| Scan shift mode | 40 ns | met | 005 (sign-off) |
| Clock insertion (three lanes) | at most 2.7 ns | 1.64 ns slow (clk_core) | 004, `checks/clock_tree.tcl` |
| Clock skew | at most 0.6 ns | 0.49 ns slow (clk_core) | 004, `checks/clock_tree.tcl` |
| Outline | about 2:1 at 53% | core 2068.8 x 1035.7 um; 53.0% at synthesis, 61.6% routed | 002, 004 |
| Cells | about 30,000 (lanes 3 to 4) | 40,461 at synthesis, 48,725 routed | 001, 004 |
| Iteration length | at most 460 + 768 / 3 = 716 cycles | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400 | bench `workload` |
| Step | at most 6,850 cycles | 6,463 | bench `workload` |
| Static IR drop | at most 3% per rail | IR_DROP | 005 (sign-off) |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | 004 |

## Status

STATUS_TEXT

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
sign-off and the project's own checks.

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
