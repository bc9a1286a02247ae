# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs. Release 1.5 delivers it in five revisions: the metal revision on
today's pins, which is release 1.1's base layout with a sticky `STATUS` bit
(`UNCONVERGED`) made in the metal and via layers from its spare cells; an ECO
revision built on it whose output stream pins sit in the northern third of
the east edge; a 150 MHz speed grade, `alabaster_pcg_150`, with the metal
revision's function in a layout of its own on the base's pins and outline, so
that the simulation step can shrink to 45 us; and a four-lane derivative,
`alabaster_pcg_lanes4`, with the metal revision's function, four lanes and ten
SRAMs at 137 MHz in an outline and pin placement of its own, which holds 768
stored nonzeros and 64 two-node switches where the three-lane block holds 576
and 48; and a low-power revision, `alabaster_pcg_lp`, with the metal
revision's function and clock gates by phase, a drop-in for the base on its
pins and outline, which draws 32.9 mW on the workload where the metal
revision draws 52.4 mW.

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
every pin, with a placement, spare groups and clock trees of its own, and so
does the low-power revision. The four-lane derivative has an outline 136 um
wider and 68 um taller, with lanes 2 and 3 mirrored on the south side.
`doc/integration.rst` shows the three layouts.

## Targets and results

Release 1.2 added `STATUS` bit 9, `UNCONVERGED`, set when a solve that ran
ends without converging (`doc/interface.rst`, section *Registers*). It is made
from eight spare cells of release 1.1 in six metal and via masks, with no
cell added, removed, moved or resized (`eco/metal/README.rst`,
`doc/integration.rst`). Release 1.3 added the 150 MHz grade, whose limits are
the base's with clk_core at 6.666 ns and a step of at most 6,750 cycles or
45 us. Release 1.4 adds the four-lane derivative, whose limits are the base's
with an iteration of at most 460 + 768 / 4 = 652 cycles, four lanes read by
the bench and a die area of 2.75 to 3.06 mm2. Release 1.5 adds the low-power
revision, whose limits are the base's, with the base's die-area window, three
lanes read by the bench and at most 44.5 mW on the workload
(`doc/specification.rst`, sections *Speed grade at 150 MHz*, *Four-lane
derivative* and *Low-power revision*). The bench and cycle counts of all five
are the metal revision's, and the RTL of all but the low-power revision.
Every sign-off figure comes from one `make signoff` from a clean checkout of
commit d209da1 (run 057), which signed off the five layouts; the metal, ECO
and grade final DEFs and netlists equal release 1.3's, and the derivative's
release 1.4's, byte for byte. Other sources are named in the row.

| Target (the specification's) | Limit | Metal revision | ECO revision | 150 MHz grade | Four lanes | Low power | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns (grade 6.666 ns), 0.22 ns uncertainty | slack +0.646 ns (+2.861 ns fast) | slack +0.559 ns (+2.122 ns fast) | slack +0.417 ns (+2.262 ns fast) | slack +0.153 ns (+2.883 ns fast) | slack +0.667 ns (+2.969 ns fast) | sign-off |
| Hold at slow and fast | 0.05 ns uncertainty | +0.371 ns slow, +0.066 ns fast | +0.371 ns slow, +0.066 ns fast | +0.395 ns slow, +0.071 ns fast | +0.391 ns slow, +0.091 ns fast | +0.408 ns slow, +0.089 ns fast | sign-off |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | met | met | met | met | sign-off |
| Input stream and strobe budget (west) | 2.9 ns, ECO 3.65 ns | met; as in release 1.1 (worst port +1.656 ns setup slow, +0.101 ns hold fast, run 014) | met; worst +0.906 ns setup slow, +0.101 ns hold fast (ECO stage report) | met at 6.666 ns | met | met | sign-off, `flow/port_timing.tcl`, `eco/eco.tcl` report |
| Output stream budget (east) | 3.3 ns, ECO 4.0 ns | met; as in release 1.1 (worst port +1.382 ns setup slow) | met; worst +0.559 ns setup slow (`m_axis_tready`) | met at 6.666 ns | met | met | sign-off, `eco/eco.tcl` report |
| Clock insertion | at most 2.7 ns at three lanes, 3.0 ns at four | 1.672 ns slow, 0.738 ns fast | the same (tree frozen) | 2.058 ns slow, 0.902 ns fast | 1.875 ns slow, 0.862 ns fast | 1.958 ns slow, 0.846 ns fast | `checks/clock_tree.tcl` |
| Clock skew over every register and SRAM clock pin, spare flops included | at most 0.6 ns | 0.243 ns slow, 0.129 ns fast | the same | 0.305 ns slow, 0.147 ns fast | 0.249 ns slow, 0.156 ns fast | 0.275 ns slow, 0.128 ns fast | `checks/clock_tree.tcl` |
| Stream-port registers from the mean clock arrival | within 300 ps | 22 ps | 22 ps | 53 ps slow, 39 ps fast | 48 ps slow, 35 ps fast | 89 ps slow, 52 ps fast | `checks/clock_tree.tcl` |
| SRAM read paths (per SRAM, R30) | setup slack at slow not negative | in the setup slack above | the same | +0.40 to +0.77 ns, read registers 0.12 to 0.19 ns after the SRAM (kit Liberty) | +0.86 to +1.35 ns for all ten, read registers 0.08 to 0.13 ns after the SRAM (kit Liberty) | +0.65 to +1.40 ns, read registers 0.14 to 0.21 ns after the SRAM, 669 delay cells (kit Liberty) | `checks/clock_tree.tcl` |
| Outline | about 2:1, 53% | die 2273.76 x 1145.34 um (2.604 mm2, locked window 2.47 to 2.63), core 2254.56 x 1130.22 um; 52.51% routed | same outline; 52.51% | same outline, pins and pin order (sign-off `frozen`); 52.84% | die 2409.60 x 1213.38 um (2.924 mm2, locked window 2.75 to 3.06), core 2390.40 x 1198.26 um; 52.87% routed | same outline, pins and pin order (sign-off `frozen`); 52.63% | `checks/utilization.py`, band 52% to 54% |
| Cells | about 30,000, three to four lanes (ceiling 60,000) | 49,807 routed, none added, removed, moved or resized; 21 nets routed again | 67 moved, none added or resized (0.13% of 49,807, limit 3%) | 50,908 routed (40,698 synthesized) | 54,763 routed (43,673 synthesized) | 50,804 routed (40,362 synthesized), 12 new clock gates | sign-off `frozen`, `checks/eco_frozen.py`, flow |
| Spare cells | every flop within 200 um of a group | 51 groups; 8 used in g29, 1,014 free; largest flop-to-group distance 191.6 um | the metal revision's, none moved | its own 46 groups, 922 cells, 14,820 um2, none used; 192.3 um | its own 52 groups, 1,042 cells, 16,736 um2, none used; 194.5 um | its own 45 groups, 902 cells, 14,501 um2, none used; 198.6 um | `checks/spares.py` |
| Masks against release 1.1 | metal and via layers only | 6: Metal2, Via1, Via2, Metal3, Via3, Metal4 | full set (67 buffers moved) | full set (own layout) | full set (own layout and outline) | full set (own layout) | `checks/mask_xor.py` |
| Iteration length | at most 460 + 768 / lanes: 716 cycles at three lanes, 652 at four | 608 | 608 | 608 | 608 (lanes 4) | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400, every beat in release 1.1's cycle | 6,400, every beat in the same cycle | 6,400 | 6,400 | 6,400 | bench, `checks/eco_latency.py` |
| Step | at most 6,850 cycles (grade 6,750 cycles, 45 us) | 6,463 | 6,463 | 6,463 cycles, 43.08 us | 6,463 | 6,463 | bench `workload`, sign-off goals |
| Static IR drop, block's share | at most 3% per rail | 0.050% | 0.050% | 0.050% VDD, 0.064% VSS | 0.050% VDD, 0.048% VSS | 0.030% VDD, 0.051% VSS | sign-off |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | same | same | same | same | sign-off |
| DRC, LVS, antennas, router markers | none | none | none | none | none | none | sign-off |
| Power on the workload, typical corner | at most 44.5 mW (low-power revision) | 52.41 mW | 52.4 mW | 57.04 mW at 150 MHz | 55.90 mW | 32.94 mW, breakdown below | sign-off `power` |

The low-power revision's power, split by unit and kind with `make
power-table` on sign-off's power folder, against the metal revision's
(run 054 before any change, run 057 after), in mW:

| Kind | Metal revision | Low power |
|---|---|---|
| Clock buffers and gates | 15.262 | 7.891 |
| Register clock pins | 24.649 | 12.934 |
| Register data | 4.758 | 4.466 |
| Logic | 3.683 | 3.593 |
| SRAMs | 4.057 | 4.057 |
| Total | 52.408 | 32.942 |

| Unit | Metal revision | Low power |
|---|---|---|
| Vector unit | 14.259 | 10.651 |
| Reduction | 12.933 | 3.587 |
| Three lanes | 8.453 | 8.146 |
| Top level (clock trunk, SRAM input delays, repair) | 7.582 | 5.971 |
| Output unit | 2.656 | 0.351 |
| Scalar unit | 2.064 | 1.962 |
| Input unit | 1.779 | 0.370 |
| Sequencer | 1.444 | 1.350 |
| Register block, core side | 0.935 | 0.318 |
| Bridge, AHB slave, reset synchronizers | 0.304 | 0.236 |

## Status

All five revisions are signed off. One `make signoff` from a clean checkout
of commit d209da1, beside the locked limits, rebuilt release 1.1's base
layout and found it equal to that release's digest, rebuilt the metal, ECO,
grade and derivative layouts with final DEFs and netlists equal to release
1.3's and 1.4's (`eco/release-1.3.digest`, `eco/release-1.4.digest`), built
the low-power revision, and gave SIGNOFF PASS for all five (31 checks each,
30 for the derivative, which has no `[frozen]` table), with every own check
passing (11, 8, 7, 7 and 7), in 385 minutes (run 057). `signoff run
--release` passed on all five at the same commit, and `make handoff` checked
the five revisions' views (run 059). Release 1.5 is commit d209da1 for its
layouts and sign-off; later commits add the unit proofs, the netlist bench
and the widened-enable check to CI and the documents, and change no file
that a layout or a sign-off reads. CI passed at c57f8dc in 989 s (run 060).
`signoff/pending` is empty.

Release 1.5 adds the low-power revision `alabaster_pcg_lp` and changes no
released layout:

- Its source is `lowpower/clock_gating.patch`, applied by make after the
  locked patch to a fresh copy of `rtl/`, the model and the bench in
  `build/lowpower/src`; `rtl/` stays release 1.1's and the metal revision's
  patched copy stays as it is, held to its digest in CI. The patch adds
  twelve clock gates that follow the stage valids (the reduction's tree, row
  and `p q` pipelines, five groups of the vector unit's registers by pass,
  the input unit's packet and switch-state registers, the output unit's
  skid buffer and the register block's host request), 3,446 flops in all,
  each gate transparent in scan mode and asserted beside it: enable low in
  its stop phases, high at every load.
- From reset it gives release 1.2's outputs: the locked bench's twelve runs
  pass on its RTL, its placed netlist (in CI) and its final netlist, with
  iteration 608, first beat 6,400 and step 6,463; each changed unit is
  proved against release 1.2's by induction in CI (five proofs, with the
  multipliers taken as equal for equal operands); each assertion failed on
  an enable widened or narrowed by one term (run 058).
- `make POWER=low` builds it in `build/lowpower` on the base's outline,
  pins, SRAM places and power grid, with the calibrated extraction in every
  stage, its own spare groups, leaf drivers of the clock tree sized to their
  loads (479 to `buf_4`, 19 to `buf_2`) and the `scan_mode` tree kept out of
  the setup repair (run 056). It closed on its first layout with no ECO
  stage.
- Its power on the workload is 32.94 mW, 37% under the metal revision's
  52.41 mW and 11.56 mW under the goal of 44.5 mW. The clock nets fell from
  15.26 to 7.89 mW and the registers' clock pins from 24.65 to 12.93 mW; the
  reduction alone fell from 12.93 to 3.59 mW (runs 054 and 057).
- `make signoff` runs the five sign-offs in a queue of two slots, CI runs
  the revision's bench, mutants, placement, netlist bench, early run,
  floorplan, scan and spare checks and unit proofs, and `make handoff`
  writes and checks its views against the base's budgets.
- The four-lane derivative's second mutant draw ran (run 055: 25 of 30, one
  under the bar, and 18 of 20), and the weaknesses below are a table.

Release 1.4 (commit ab95df4, runs 049, 050 and 052), which added the
four-lane derivative, release 1.3 (commit 1a88f2e, runs 038, 026, 044 and
019), release 1.2.1 (commit 8d92b1c, runs 037, 025 and 018), release 1.2
(commit f38efcb, runs 032, 024 and 017), release 1.1 (commit 34d7993, runs
014, 015 and 022) and release 1.0 (commit 0362abc, runs 011, 012 and 021)
stay as history. Release 1.2.1 made the testbench run at any core clock period from
6.666 to 7.299 ns and signed both revisions off again with it. Release 1.1's
base revision is the start of the metal and ECO revisions and is rebuilt by
`make signoff`; its own sign-off is run 014.

Which revision and grade to take, the masks, the spare cells that remain and
the hand-off views of each are described in `doc/integration.rst`. The metal
revision's stages are in `eco/metal/README.rst`, the ECO stage and its
derivation in `eco/README.rst`, and the grade's and the derivative's flows in
`doc/specification.rst`, sections *Speed grade at 150 MHz* and *Four-lane
derivative*.

These weaknesses stay. Each is written down where the last column says.

| Item | Revision | Why it stays | Recorded in |
|---|---|---|---|
| The sign-off rtl check leaves the multipliers' product bits to random cycles: 438 compare points of the 137 MHz revisions, 440 of the grade, 492 of the derivative | all | its proof does not decide them, and the equiv check and the equivalence checker prove the netlists | runs 044 and 049 |
| Default mutant draw: five survivors (four as in three lanes, one new: lane 0's bank read enable), traced in the twelve runs, none proved | four lanes | no port shows them in the bench's runs, and the bench is locked | run 049, `doc/verification.rst` *Four-lane derivative* |
| The second mutant draw catches 25 of 30, one under the bar, with the three-lane second draw's survivors | four lanes | each survivor has a listed reason that no port shows it, none proved | run 055 |
| The second mutant draw catches 25 of 30 on every 137 MHz configuration, one under the bar, and was not run on the grade | metal, ECO, base | each survivor has a listed reason that no port shows it, none proved | run 035, `doc/verification.rst` *Coverage and mutants* |
| Mutants of the register block and sequencer alone leave two of eight draws under the bar (23 and 25 of 30) | metal | every survivor listed with its reason, none proved | run 035 |
| The register block's read-back multiplexer over ten SRAMs' read registers keeps +0.153 ns, the least margin of the layouts | four lanes | it meets the target, and no class fails | run 049 |
| Lane channel and gap widths rest on fixed shares of the tracks | four lanes | only the global route (no overflow) checks them | runs 047 and 048 |
| The grade's clock tree stage reads the shared settings, not the calibrated ones | grade | so that its layout stays as released in 1.3 | run 048, `doc/specification.rst` *Four-lane derivative* |
| The bench's checks ride in its twelve runs, and the same-cycle register sweeps reach the shared cycle through the phase window the bench picks, in zero-delay simulation | all | twelve runs are the most that sign-off takes, and the bench is locked | `doc/verification.rst` *Writes that meet a hardware event* |
| Placement estimates read the worst paths about 0.5 ns pessimistic and some long nets up to 0.9 ns optimistic | grade | closure rests on the final repair on the calibrated extraction | run 043, grade RC correlation |
| The final repair reads fast-corner hold on the slow corner's wire load | grade, four lanes | the 0.07 ns hold margin covers it (sign-off +0.071 and +0.091 ns) | runs 043 and 049 |
| The path-class script reads the kit's Liberty, up to 0.08 ns below sign-off | grade, four lanes | it ranks classes, and sign-off judges them | run 040 |
| No metal fill is drawn and density is not checked | all | the kit's decks as sign-off runs them report that density was not checked, and no fill step was written | run 005 |
| The spare check cannot see dont_touch (the DEF does not carry it), does not judge which group's tie cells feed a spare, and takes a used flop's reset as sound when anything but a tie-low drives it | all | the DEF is the check's only input | `checks/README.rst` |
| The metal revision changes Via3 and Metal4 because it routes two taps again whole | metal | keeping a tap's wires and routing only its new branch would save the two masks, and the stage does not do that | run 030 |
| The placed-layout digest in CI covers placement only | base | `make signoff`'s release 1.1 digest holds the stages after placement | run 036 |
| The unit proofs take the multipliers' products as equal for equal operands, prove three lanes only, and the vector unit's holds the reset high after its first two edges | low power | z3 decided neither the reduction nor the vector unit with two copies of the 48-bit product cones | run 058 |
| Default mutant draw at the bar, 26 of 30, with release 1.2's four survivors and a new one on the input unit's `new_state` hold path, none proved | low power | no port shows them in the bench's runs, and the bench is locked | run 058, `doc/verification.rst` *Low-power revision* |
| The SRAM input delay cells were counted again (669, the base 624), not reduced | low power | the power goal was met by the clock gates and leaf sizing alone | run 054 |
| 428 leaf drivers stay `buf_8` | low power | a smaller driver would have let its sinks arrive after the latest sink of their clock, or passed the tree's slew aim | run 056 |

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
placed layout, the floorplan, scan and spare checks, the placed layout
against its committed digest (`make placed-digest`, `flow/3_place.digest`)
and the metal revision's patched copy against its digest (`make
metal-source-digest`, `eco/metal/source.digest`), so that a change to the
shared flow or to the released source fails CI and not only `make signoff`.
It then places the 150 MHz grade and the four-lane derivative and runs their
early sign-off and their floorplan, scan and spare checks (`make grade-ci`,
`make lanes4-ci`), and for the low-power revision runs the sign-off
command's bench, coverage and mutant checks on its RTL, its flow through
placement, the bench's twelve runs on its placed netlist with the cycle
counts checked (`make lowpower-netlist-bench`), its early sign-off run, its
floorplan, scan and spare checks (`make lowpower-ci`) and its unit proofs
(`make lowpower-proofs`). On a clean checkout with an empty HOME, `bash
.ci/run` took 989 s at commit c57f8dc while sign-off runs shared the machine
(run 060), against CI's aim of 20 minutes (461 s at commit ab1a3b0, before
the low-power revision).

`make signoff` rebuilds release 1.1's base layout from a clean checkout and
holds it to that release's digest, builds the metal revision on it, the ECO
revision on the metal revision, the 150 MHz grade, the four-lane derivative
and the low-power revision, holds the metal, ECO and grade final DEFs and
netlists to release 1.3's digests and the derivative's to release 1.4's (`make
release-digest`), runs the five whole sign-offs in a queue of two slots on 7
threads each (low power and four lanes first, then ECO, metal and grade as
slots free), and then the project's own checks of each; the base's own
sign-off stays that of release 1.1 (`make base-signoff` runs it, and `make
own-checks` its own checks). It took 385 minutes in the clean checkout of run
057 and peaked at 31.7 GB, each run at 15.6 to 17.0 GB in its first quarter
hour and 114 to 137 minutes long, most of it in single-core DRC decks; two
slots leave room for the release runs beside the queue's DRC decks (run 059).
Because two runs would write `runs/signoff.csv` at once, it refuses
`--record`: record a revision with `make metal-signoff`, `make eco-signoff`,
`make grade-signoff`, `make lanes4-signoff` or `make lowpower-signoff`, or
with `signoff run --only ... --record`. `make handoff` writes the five
revisions' hand-off views (routed database, GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC by mode, the pin order and the spare list) into
`build/handoff/metal/`, `build/handoff/eco/`, `build/handoff/grade150/`,
`build/handoff/lanes4/` and `build/handoff/lowpower/`; `doc/integration.rst`
describes them and which revision to take.

`make POWER=low TARGET` builds a flow target of the low-power revision in
`build/lowpower` (`make lowpower-TARGET` does so after the base floorplan
that it starts from), `make POWER=low power-estimate STAGE=cts` estimates its
workload power after the clock trees, and `make power-table
POWER_FOLDER=FOLDER` splits a sign-off run's power by unit and kind.

`make grade-TARGET` runs a flow target on the grade, such as `make
grade-place` or `make grade-gds`, after the base floorplan that it starts
from and the grade's design description (it calls `make GRADE=150 TARGET`).
`make grade-classes` classes a routed layout's near-critical endpoints, and
`make grade-rc-correlation` compares the flow's view of a layout's worst
endpoints with sign-off's parasitics. `make lanes4-TARGET` runs a flow target
on the four-lane derivative (it calls `make LANES=4 TARGET` after writing the
derivative's copy of the sources), and `make LANES=4 congestion-image` draws
its congestion at global route.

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
| `flow/` | floorplan, pin, placement, clock tree, routing, GDS, picture, power and hand-off scripts; the 150 MHz grade's floorplan, settings, analysis scripts and make include in `flow/grade_150/`; the four-lane derivative's in `flow/lanes4/`; the low-power revision's floorplan, settings, leaf sizing, proof runner and make include in `flow/low_power/` |
| `lowpower/` | the low-power revision's RTL patch (`clock_gating.patch`), its unit proofs (`proofs/`) and the check of its power-intent assertions (`widened_enables.py`) |
| `eco/` | the metal revision's patch, stages and proofs (`eco/metal/`), the ECO revision's stage, their make includes, and the digests of release 1.3's layouts and of the patched copy |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations of the base, metal and ECO revisions, the 150 MHz grade, the four-lane derivative and the low-power revision, the metal revision's mutant probe (`make metal-mutants-probe`), locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
