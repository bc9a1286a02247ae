# Alabaster-PCG

Alabaster-PCG is the nodal solver of a power-electronics hardware-in-the-loop
chip. In every 50 us simulation step it solves the nodal equations of a
converter and microgrid model of up to 128 nodes by preconditioned conjugate
gradients (Jacobi preconditioner, warm start from the previous step), in
24-bit fixed point with 48-bit accumulation. Sources and switch states arrive
on a 64-bit AXI4-Stream port, node voltages leave on another at a programmed
cycle, and an AHB-Lite slave loads the model. The block `alabaster_pcg` is
hardened flat in IHP SG13G2 at 137 MHz with three product lanes and eight
SRAMs. Release 1.6 delivers it in five revisions, each laid out again with the
input unit, bridge and reset-timing repairs of this release: the metal
revision on today's pins, which is the base design with a sticky `STATUS` bit
(`UNCONVERGED`), laid out by the base's flow on the base's outline and pins; an
ECO revision built on it whose output stream pins sit in the northern third of
the east edge; a 150 MHz speed grade, `alabaster_pcg_150`, with the metal
revision's function in a layout of its own on the same pins and outline, so
that the simulation step can shrink to 45 us; a four-lane derivative,
`alabaster_pcg_lanes4`, with the metal revision's function, four lanes and ten
SRAMs at 137 MHz in an outline and pin placement of its own, which holds 768
stored nonzeros and 64 two-node switches where the three-lane block holds 576
and 48; and a low-power revision, `alabaster_pcg_lp`, with the metal
revision's function and clock gates by phase, a drop-in for the metal revision
on its pins and outline.

![Routed block](doc/layout.png)

The picture shows the metal revision's layout (north edge: the banks of lanes
0 and 1 and store A; below them their gather copies and store B; south-west:
lane 2's gather copy and bank; output pins in the middle of the east edge).
Its 47 spare groups, 42 x 11 um each, are too small to pick out; the spare
list gives their places.

The ECO revision keeps this layout and moves 67 port buffers with the output
pins. The 150 MHz grade and the low-power revision keep the outline, the SRAM
places, the power grid and every pin, with a placement, spare groups and
clock trees of their own. The four-lane derivative has an outline 136 um
wider and 68 um taller, with lanes 2 and 3 mirrored on the south side.
*Integration notes* show the three layouts.

## Targets and results

Release 1.2 added `STATUS` bit 9, `UNCONVERGED`, set when a solve that ran
ends without converging (*Alabaster-PCG interface*, section *Registers*). Releases
1.2 to 1.5 made it from spare cells of release 1.1's layout in six metal and
via masks; since release 1.6 the metal revision is laid out by the base's flow
from the patched sources (*Metal revision*). Release 1.3 added the
150 MHz grade, whose limits are the base's with clk_core at 6.666 ns and a
step of at most 6,750 cycles or 45 us. Release 1.4 added the four-lane
derivative, whose limits are the base's with an iteration of at most 460 +
768 / 4 = 652 cycles, four lanes read by the bench and a die area of 2.75 to
3.06 mm2. Release 1.5 added the low-power revision, whose limits are the
base's, with the base's die-area window, three lanes read by the bench and at
most 44.5 mW on the workload (*Alabaster-PCG specification*, sections *Speed grade
at 150 MHz*, *Four-lane derivative* and *Low-power revision*). Release 1.6
repairs the input unit's packet rules after a core reset and after a missing
`tlast`, the bridge's response registers under a core reset and the timing of
`hresetn`'s release, in every revision. The bench and cycle counts of all five
are the metal revision's, and the RTL of all but the low-power revision.
The metal revision's, the grade's and the derivative's sign-off figures
come from run 069, a `make signoff` from a clean checkout of commit 0b50351
whose queue was finished by hand; the low-power revision's from run 067, on
the same layout; the ECO revision's from the record run of run 066, on the
same layout, and from the checks of run 069. The reset-timing figures come
from run 066. Other sources are named in the row.

| Target (the specification's) | Limit | Metal revision | ECO revision | 150 MHz grade | Four lanes | Low power | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV | 7.299 ns (grade 6.666 ns), 0.22 ns uncertainty | slack +0.427 ns (+2.934 ns fast) | slack +0.427 ns (+2.201 ns fast), record run of run 066 on this layout; passed in run 069 | slack +0.397 ns (+2.235 ns fast) | slack +0.759 ns (+2.899 ns fast) | slack +0.635 ns (+2.796 ns fast) | sign-off |
| Hold at slow and fast | 0.05 ns uncertainty | +0.359 ns slow, +0.053 ns fast | +0.359 ns slow, +0.053 ns fast, record run of run 066 on this layout; passed in run 069 | +0.371 ns slow, +0.069 ns fast | +0.401 ns slow, +0.090 ns fast | +0.337 ns slow, +0.082 ns fast | sign-off |
| Release of `hresetn` at the AHB slave, recovery and removal | against hclk, 5.6 ns AHB input delay | removal +0.781 ns slow, +0.096 ns fast | the same | +0.933 / +0.152 ns | +0.910 / +0.146 ns | +0.953 / +0.170 ns | sign-off, `make reset-timing` (run 066) |
| Fabric clock, scan shift mode | 12.5 ns; 40 ns | met in both modes at both corners | met | met | met | met | sign-off |
| Input and output stream budgets (west, east) | 2.9 and 3.3 ns, ECO 3.65 and 4.0 ns | met | met; worst west +0.761 ns, east +0.733 ns setup slow (ECO stage report, run 066) | met at 6.666 ns | met | met | sign-off, `eco/eco.tcl` report |
| Clock insertion | at most 2.7 ns at three lanes, 3.0 ns at four | 1.767 ns slow, 0.791 ns fast | the same (tree frozen) | 1.770 ns slow, 0.810 ns fast | 1.888 ns slow, 0.841 ns fast | 1.945 ns slow, 0.876 ns fast | `checks/clock_tree.tcl` |
| Clock skew over every register and SRAM clock pin, spare flops included | at most 0.6 ns | 0.281 ns slow, 0.151 ns fast | the same | 0.311 ns slow, 0.194 ns fast | 0.275 ns slow, 0.149 ns fast | 0.278 ns slow, 0.173 ns fast | `checks/clock_tree.tcl` |
| Stream-port registers from the mean clock arrival | within 300 ps | 49 ps slow, 25 ps fast | the same | 75 ps slow, 37 ps fast | 51 ps slow, 26 ps fast | 128 ps slow, 67 ps fast | `checks/clock_tree.tcl` |
| SRAM read paths (per SRAM, R30) | setup slack at slow not negative | +0.41 to +1.41 ns, read registers 0.18 to 0.21 ns after the SRAM, 642 delay cells (kit Liberty) | the same | +0.39 to +0.82 ns, read registers 0.16 to 0.23 ns after the SRAM, 681 delay cells (kit Liberty) | +0.95 to +1.34 ns for all ten, read registers 0.09 to 0.15 ns after the SRAM (kit Liberty) | +0.62 to +1.28 ns, read registers 0.09 ns before to 0.10 ns after the SRAM, 736 delay cells (kit Liberty) | `checks/clock_tree.tcl` |
| Outline | about 2:1, 53% | die 2273.76 x 1145.34 um (2.604 mm2, locked window 2.47 to 2.63), core 2254.56 x 1130.22 um, frozen; 52.57% routed | same outline and pins; 52.57% (record run of run 066) | same outline, pins and pin order (sign-off `frozen`); 52.64% | die 2409.60 x 1213.38 um (2.924 mm2, locked window 2.75 to 3.06); 52.92% routed | same outline, pins and pin order (sign-off `frozen`); 52.64% | `checks/utilization.py`, band 52% to 54% |
| Cells | about 30,000, three to four lanes (ceiling 60,000) | 50,415 routed (40,402 synthesized) | 67 moved, none added or resized (0.13%, limit 3%) | 50,514 routed (40,559 synthesized) | 54,711 routed (43,747 synthesized) | 50,949 routed (40,433 synthesized), 12 clock gates of its own | sign-off, `checks/eco_frozen.py` |
| Spare cells | every flop within 200 um of a group | 47 groups, 942 cells, 15,139 um2, none used; 192.8 um | the metal revision's, none moved | 51 groups, 1,022 cells, 16,417 um2; 194.3 um | 53 groups, 1,062 cells, 17,055 um2; 192.4 um | 49 groups, 982 cells, 15,778 um2; 191.7 um | `checks/spares.py` |
| Iteration length | at most 460 + 768 / lanes: 716 cycles at three lanes, 652 at four | 608 | 608 | 608 | 608 (lanes 4) | 608 | bench `workload` |
| First beat | at most 6,400 cycles | 6,400, every beat in the base's cycle | 6,400, every beat in the metal revision's cycle | 6,400 | 6,400 | 6,400 | bench, `checks/eco_latency.py` |
| Step | at most 6,850 cycles (grade 6,750 cycles, 45 us) | 6,463 | 6,463 | 6,463 cycles, 43.08 us | 6,463 | 6,463 | bench `workload`, sign-off goals |
| Static IR drop, block's share | at most 3% per rail | 0.046% VDD, 0.037% VSS | passed in run 069, whose stopped run wrote no report with the figure | 0.045% VDD, 0.059% VSS | 0.102% VDD, 0.056% VSS | 0.036% VDD, 0.053% VSS | sign-off |
| Layers | signals Metal1 to Metal5, supply on Metal5 and TopMetal1, no TopMetal2 | signals on Metal2 to Metal5 | same | same | same | same | sign-off |
| DRC, LVS, antennas, router markers | none | none | LVS, antennas and router markers none (run 069); DRC not ended when run 069 was stopped | none | none | none | sign-off |
| Mutants, default draw | the sign-off's bars (85% of all, 70% in control logic) | 27 of 30, 19 of 20 | the same RTL | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 | 26 of 30, 19 of 20 | sign-off |
| Power on the workload, typical corner | at most 44.5 mW (low-power revision) | 52.16 mW | 52.16 mW (record run of run 066) | 56.72 mW at 150 MHz | 56.01 mW | 33.00 mW | sign-off `power` |

The low-power revision's power, split by unit and kind with `make
power-table` on sign-off's power folder, against the metal revision's, on
release 1.5's layouts (run 054 before any change, run 057 after). On this
release's layouts sign-off gives the metal revision 52.16 mW (run 069) and
the low-power revision 33.00 mW (run 067). The split, in mW:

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

Release 1.6 is not yet signed off as a whole: no single `make signoff` has
given SIGNOFF PASS for all five revisions. Run 069 ran `make signoff` from a
clean checkout of commit 0b50351 beside the locked limits. It built the six
layouts, whose five delivered final DEFs equal those of run 067 byte for
byte, and gave SIGNOFF PASS for the four-lane derivative (30 checks), the
150 MHz grade (31) and the metal revision (31). Its queue was stopped after
the first two runs had started and was finished by hand with the queue's own
command lines and rule, since the runs took 164 to 177 minutes each and five
could not end within the session. The ECO revision's run passed all its
checks but the DRC decks, which had not ended when the session had to stop,
so the ECO revision is not signed off; the low-power revision's run was not
started, and its SIGNOFF PASS is that of run 067 on the same layout (31
checks). The own checks passed on the metal revision (8 of 8), the ECO
revision (8 of 8), the grade (7 of 7) and the derivative (7 of 7), and run
067's on the low-power revision (7 of 7). `make handoff` wrote and checked the
views of all five (the ECO revision's on the router's extraction, since its
sign-off report was not written). At these run times the queue of five needs
over six hours, more than a session leaves, so one whole `make signoff` is
still to be run. CI passed from a clean checkout in 1,481 s (run 068), and
in about 1,825 s beside a sign-off run at commit 23ee103 (run 069).
`signoff/pending` is empty, since no check fails on the committed files.

Release 1.6 repairs three faults at the ports and one in the constraints, in
every revision:

- After a core reset the input unit drops only the rest of a packet that the
  reset cut (a beat presented at the first edge at which the core samples
  the stream); every packet that begins later waits for its strobe. Every
  packet and every drop, a step's packet, a discard, the rest of a late
  packet or that of a cut packet, ends at a beat 64 without `tlast`. The
  beats after it are dropped, gaps included, through their `tlast` or up to
  the next strobe that wants a packet, and a beat taken at that strobe's edge
  begins the strobe's packet. A whole packet among dropped beats counts as
  the next strobe's packet. A malformed packet thus costs its own step, and
  the next step too only when the next packet is presented before its strobe
  or the further beats go on past it (*Alabaster-PCG interface*, *Input packet*).
  Two tests in the `resets` run, steps 7 to 12 of the `strobes` case and a
  test in the `strobes` run fail on release 1.5's input unit and pass on the
  new one (run 061); two more tests in the `resets` run and step 8 of the
  `strobes` case fail on the input unit of commit 608f10a and pass on the
  current one (run 066).
- The core reset no longer clears the bridge's response registers, which the
  bus side may still take for two hclk edges after the reset; an hclk-side
  assertion holds them while the synchronized acknowledge is high, and fails
  on release 1.5's bridge in three runs (run 061).
- `hresetn`'s release is timed at the AHB slave's registers against `hclk`,
  with the AHB input delay, by recovery and removal, in the block's and the
  hand-off constraints. `make reset-timing` found both checks missing before
  and met at both corners on every new layout (run 062).
- Every revision is laid out again (run 063). The spare-cell patch of
  releases 1.2 to 1.5 names release 1.1's nets, which the new netlist does not
  have, so the metal revision is now laid out by the base's own flow from the
  patched copy, on the base's outline and pins; the ECO revision is built on
  it as before. The spare-cell stages and the digests of releases 1.1, 1.3 and
  1.4 stay in the tree, outside the build and CI, and run at commit d209da1
  (*Metal revision*).
- The core is frozen at 2,254.56 x 1,130.22 um, so that the few flops that the
  input unit gained do not move the outline or the pins. The four-lane
  derivative fences its output skid buffer below the east column's northern
  third, and the spare cover keeps its groups out of fence regions.
- `make signoff` starts its five runs longest first, one after the other as
  memory allows, and CI places the metal revision too (run 064).

Release 1.5 (commit d209da1, runs 057, 059 and 060), which added the
low-power revision, release 1.4 (commit ab95df4, runs 049, 050 and 052),
which added the four-lane derivative, release 1.3 (commit 1a88f2e, runs 038,
026, 044 and 019), release 1.2.1 (commit 8d92b1c, runs 037, 025 and 018),
release 1.2 (commit f38efcb, runs 032, 024 and 017), release 1.1 (commit
34d7993, runs 014, 015 and 022) and release 1.0 (commit 0362abc, runs 011, 012
and 021) stay as history. Release 1.2.1 made the testbench run at any core
clock period from 6.666 to 7.299 ns and signed both revisions off again with
it. The base layout is built by `make signoff` as the start of the grade's
and the low-power revision's floorplans and as the reference of their and the
metal revision's `[frozen]` tables; it is not delivered, and `make
base-signoff` signs it off on its own.

Which revision and grade to take, the masks, the spare cells that remain and
the hand-off views of each are described in *Integration notes*. The metal
revision's stages are in *Metal revision*, the ECO stage and its derivation
in *ECO revision*, and the grade's and the derivative's flows in
*Alabaster-PCG specification*, sections *Speed grade at 150 MHz* and *Four-lane
derivative*.

These weaknesses stay. Each is written down where the last column says.

| Item | Revision | Why it stays | Recorded in |
|---|---|---|---|
| A malformed packet whose further beats are exactly one whole packet is taken for a faulty packet with the next packet presented behind it before its strobe, so one more step loses its packet; a packet that a core reset cuts must present its next beat by the first edge after the reset, otherwise every later step takes the packet of the strobe before it | all | the port marks no packet's start, so the two cannot be told apart; the interface states both rules | runs 061 and 066, *Alabaster-PCG interface*, *Input packet* |
| Further beats of a malformed packet that go on past the next strobe are taken as that strobe's packet. If the strobe starts a step, the step ends that packet early with `PACKET_ERROR`, the next packet waits for the strobe after it, and each later step solves the packet of the strobe before it until a core reset | all | the strobe's edge is the only mark between further beats and the next packet; the interface requires the further beats to end by the next strobe's edge, and no test presents them past it | run 066, *Alabaster-PCG interface*, *Input packet* |
| One `make signoff` of the five revisions needs over six hours at run 069's run times (see *Test*), more than a session leaves, so the release's sign-off rests on runs 067 and 069 on the same layouts | all | the plan's bound of about 40 GB lets at most three runs go at a time, and the deck runs on one core | run 069 |
| The sign-off rtl check leaves the multipliers' product bits to random cycles: 439 compare points of the three-lane revisions, 492 of the derivative | all | its proof does not decide them, and the equiv check and the equivalence checker prove the netlists | run 065 |
| Default mutant draw: three survivors and one in control logic, the three-lane draw's under new numbers, none proved | four lanes | no port shows them in the bench's runs | run 065, *Verification*, *Four-lane derivative* |
| The second mutant draw catches 25 of 30, one under the bar, with the three-lane second draw's survivors | four lanes | each survivor has a listed reason that no port shows it, none proved | run 055 |
| The second mutant draw catches 25 of 30 on every 137 MHz configuration, one under the bar, and was not run on the grade | metal, ECO, base | each survivor has a listed reason that no port shows it, none proved | run 035, *Verification*, *Coverage and mutants* |
| Mutants of the register block and sequencer alone leave two of eight draws under the bar (23 and 25 of 30) | metal | every survivor listed with its reason, none proved | run 035 |
| The register block's read-back multiplexer over ten SRAMs' read registers keeps +0.153 ns, the least margin of the layouts | four lanes | it meets the target, and no class fails | run 049 |
| Lane channel and gap widths rest on fixed shares of the tracks | four lanes | only the global route (no overflow) checks them | runs 047 and 048 |
| The grade's clock tree stage reads the shared settings, not the calibrated ones | grade | the stage was kept as released in 1.3 when the grade was laid out again | run 048, *Alabaster-PCG specification*, *Four-lane derivative* |
| The bench's checks ride in its twelve runs, and the same-cycle register sweeps reach the shared cycle through the phase window the bench picks, in zero-delay simulation | all | twelve runs are the most that sign-off takes, and the bench is locked | *Verification*, *Writes that meet a hardware event* |
| Placement estimates read the worst paths about 0.5 ns pessimistic and some long nets up to 0.9 ns optimistic | grade | closure rests on the final repair on the calibrated extraction | run 043, grade RC correlation |
| The final repair reads fast-corner hold on the slow corner's wire load | grade, four lanes | the 0.07 ns hold margin covers it (sign-off +0.071 and +0.091 ns) | runs 043 and 049 |
| The path-class script reads the kit's Liberty, up to 0.08 ns below sign-off | grade, four lanes | it ranks classes, and sign-off judges them | run 040 |
| No metal fill is drawn and density is not checked | all | the kit's decks as sign-off runs them report that density was not checked, and no fill step was written | run 005 |
| The spare check cannot see dont_touch (the DEF does not carry it), does not judge which group's tie cells feed a spare, and takes a used flop's reset as sound when anything but a tie-low drives it | all | the DEF is the check's only input | *Project checks* |
| The placed-layout digest in CI covers placement only, and no digest holds the final layouts | base, all | the released layouts' digests hold release 1.5's layouts, which this release replaces | runs 036 and 063 |
| The unit proofs take the multipliers' products as equal for equal operands, prove three lanes only, and the vector unit's holds the reset high after its first two edges | low power | z3 decided neither the reduction nor the vector unit with two copies of the 48-bit product cones | run 058 |
| Default mutant draw at the bar, 26 of 30, with release 1.2's four survivors and a new one on the input unit's `new_state` hold path, none proved | low power | no port shows them in the bench's runs, and the bench is locked | run 058, *Verification*, *Low-power revision* |
| The SRAM input delay cells were counted again (669, the base 624), not reduced | low power | the power goal was met by the clock gates and leaf sizing alone | run 054 |
| 428 leaf drivers stay `buf_8` | low power | a smaller driver would have let its sinks arrive after the latest sink of their clock, or passed the tree's slew aim | run 056 |

## Tools

You need the sign-off command `signoff` (installed on the machine), OpenROAD,
KLayout, Verilator and Python 3. Synthesis, place and route, the team's
simulator and equivalence checking are called from the make include in
`tools/`; its page *Tools* names them, their versions and the step each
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
It then places the metal revision, the 150 MHz grade and the four-lane
derivative and runs their early sign-off and their floorplan, scan and spare
checks (`make metal-ci`, `make grade-ci`, `make lanes4-ci`), and for the
low-power revision runs the sign-off
command's bench, coverage and mutant checks on its RTL, its flow through
placement, the bench's twelve runs on its placed netlist with the cycle
counts checked (`make lowpower-netlist-bench`), its early sign-off run, its
floorplan, scan and spare checks (`make lowpower-ci`) and its unit proofs
(`make lowpower-proofs`). On a clean checkout with an empty HOME, `bash
.ci/run` took 989 s at commit c57f8dc while sign-off runs shared the machine
(run 060), against CI's aim of 20 minutes (461 s at commit ab1a3b0, before
the low-power revision).

`make signoff` builds the base layout from a clean checkout, the metal
revision by the base's flow on the patched copy, the ECO revision on the metal
revision, the 150 MHz grade, the four-lane derivative and the low-power
revision, runs the five whole sign-offs on 7 threads each, longest first, each
started once the last one has run 12 minutes and 24 GB are available, and
then the project's own checks of each. A run peaks near 16.5 to 17 GB in its
first quarter hour and then holds about 13 GB through its DRC decks, which run side
by side. In run 065, started with a bound of 20 GB, three ran at a time, the
target took 267 minutes (16,008 s) and peaked at 45.8 GB, over the 40 GB aim.
With 24 GB a third run started 80 minutes after the second, and the machine
kept at least 10.4 GB available; but the runs of run 069 took 164 to 177
minutes, 156 to 160 of them in one DRC deck on one core, so the five need
over six hours there, more than a session leaves.
Because two runs would write `runs/signoff.csv` at once, it refuses
`--record`: record a revision with `make metal-signoff`, `make eco-signoff`,
`make grade-signoff`, `make lanes4-signoff` or `make lowpower-signoff`, or
with `signoff run --only ... --record`. `make handoff` writes the five
revisions' hand-off views (routed database, GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC by mode, the pin order and the spare list) into
`build/handoff/metal/`, `build/handoff/eco/`, `build/handoff/grade150/`,
`build/handoff/lanes4/` and `build/handoff/lowpower/`; *Integration notes*
describe them and which revision to take.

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

To build an earlier release, check out its commit into an empty folder and
run `make signoff` there. Release 1.5's commit d209da1 builds the metal
revision from release 1.1's spare cells with the stages that stay in
`eco/metal/`, and holds its layouts to the digests of releases 1.1, 1.3 and
1.4 (`eco/metal/release-1.1.digest`, `eco/release-1.3.digest`,
`eco/release-1.4.digest`), which the build no longer reads. Release 1.1's
commit 34d7993 builds that release's base and ECO revisions and signs both
off.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the base design, one module per file; the metal revision's change to it, the model and the bench is `eco/metal/unconverged.patch`, which make applies to a copy |
| `tb/` | self-checking testbench, its run script and the design description at another core clock period (`make bench-periods`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, pin, placement, clock tree, routing, GDS, picture, power and hand-off scripts; the 150 MHz grade's floorplan, settings, analysis scripts and make include in `flow/grade_150/`; the four-lane derivative's in `flow/lanes4/`; the low-power revision's floorplan, settings, leaf sizing, proof runner and make include in `flow/low_power/` |
| `lowpower/` | the low-power revision's RTL patch (`clock_gating.patch`), its unit proofs (`proofs/`) and the check of its power-intent assertions (`widened_enables.py`) |
| `eco/` | the metal revision's patch and the digest of its patched copy, the spare-cell stages of releases 1.2 to 1.5, which the build no longer runs (`eco/metal/`), the ECO revision's stage, their make includes, and the digests of release 1.3's and 1.4's layouts |
| `tools/` | tool-specific make include, synthesis script and log excerpts |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations of the base, metal and ECO revisions, the 150 MHz grade, the four-lane derivative and the low-power revision, the metal revision's mutant probe (`make metal-mutants-probe`), locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration, verification, design review |
| `runs/` | run table and records |
