# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs. Release 1.2.1 delivers it in two revisions: the metal revision on
today's pins, which is release 1.1's base layout with a sticky `STATUS` bit
(`UNCONVERGED`) made in the metal and via layers from its spare cells, and an
ECO revision built on it whose output stream pins sit in the northern third of
the east edge. Both are release 1.2's layouts, signed off again with a
testbench that runs at any core clock period from 6.666 to 7.299 ns, so that
a 150 MHz speed grade can later be judged by it.

![Routed block](doc/layout.png)

The picture shows the signed-off base layout of run 014 (north edge: the banks
of lanes 0 and 1 and store A; below them their gather copies and store B;
south-west: lane 2's gather copy and bank; output pins in the middle of the
east edge). At this scale the metal revision looks the same. Its 51 spare
groups, 42 x 11 um each, are too small to pick out; the spare list gives
their places. The second picture shows the metal revision's patch: the 21
nets that it routes again (yellow), around spare group g29 near the register
block, over a 200 x 180 um window.

![Metal patch](doc/metal_patch.png)

## Targets and results

Release 1.2 adds `STATUS` bit 9, `UNCONVERGED`, set when a solve that ran
ends without converging (`doc/interface.rst`, section *Registers*). It is made
from eight spare cells of release 1.1 in six metal and via masks, with no
cell added, removed, moved or resized (`eco/metal/README.rst`,
`doc/integration.rst`). Metal figures come from the whole sign-off of run 037
(`runs/037_metal_signoff_bench.rst`), ECO figures from that of run 025
(`runs/025_eco_signoff_bench.rst`). Both ran in one `make signoff` from a
clean checkout of commit 8d92b1c, and every layout figure equals release 1.2's
(runs 032 and 024 at commit f38efcb). Other sources are named in the row.

| Target (the specification's) | Limit | Metal revision | ECO revision | Source |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns, 0.22 ns uncertainty | slack +0.646 ns (+2.861 ns fast), as release 1.1 | slack +0.559 ns (+2.122 ns fast) | sign-off |
| Hold at slow and fast | 0.05 ns uncertainty | +0.371 ns slow, +0.066 ns fast | +0.371 ns slow, +0.066 ns fast | sign-off |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | met | sign-off |
| Input stream and strobe budget (west) | 2.9 ns metal, 3.65 ns ECO | met; ports and their cells as in release 1.1 (worst port +1.656 ns setup slow, +0.101 ns hold fast, flow's port timing on run 014's layout) | met; worst +0.906 ns setup slow, +0.101 ns hold fast (ECO stage report) | sign-off, `flow/port_timing.tcl`, `eco/eco.tcl` report |
| Output stream budget (east) | 3.3 ns metal, 4.0 ns ECO | met; as in release 1.1 (worst port +1.382 ns setup slow, +0.092 ns hold fast) | met; worst +0.559 ns setup slow (`m_axis_tready`), +0.151 ns hold fast (ECO stage report) | sign-off, `eco/eco.tcl` report |
| Clock insertion (three lanes) | at most 2.7 ns | 1.672 ns slow, 0.738 ns fast | the same (tree frozen) | `checks/clock_tree.tcl` |
| Clock skew over every register and SRAM clock pin, spare flops included | at most 0.6 ns | 0.243 ns slow, 0.129 ns fast | the same | `checks/clock_tree.tcl` |
| Stream-port registers from the mean clock arrival | within 300 ps | 22 ps | 22 ps | `checks/clock_tree.tcl` |
| Outline | about 2:1, 53% | die 2273.76 x 1145.34 um (2.604 mm2, locked window 2.47 to 2.63), core 2254.56 x 1130.22 um; 52.51% routed | same outline; 52.51% | `checks/utilization.py`, band 52% to 54% |
| Cells | about 30,000, three to four lanes | 49,807 routed, none added, removed, moved or resized; 21 nets routed again | 67 moved, none added or resized (0.13% of 49,807, limit 3%) | sign-off `frozen`, `checks/eco_frozen.py` |
| Spare cells | every flop within 200 um of a group | 51 groups; 8 used in g29 (1 flop, 2 NAND2, 2 inverters, AND2, AOI21, OAI21), 1,014 free; largest flop-to-group distance 191.6 um | the metal revision's, none moved | `checks/spares.py` |
| Masks against release 1.1 | metal and via layers only | 6: Metal2, Via1, Via2, Metal3, Via3, Metal4 | full set (67 buffers moved) | `checks/mask_xor.py` |
| Iteration length | at most 460 + 768 / 3 = 716 cycles | 608 | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400, every beat in release 1.1's cycle | 6,400, every beat in the same cycle | bench, `checks/eco_latency.py` |
| Step | at most 6,850 cycles | 6,463 | 6,463 | bench `workload` |
| Static IR drop, block's share | at most 3% per rail | 0.050% | 0.050% | sign-off |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | same | sign-off |
| DRC, LVS, antennas, router markers | none | none | none | sign-off |

Power on the workload is 52.4 mW at the typical corner in both revisions.

## Status

Both revisions of release 1.2.1 are signed off. Release 1.2.1 changes the
testbench, the bench part of the metal patch and CI, and no layout, RTL,
model or flow result of release 1.2:

- The bench takes the core clock period from the design description and runs
  at any period from 6.666 to 7.299 ns. Its same-cycle register sweeps choose
  their phase window for the period, measure every access's clock edges
  against the 0.4 ns rule and fail under it, and its watchdog counts core
  cycles. All twelve runs pass at both periods on `rtl/` and on the patched
  copy (run 034, `make bench-periods`).
- New checks in the existing runs answer the control survivors of run 033:
  settings written during a step, `CYCLES` in the first iteration, a patch
  walk that outlasts its output, an odd packet start, a long output stall,
  more than 255 steps, an overflow first raised in pass R0, a bus reset swept
  across a memory access and every lane's memories read back. Mutants drawn
  from the register block and the sequencer are caught 210 of 240 (205
  before), and every survivor left is listed with its reason (run 035).
- The patch's bench part is rebased on the new bench; its RTL and model part
  is byte for byte release 1.2's.
- CI compares the base flow's placed layout with a committed digest, so that
  a change to the shared flow scripts or constraints fails at once (run
  036), and runs the bench at both periods.
- Beside these, the `late` and `breakdown` test cases gained steps, written
  by the case generator `model/make_cases.py` (the reference model itself is
  unchanged), and `make signoff` runs the two revisions' sign-off runs side by
  side.

One `make signoff` from a clean checkout of commit 8d92b1c, beside the locked
limits, rebuilt release 1.1's base layout and found it equal to that
release's digest, rebuilt both revisions with final DEFs and netlists equal
to release 1.2's byte for byte, and gave SIGNOFF PASS for the metal revision
(run 037, 31 passed) and the ECO revision (run 025, 31 passed) with the new
bench in the bench, gate simulation, coverage and mutant checks, and every
own check passing (11 of 11 and 8 of 8), in 106 minutes with the two sign-off
runs side by side. `signoff run --release` then passed on both at the same
commit (run 018). Release 1.2.1 is commit 8d92b1c; later commits add run
records, documents, the header comment of `.ci/run` and the two power
figures that the new workload moved by 0.01% (run 037). `signoff/pending` is empty.

Release 1.2 (commit f38efcb, runs 032, 024 and 017), release 1.1 (commit
34d7993, runs 014, 015 and 022) and release 1.0 (commit 0362abc, runs 011,
012 and 021) stay as history. Release 1.1's base revision is the start of
both revisions and is rebuilt by `make signoff`; its own sign-off is run 014.

Which revision to take, the masks, the spare cells that remain and the
hand-off views of each revision are described in `doc/integration.rst`. The
metal revision's stages are in `eco/metal/README.rst`, the ECO stage and its
derivation in `eco/README.rst`.

Weaknesses that stay, each written down in the run records or
`doc/verification.rst`: the sign-off rtl check leaves 438 compare points, all
product bits of the multipliers, to random cycles (the equiv check and the
equivalence checker prove them); the default mutant draw leaves survivors and
a second draw catches 25 of 30 on every configuration, one under the bar,
each survivor listed with the reason that no port shows it; mutants drawn
from the register block and the sequencer alone leave two of eight draws
under the bar (23 and 25 of 30, run 035), with every survivor listed with its
reason, but none of those reasons proved; the bench's checks ride in the
twelve existing runs, which are the most that the sign-off command takes; the
same-cycle register sweeps reach the shared cycle through the phase window
that the bench chooses, in zero-delay simulation; the gate-level and
four-state runs were not run at 6.666 ns; no metal fill is drawn and density
is not checked; the spare check cannot see dont_touch, which the DEF does not
carry, does not judge which group's tie cells feed a spare, and takes a used
flop's reset as sound when anything but a tie-low drives it; the metal
revision changes Via3 and Metal4 only because it routes two taps again whole,
where keeping their wires would have saved those two masks; the placed-layout
digest in CI does not cover the stages after placement, which only `make
signoff`'s release 1.1 digest holds.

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
bench, coverage and mutant checks, the testbench at clk_core periods of
7.299 and 6.666 ns on `rtl/` and on the patched copy (`make bench-periods`),
the flow through global placement with the spare stage and its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run on the
placed layout, the floorplan, scan and spare checks, and the placed layout
against its committed digest (`make placed-digest`, `flow/3_place.digest`),
so that a change to the shared flow fails CI and not only `make signoff`. On
a clean checkout with an empty HOME, `bash .ci/run` took 368 s at commit
8d92b1c against CI's aim of 20 minutes (174 s at commit e9038cb for release
1.2, before the bench ran at two periods).

`make signoff` rebuilds release 1.1's base layout from a clean checkout and
holds it to that release's digest, builds the metal revision on it and the
ECO revision on the metal revision, runs both whole sign-offs side by side on
7 threads each, and then the project's own checks of each; the base's own
sign-off stays that of release 1.1 (`make base-signoff` runs it). It took 106
minutes in the clean checkout of runs 037 and 025, most of it in the DRC
decks' extra rules (202 minutes for release 1.2, with the two runs one after
the other). Because both runs would write `runs/signoff.csv` at once, it
refuses `--record`: record a revision with `make metal-signoff` or `make
eco-signoff`, or with `signoff run --only ... --record`. `make handoff` writes both revisions' hand-off views (routed
database, GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode, the
pin order and the spare list with the used spares marked) into
`build/handoff/metal/` and `build/handoff/eco/`; `doc/integration.rst`
describes them and which revision to take.

To build release 1.1 itself, check out commit 34d7993 into an empty folder
and run `make signoff` there: it builds that release's base and ECO revisions
and signs both off.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file; release 1.2's change to it, the model and the bench is `eco/metal/unconverged.patch`, which make applies to a copy |
| `tb/` | self-checking testbench, its run script and the design description at another core clock period (`make bench-periods`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, placement, clock tree, routing, GDS and hand-off scripts |
| `eco/` | the metal revision's patch, stages and proofs (`eco/metal/`), the ECO revision's stage, and their make includes |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations of the base, metal and ECO revisions, the metal revision's mutant probe (`make metal-mutants-probe`), locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
