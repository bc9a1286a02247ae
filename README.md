# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs. Release 1.3 delivers it in three revisions: the metal revision on
today's pins, which is release 1.1's base layout with a sticky `STATUS` bit
(`UNCONVERGED`) made in the metal and via layers from its spare cells; an ECO
revision built on it whose output stream pins sit in the northern third of
the east edge; and a 150 MHz speed grade, `alabaster_pcg_150`, with the metal
revision's function in a layout of its own on the base's pins and outline, so
that the simulation step can shrink to 45 us.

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

The 150 MHz grade keeps this outline, the SRAM places, the power grid and
every pin, with a placement, spare groups and clock trees of its own.

## Targets and results

Release 1.2 added `STATUS` bit 9, `UNCONVERGED`, set when a solve that ran
ends without converging (`doc/interface.rst`, section *Registers*). It is made
from eight spare cells of release 1.1 in six metal and via masks, with no
cell added, removed, moved or resized (`eco/metal/README.rst`,
`doc/integration.rst`). Release 1.3 adds the 150 MHz grade, whose RTL, bench
and cycle counts are the metal revision's and whose limits are the base's
with clk_core at 6.666 ns and a step of at most 6,750 cycles or 45 us
(`doc/specification.rst`, section *Speed grade at 150 MHz*). Metal figures
come from the whole sign-off of run 038, ECO figures from run 026 and the
grade's from run 044, all three in one `make signoff` from a clean checkout
of commit 1a88f2e (`runs/`). The metal and ECO final DEFs and netlists equal
those that commit 8d92b1c built for release 1.2.1, byte for byte. Other
sources are named in the row.

| Target (the specification's) | Limit | Metal revision | ECO revision | 150 MHz grade | Source |
|---|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns (grade 6.666 ns), 0.22 ns uncertainty | slack +0.646 ns (+2.861 ns fast) | slack +0.559 ns (+2.122 ns fast) | slack +0.417 ns (+2.262 ns fast) | sign-off |
| Hold at slow and fast | 0.05 ns uncertainty | +0.371 ns slow, +0.066 ns fast | +0.371 ns slow, +0.066 ns fast | +0.395 ns slow, +0.071 ns fast | sign-off |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | met | met | sign-off |
| Input stream and strobe budget (west) | 2.9 ns, ECO 3.65 ns | met; as in release 1.1 (worst port +1.656 ns setup slow, +0.101 ns hold fast, run 014) | met; worst +0.906 ns setup slow, +0.101 ns hold fast (ECO stage report) | met at 6.666 ns | sign-off, `flow/port_timing.tcl`, `eco/eco.tcl` report |
| Output stream budget (east) | 3.3 ns, ECO 4.0 ns | met; as in release 1.1 (worst port +1.382 ns setup slow) | met; worst +0.559 ns setup slow (`m_axis_tready`) | met at 6.666 ns | sign-off, `eco/eco.tcl` report |
| Clock insertion (three lanes) | at most 2.7 ns | 1.672 ns slow, 0.738 ns fast | the same (tree frozen) | 2.058 ns slow, 0.902 ns fast | `checks/clock_tree.tcl` |
| Clock skew over every register and SRAM clock pin, spare flops included | at most 0.6 ns | 0.243 ns slow, 0.129 ns fast | the same | 0.305 ns slow, 0.147 ns fast | `checks/clock_tree.tcl` |
| Stream-port registers from the mean clock arrival | within 300 ps | 22 ps | 22 ps | 53 ps slow, 39 ps fast | `checks/clock_tree.tcl` |
| SRAM read paths (grade: per SRAM, R30) | setup slack at slow not negative | in the setup slack above | the same | +0.40 to +0.77 ns, read registers 0.12 to 0.19 ns after the SRAM (kit Liberty) | `checks/clock_tree.tcl` |
| Outline | about 2:1, 53% | die 2273.76 x 1145.34 um (2.604 mm2, locked window 2.47 to 2.63), core 2254.56 x 1130.22 um; 52.51% routed | same outline; 52.51% | same outline, pins and pin order (sign-off `frozen`); 52.84% | `checks/utilization.py`, band 52% to 54% |
| Cells | about 30,000, three to four lanes | 49,807 routed, none added, removed, moved or resized; 21 nets routed again | 67 moved, none added or resized (0.13% of 49,807, limit 3%) | 50,908 routed (40,698 synthesized) | sign-off `frozen`, `checks/eco_frozen.py`, flow |
| Spare cells | every flop within 200 um of a group | 51 groups; 8 used in g29, 1,014 free; largest flop-to-group distance 191.6 um | the metal revision's, none moved | its own 46 groups, 922 cells, 14,820 um2, none used; 192.3 um | `checks/spares.py` |
| Masks against release 1.1 | metal and via layers only | 6: Metal2, Via1, Via2, Metal3, Via3, Metal4 | full set (67 buffers moved) | full set (own layout) | `checks/mask_xor.py` |
| Iteration length | at most 460 + 768 / 3 = 716 cycles | 608 | 608 | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400, every beat in release 1.1's cycle | 6,400, every beat in the same cycle | 6,400 | bench, `checks/eco_latency.py` |
| Step | at most 6,850 cycles (grade 6,750 cycles, 45 us) | 6,463 | 6,463 | 6,463 cycles, 43.08 us | bench `workload`, sign-off goals |
| Static IR drop, block's share | at most 3% per rail | 0.050% | 0.050% | 0.050% VDD, 0.064% VSS | sign-off |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | same | same | sign-off |
| DRC, LVS, antennas, router markers | none | none | none | none | sign-off |

Power on the workload is 52.4 mW at the typical corner in both 137 MHz
revisions and 57.0 mW in the grade at 150 MHz.

## Status

The metal and ECO revisions and the 150 MHz grade are signed off. One `make
signoff` from a clean checkout of commit 1a88f2e, beside the locked limits,
rebuilt release 1.1's base layout and found it equal to that release's
digest, rebuilt the metal and ECO revisions with final DEFs and netlists equal
to release 1.2.1's byte for byte, built the grade, and gave SIGNOFF PASS for
the metal revision (run 038), the ECO revision (run 026) and the grade (run
044), 31 checks passed each, with every own check passing (11 of 11, 8 of 8
and 7 of 7), in 98 minutes with the three sign-off runs side by side.
`signoff run --release` then passed on all three at the same commit, and
`make handoff` checked the three revisions' views (run 019). Release 1.3 is
commit 1a88f2e; later commits add run records and documents, and two
refactors (commits 4002d79 and dbaeb45: the scan script's clock-pin test and
unknown-value walk, and one make function for the four own-check lists) after
which the base's and the grade's chains are byte for byte the same, the placed
digest passes and the metal, ECO and grade own checks print the same lines
and pass. CI passed at dbaeb45 in 383 s. `signoff/pending` is empty.

Release 1.3 adds the 150 MHz grade and changes no RTL, bench or released
layout:

- The grade's functional constraints read the base's and redefine clk_core
  at 6.666 ns; the crossing bound and the scan ports' functional budget
  follow the period (`constraints/alabaster_pcg_150_func.sdc`). Its sign-off
  configuration includes the locked limits of the grade and freezes ports,
  pins, pin order and outline against release 1.1's rebuilt base.
- `make GRADE=150` builds it in `build/grade150` with its own floorplan
  script, which takes the base floorplan's outline, rows, pins, SRAM places and
  power grid, and its own settings read after the shared ones, which give
  every estimate and extraction sign-off's via resistance and slow-corner
  capacitance. The shared flow's final extraction had read the worst paths of
  the release layout up to 0.57 ns faster than sign-off; the grade's reads them
  within 0.10 ns (runs 040 to 043). The base layout still matches release 1.1's
  digest, and CI's placed digest holds.
- The grade's scan chains end on flops that stay known after reset, after the
  four-state check at 6.666 ns failed on the first layout's chain end (run
  041). The four-state check runs at any core period, and the clock tree check
  reports each SRAM's lead and read-path slack.
- `make signoff` runs the metal, ECO and grade sign-offs side by side, one
  command line per revision, and then each revision's own checks; CI places
  the grade and runs its early sign-off and its floorplan, scan and spare
  checks.

Release 1.2.1 (commit 8d92b1c, runs 037, 025 and 018), release 1.2 (commit
f38efcb, runs 032, 024 and 017), release 1.1 (commit 34d7993, runs 014, 015
and 022) and release 1.0 (commit 0362abc, runs 011, 012 and 021) stay as
history. Release 1.2.1 made the testbench run at any core clock period from
6.666 to 7.299 ns and signed both revisions off again with it. Release 1.1's
base revision is the start of the metal and ECO revisions and is rebuilt by
`make signoff`; its own sign-off is run 014.

Which revision and grade to take, the masks, the spare cells that remain and
the hand-off views of each are described in `doc/integration.rst`. The metal
revision's stages are in `eco/metal/README.rst`, the ECO stage and its
derivation in `eco/README.rst`, and the grade's flow in
`doc/specification.rst`, section *Speed grade at 150 MHz*.

Weaknesses that stay, each written down in the run records or
`doc/verification.rst`: the sign-off rtl check leaves 438 compare points of
the 137 MHz revisions and 440 of the grade, all product bits of the
multipliers, to random cycles (the equiv check and the equivalence checker
prove them); the default mutant draw leaves survivors and a second draw
catches 25 of 30 on every 137 MHz configuration, one under the bar, each
survivor listed with the reason that no port shows it, and was not run on the
grade, whose default draw has the metal revision's four survivors; mutants drawn from the
register block and the sequencer alone leave two of eight draws under the bar
(23 and 25 of 30, run 035), with every survivor listed with its reason, but
none of those reasons proved; the bench's checks ride in the twelve existing
runs, which are the most that the sign-off command takes; the same-cycle
register sweeps reach the shared cycle through the phase window that the
bench chooses, in zero-delay simulation; the grade's placement estimates still
read the worst paths about 0.5 ns pessimistic and some long nets up to 0.9 ns
optimistic, so its closure rests on the final repair on the calibrated
extraction; the final repair reads fast-corner hold on the slow corner's wire
load, which the grade's larger hold margin covers; the path-class script reads
the kit's Liberty, whose pin capacitance ranges put its slacks up to 0.08 ns
below sign-off's; no metal fill is drawn and density is not checked; the
spare check cannot see dont_touch, which the DEF does not carry, does not
judge which group's tie cells feed a spare, and takes a used flop's reset as
sound when anything but a tie-low drives it; the metal revision changes Via3
and Metal4 only because it routes two taps again whole; the placed-layout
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
so that a change to the shared flow fails CI and not only `make signoff`.
It then places the 150 MHz grade and runs its early sign-off and its
floorplan, scan and spare checks (`make grade-ci`). On a clean checkout with
an empty HOME, `bash .ci/run` took 401 s at commit 4e22f28 (run 045), while
`make signoff`'s DRC decks ran on six cores beside it, against CI's aim of 20
minutes (368 s at commit 8d92b1c, before the grade).

`make signoff` rebuilds release 1.1's base layout from a clean checkout and
holds it to that release's digest, builds the metal revision on it, the ECO
revision on the metal revision and the 150 MHz grade, runs the three whole
sign-offs side by side on 5 threads each, and then the project's own checks
of each; the base's own sign-off stays that of release 1.1 (`make
base-signoff` runs it). It took 98 minutes in the clean checkout of runs
038, 026 and 044, most of it in the DRC decks' extra rules, and reached about
45 of the machine's 47 GB while the three runs' DRC overlapped. Because the three runs would
write `runs/signoff.csv` at once, it refuses `--record`: record a revision
with `make metal-signoff`, `make eco-signoff` or `make grade-signoff`, or
with `signoff run --only ... --record`. `make handoff` writes the three
revisions' hand-off views (routed database, GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC by mode, the pin order and the spare list) into
`build/handoff/metal/`, `build/handoff/eco/` and `build/handoff/grade150/`;
`doc/integration.rst` describes them and which revision to take.

`make grade-TARGET` runs a flow target on the grade, such as `make
grade-place` or `make grade-gds`, after the base floorplan that it starts
from and the grade's design description (it calls `make GRADE=150 TARGET`).
`make grade-classes` classes a routed layout's near-critical endpoints, and
`make grade-rc-correlation` compares the flow's view of a layout's worst
endpoints with sign-off's parasitics.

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
| `flow/` | floorplan, placement, clock tree, routing, GDS and hand-off scripts; the 150 MHz grade's floorplan, settings, analysis scripts and make include in `flow/grade_150/` |
| `eco/` | the metal revision's patch, stages and proofs (`eco/metal/`), the ECO revision's stage, and their make includes |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations of the base, metal and ECO revisions and the 150 MHz grade, the metal revision's mutant probe (`make metal-mutants-probe`), locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
