Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Rows R1 to R8 come
from that round. Rows R9 to R14 come from a second reading of the plan against
the requirements, and R15 from writing the specification. Rows R16 to R18 come
from a later round at RTL freeze, when the outline was regrown for the routed
block and the ECO revision was planned. A reviewer who had no part in that
change read the requirements, the plan and the measured base revision, looking
for faults against the budgets. Rows R19 to R23 come from planning the spare
cells of release 1.1. The fix of each row is part of *Alabaster-PCG
specification* or *Alabaster-PCG interface*, except R18's, which is a goal in
the ECO revision's own limits. The fixes of R19 to R23 are stated in
*Alabaster-PCG specification*, section Spare cells, and carried out by the
flow's spare stage. Rows R29 to R33 come from the review of the 150 MHz
speed grade's plan. R29 and R32 are fixed in release 1.2.1, before the grade
is built; R30, R31 and R33, on the grade's clock tree, its locked open-item
list and its step goals, are fixed in release 1.3 with the grade's own layout
and limits. Rows R34 to R37 come from the review of the four-lane
derivative's plan and are fixed in release 1.4. Rows R38 to R42 come from
the review of the low-power revision's plan and are fixed in release 1.5.
Rows R43 to R46 are faults of release 1.5's input unit, bridge and reset
constraints, and R47 and R48 faults of release 1.6's input unit, fixed
since. The fixes of R43 and R44 replace the drops after a
core reset and after a missing ``tlast`` that R12 and R6 give as fixes. The
last column names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One row per slot needs the sum of ceil(n_i / LANES) slots: 128 rows of
       5 entries at four lanes need 256 slots for 640 nonzeros, more than 192
     - high
     - Dense packing across lanes, a row-end flag, at most one row end per
       slot, and a segmented tree
     - bench ``workload`` (768 entries at four lanes, 576 at three, rows of 2
       to 8)
   * - R2
     - With every diagonal in lane 0, 33 two-node switches need 66 of lane 0's
       64 patch words
     - high
     - Dense packing puts each diagonal where its row starts; patch capacity
       and supported switch count stated; the loader refuses a load that
       overflows a lane
     - bench ``patch_max``; model check of a refused load
   * - R3
     - Two full-scale r.z terms exceed 2^47 - 1, so rz wraps negative and the
       step diverges
     - medium
     - q rounded to 24 bits; each term shifted right by 7; normalizing
       divider; a non-positive p.q ends the solve with ``BREAKDOWN``
     - bench ``full_scale``
   * - R4
     - Iteration 0's deferred update would add the previous step's alpha times
       p to x0
     - medium
     - The update runs only while an alpha is pending, and the pending flag is
       cleared at the strobe
     - bench ``parity``
   * - R5
     - A late packet lets the warm start run past the first-beat time, so the
       output and the passes collide on store A
     - high
     - Every phase, the warm start included, starts only if it and the flush
       end by ``F - 8``; otherwise the stored x is streamed with
       ``LATE_INPUT``
     - bench ``late`` (late packet, packet at the first-beat time, ``F = 64``)
   * - R6
     - A refused strobe leaves its packet waiting, so every later step uses
       the packet before its own
     - medium
     - The packet of every strobe that starts no step is accepted and dropped;
       malformed packets are dropped to the next ``tlast`` and flagged
     - bench ``strobes``
   * - R7
     - A core reset clears the switch-state register while the banks keep the
       patched matrix
     - medium
     - A core reset sets ``MODEL_INVALID``; no step starts until the host
       reloads and writes ``LOAD_DONE``
     - bench reset runs with the ``reload`` case
   * - R8
     - The ECO's 4.0 ns output budget timed from the clock port leaves no time
       after a 3.0 ns insertion (not a fault as stated)
     - high, as raised
     - Budgets count from the mean clock arrival at the registers;
       stream-port registers within 300 ps of it; the ECO budgets are timed on
       the base database before it is frozen
     - run 005: the routed base layout meets 3.65 ns west and 4.0 ns east
       with 0.55 ns and 0.65 ns of setup slack at the slow corner
   * - R9
     - The solve ends on a non-positive p.q after the product already applied
       alpha(k-1); the flush would add alpha(k-1) times p(k) again. A late
       packet with room for the warm start but no iteration adds the previous
       step's alpha times p0
     - high
     - Pending flag set by each alpha and cleared by the update that uses it;
       the flush adds nothing when it is clear
     - bench ``breakdown``
   * - R10
     - A core reset in the middle of a patch walk leaves half of a switch's
       entries applied, which no switch state describes; a reset can also cut
       an SRAM write
     - high
     - After a core reset every memory must be reloaded in full; writing the
       switch-state register alone no longer clears ``MODEL_INVALID``
     - bench core-reset run with the ``reload`` case
   * - R11
     - Patching from beat 0 applies a dropped packet's changes, and the next
       good packet applies them again
     - high
     - The patch walk starts only after a correct ``tlast``; a dropped packet
       changes nothing and the step streams the stored x; the walk's 328
       cycles are part of the schedule
     - bench ``strobes`` (early and missing ``tlast``)
   * - R12
     - Packets sent while the solver is stopped wait at the port, so every
       later step takes the packet of the strobe before it
     - high
     - Every strobe that starts no step, and every late step, adds to a
       discard count; after a core reset, beats before the first strobe are
       dropped
     - bench ``strobes`` and core-reset run
   * - R13
     - 24-bit updates wrap: b = 6,000,000 and q = -3,000,000 give r =
       9,000,000, stored as -7,777,216, and CG converges to a wrong answer
     - high
     - Saturation of q, r, z, p, x and of every scaled term, with a sticky
       ``OVERFLOW`` that prevents a converged report
     - bench ``full_scale``
   * - R14
     - An AHB access that meets a core reset has no defined outcome; an
       acknowledge cleared by the reset can make the core repeat a write
     - medium
     - The hclk side sees the core's reset through a synchronizer and ends
       such accesses with ERROR; after a reset the core acts only on a request
       that it has seen low; minimum reset length four hclk cycles
     - bench reset runs (reset in each cycle of a transfer)
   * - R15
     - A slot can hold two row starts (lane 0 after a row end in the last lane
       of the slot before, and the lane after this slot's row end), so a tap
       of every row start would need two reciprocals and two p.q terms in one
       cycle
     - medium
     - The diagonal and p of a row are taken when the row closes, from the
       open-row register or from this slot's lane 0; one row closes per slot
     - bench ``workload`` (rows of 2 to 8 entries)
   * - R16
     - The 0.6 ns skew is not divided between the register spread and the
       SRAM lead. Run 006's layout, extracted at the slow corner, clocks the
       registers up to 1.887 ns and the SRAMs from 1.229 ns, 0.658 ns of skew.
       The registers alone spread 0.35 to 0.4 ns, and more on a larger core,
       so no lead above about 0.2 ns fits; run 008's fallback one branch level
       up led by about 0.6 ns and gave 0.688 ns
     - high
     - The skew is split on extracted wires at both corners: the registers
       spread at most about 0.4 ns, the SRAM lead is at most what remains
       (about 0.15 ns), and delay cells on the SRAM inputs take the rest of
       their hold
     - runs 009 and 011: ``checks/clock_tree.tcl`` on the sign-off
       extraction at the slow and fast corners after the new tree (0.284 and
       0.148 ns in run 011), and sign-off hold at both corners
   * - R17
     - A base sized at 53.0% of its routed area reaches 54.0% when the ECO
       uses its whole 3% (about 1,478 cells, 25,000 um2), so one shared
       outline cannot give both revisions 53%
     - medium
     - The base is sized near 52.5% of the routed block; both revisions must
       lie between 52% and 54% on their routed layouts, inside the die-area
       window of 2.47 to 2.63 mm2; the placed base must lie between 50% and
       51%
     - runs 011 and 021: ``checks/utilization.py`` on both revisions' routed
       DEFs (52.60% each)
   * - R18
     - Nothing holds the ECO to its 3% cell budget. The frozen check only
       reports ``cells_added``, ``cells_resized`` and ``cells_moved``, so an
       ECO that resizes 2,000 cells (4.1%) passes, while freezing the
       placement outright would fail every move the ECO is allowed
     - medium
     - A goal in the ECO revision's own limits file holds ``cells_added +
       cells_resized + cells_moved`` to at most 3% of the base revision's
       standard cells without fill
     - run 021: the ECO revision's whole sign-off, with the goal's result
       in its report, and ``checks/eco_frozen.py``
   * - R19
     - One tie-low and one tie-high cell per group leave the tie-low cell
       driving the group's 28 low inputs (26 gate inputs and two flop D
       pins), far over the fanout limit of 8
     - high
     - Tie cells are added until none drives more than 8 pins, which gives
       four tie-low cells and one tie-high cell in each group
     - run 014: the sign-off electrical check on the routed base with spares
       reports no fanout item on a spare net
   * - R20
     - One group per unit does not bring every flop within reach of a group,
       because the units are not compact regions and their flops spread over
       much of the core
     - high
     - Groups are placed by a greedy cover of the placed flops, so that every
       flop lies within 200 um Manhattan distance of a group's centre;
       ``checks/spares.py`` reports the largest flop-to-group distance
     - run 013: the spare check on the placed DEF in CI, seen to fail on a
       bad input in its self-test; run 014: the same check on the final DEF
   * - R21
     - Spare flops left out of the chains fail the scan checks, and flops
       added after stitching are not stitched or are stitched in the wrong
       place
     - medium
     - The spare flops are inserted before stitching, with D tied low and the
       reset held inactive, and stitched like every other scan flop. Spare
       gates and tie cells keep ``dont_touch``, set by name in every stage
     - run 014: scan shift through every chain on the final netlist, and the
       floorplan check's chain rules
   * - R22
     - The spare cells use up the utilization headroom that the core keeps
       for the ECO revision's 3%
     - medium
     - The floorplan counts the planned spare area in the core sizing
     - runs 014 and 022: ``checks/utilization.py`` on both revisions, and the
       die-area goal of the locked limits
   * - R23
     - No spare flop is on hclk, so a change on the bus side would need a
       clk_core flop across the clock domains or an edit of the hclk tree
     - low
     - The group beside the AHB unit carries two spare flops on the ungated
       hclk tree, on chain 7
     - runs 013 and 014: the spare check
   * - R24
     - Repair built the core reset tree and the wide nets to the library's
       fanout limit of 8. A patch that hangs the new register's reset on a
       full leaf, or taps a full address, write-data or flush-end net, breaks
       the limit, and a metal-only change cannot add a buffer to mend it
     - high
     - The stage chooses each tap among the net and its copies behind
       buffers, nearest first, with at most seven loads, and moves a load
       behind a spare buffer where none has room. It checks fanout, slew and
       load of every touched net before routing and stops on a miss
     - run 030: the stage seen to stop with the fanout limit set to 4 and with
       a 0.5 ns slew limit; runs 031 and 032: the electrical check on the
       metal revision
   * - R25
     - A digest of the instances proves the base layers but not the metal
       masks that the change reuses: a rebuild with the same cells and other
       wires matches it, and the mask comparison against that rebuild then
       hides layers that no longer fit release 1.1's masks
     - medium
     - The rebuilt base is held to the digest of release 1.1's final DEF as a
       whole and to a digest of each GDS layer, committed with the script that
       writes them, and the build stops on a difference
     - run 030: ``checks/layout_digest.py`` seen to fail on a changed wire
       and on one moved shape; runs 031 and 032: the digest check in
       ``make signoff``
   * - R26
     - The metal revision keeps release 1.1's multiplier trees. A fresh flat
       synthesis of the patched RTL can build them differently, and sign-off's
       ``equiv`` check then fails on the product bits, which need the same
       structure on both sides
     - medium
     - ``files.synth`` is the resynthesized patched RTL only where its
       multiplier cones equal release 1.1's; otherwise release 1.1's
       synthesized netlist with the same patch, proved equal to the patched
       RTL by the equivalence checker
     - run 030: 483 of 493 product cones differ, so the patched netlist of
       release 1.1 serves and is proved equal; runs 031 and 032: sign-off
       ``equiv`` and ``rtl`` on the metal revision
   * - R27
     - Rebuilt on the metal revision, the pin ECO's equivalence, frozen and
       latency checks still compare with ``rtl/`` and the release 1.1 base,
       and fail at ``STATUS`` bit 9
     - medium
     - The pin ECO's RTL is its start's, the patched copy, which the pin stage
       does not change; its ``files.synth``, frozen start, equivalence and
       latency checks point at the metal revision
     - run 024: the pin ECO revision's whole sign-off and own checks on the
       metal revision (run 023 passed the sign-off but failed the spare
       check on an unmarked spare list)
   * - R28
     - Incremental global and detailed routing also move neighbours and clock
       trunks, which ``FIXED`` wiring and ``dont_touch`` do not stop. A moved
       trunk shifts arrivals over the block and reopens fast-corner hold,
       where no delay cell can be added, and no frozen item would notice
     - medium
     - The patch's nets are routed in a scratch session in which every other
       routed net is special wiring, and spliced back; a goal holds
       ``nets_rerouted`` to the patch's net count
     - runs 031 and 032: ``nets_rerouted`` against its goal of 21 and hold
       at both corners; runs 023 and 024 likewise for the pin ECO on it
   * - R29
     - A speed grade closed through the shared flow scripts, settings or
       constraints (layer RC, regions, net weights, the SRAM lead) moves the
       base layout off release 1.1's digest. CI placed the base but compared
       no digest, so a landing passed and ``make signoff`` stopped hours later
       before either 137 MHz revision was signed off
     - high
     - The base flow and constraints stay as they are, and a grade reads its
       own settings and constraints after the shared ones. ``make ci``
       compares the base's placed DEF with the committed
       ``flow/3_place.digest`` part by part and fails on any difference
     - run 036: the digest passes on three builds from an empty folder and
       fails on a changed placement density, pin pitch and bus period;
       ``make signoff`` still holds the final layout to release 1.1's digest
       (runs 037 and 025)
   * - R30
     - The plan measured the SRAM lead against the mean arrival of all
       registers and credited it on top of a read-path slack that already
       held it. A tree like that of run 009 (SRAMs 0.15 to 0.17 ns ahead of
       the mean) would leave the read paths near -0.09 ns at 6.666 ns
     - medium
     - The requirement is each SRAM's read-path setup slack at slow on
       sign-off's parasitics. The clock tree check reports per SRAM the
       arrival of the registers on its read data less its own arrival, that
       slack and the delay cells on its inputs, beside the registers' own
       spread
     - runs 041 and 043: clock tree check on sign-off's parasitics of each
       grade layout; run 044: the grade's sign-off slack and its own checks
   * - R31
     - With a locked bench pending list of ``*``, any check of the grade could
       be listed and the verdict would read OPEN instead of FAIL (not a fault
       as stated)
     - medium, as raised
     - Kept, as ``signoff/pending`` is not locked either. The project keeps
       one list, ``signoff/pending``, which the command reads alone; a listed
       item is open and never signed off, ``--release`` fails while any row
       stands, and the README names every row
     - run 019: ``signoff run --release`` on the grade with
       ``signoff/pending`` empty
   * - R32
     - The bench ran only at 7.299 ns, whatever the design description said,
       and its same-cycle sweeps aligned every access 0.5 ns after a clk_core
       edge, which keeps the following hclk edges 0.4 ns clear only at that
       period. At 6.666 ns one of them falls about 0.33 ns before a clk_core
       edge and each alignment waits about ten times longer
     - high
     - ``tb/run.sh`` takes the first clock's period from the design
       description. Each sweep picks at run time the widest window of phases
       in which the aligned hclk edge and the six edges that matter stay
       0.4 ns clear, measures those edges at every access, prints its
       smallest clearance and fails under the rule. The watchdog counts
       clk_core cycles
     - run 034: all twelve runs at 7.299 and 6.666 ns on ``rtl/`` and on
       the patched copy (``make bench-periods``, also in CI); runs 037 and
       025: both released revisions signed off again with the new bench
   * - R33
     - The two step goals disagreed at their bound: 6,750 cycles of 6.667 ns
       are 45.002 us, so a step that passed the cycle goal failed the time
       goal, and 6.667 ns is just under 150 MHz
     - low
     - The grade's period is 6.666 ns, and the step time is the step cycles
       times 6.666 ns, so both goals agree at 6,750 cycles
     - ``signoff validate`` on the grade's limits; run 044: both goals in the
       grade's whole sign-off
   * - R34
     - Setting ``LANES`` to 4 in the metal revision's patched copy would
       change three released revisions: the grade would synthesize ten SRAMs
       into the three-lane outline and the metal revision's equivalence would
       compare an eight-SRAM netlist with ten-SRAM RTL. Only release 1.1's
       base was held to a digest, so a quieter change to a shared setting
       would move the grade unseen
     - high
     - The derivative applies the locked patch to a fresh copy of ``rtl/`` in
       ``build/lanes4/src`` and sets ``LANES`` there alone. CI compares the
       metal revision's patched copy with ``eco/metal/source.digest``, and
       ``make signoff`` compares the metal, pin ECO and grade final DEFs and
       netlists with ``eco/release-1.3.digest`` and stops on a difference
     - run 047: the copy's diff against the metal revision's is the one
       ``LANES`` line; runs 050 and 051: both digests pass, and each failed
       once on a changed input (a comment in ``rtl/pcg_lane.sv``, a changed
       grade setting)
   * - R35
     - The capacity was stated as 768 nonzeros without the padding rule, so
       a model of 768 nonzeros that needs padding was read as fitting (the
       reviewer's case of two-entry rows always sharing a slot holds only for
       rows that start in lane 0 or 3)
     - low
     - The capacity is 192 slots of four entries, 768 stored nonzeros with
       padding included, by the packing rule of *Alabaster-PCG
       specification*, section Matrix packing; the integration notes say the
       same
     - run 046: the ``lanes4`` workload and full-scale cases at four lanes
   * - R36
     - The plan sized neither the north-to-south routes nor the lane
       channels, and named the wrong layers for the channels. In IHP SG13G2
       Metal3 and Metal5 run east to west and Metal2 and Metal4 north to
       south, the SRAM pins lie on the south edge in R0, and a lane adds
       about 67,700 um2 of routed cells, more than a 150 x 416.6 um channel
       holds
     - medium
     - The derivative's floorplan script derives each lane channel's height
       from its cells and from the nets on Metal3 and Metal5, each gap's
       width from the nets on Metal2 and Metal4, both counted by query, and
       sums the heights against the core (channels 219.24 um, gaps 84.00,
       142.08 and 203.04 um). The table is in the specification
     - run 047: the derivation; run 048: global route with no overflow and
       the congestion map
   * - R37
     - Sized at 53%, the derivative left no room for the pin ECO that the
       plan still offers: a layout routing at 53.1% ends near 54.07% once
       the ECO adds 3% of its cells
     - low
     - The core is sized for 52.5% of the routed block from the derivative's
       first placement, so the ECO's point still fits under 54%
     - run 048: routed utilization 52.87%, checked by the utilization script
   * - R38
     - Gating by load condition cannot reach the reduction, whose tree,
       accumulator and row pipelines load about 1,500 flops in every cycle
       with no condition, and a gate on the product's valid pipeline changes
       what those registers hold while the lanes' patch walk runs with
       ``lane_valid`` low. A proof that each gated register holds while its
       enable is low is empty against the revision's own RTL
     - high
     - The reduction's three gates follow its stage valids. The claim is made
       at the ports: from reset the revision gives release 1.2's outputs in
       every cycle, data outputs compared where the interface makes them
       valid, checked by the locked bench on the revision's RTL and netlist,
       and each changed unit is proved against release 1.2's unit as a miter
       on its outputs, each data output qualified by its consumer's valid
     - CI: the locked bench's twelve runs on the revision's RTL and on its
       placed netlist; ``make lowpower-proofs``, the unit miters (run 058)
   * - R39
     - A mutant that widens a gate's enable changes no port, the bench may
       not look inside the design, and sign-off's proof that such a mutant
       changes no output may not finish at this size, so it survives.
       Keeping the enables out of the draw would hide it, and the draw is
       never changed
     - high
     - Each gate's stop phases are stated in the specification, and the RTL
       asserts them beside the gate (enable low in those phases, high at
       every load), so every bench run checks the power intent. Each
       assertion was seen to fail on a widened enable, and each load
       assertion on a narrowed one. Mutants run in CI
     - ``lowpower/widened_enables.py`` (run 058); sign-off's mutant check on
       the revision in CI and in run 057
   * - R40
     - On the base's frozen outline the metal revision routes at 52.51%, so
       only about 13,000 um2 of cells can go before the band's 52%. Leaf
       drivers of ``buf_2`` in place of ``buf_8`` alone would take about
       12,400 um2
     - medium
     - Utilization is read at placement, after the tree and routed, and the
       leaf sizing estimates the routed figure after every step and stops
       before 52%. No cell is added for the size
     - run 056: 50.43% placed, 51.61% after the tree, 51.43% after sizing,
       52.63% routed by ``checks/utilization.py``
   * - R41
     - A tree of fewer and smaller buffers measured 2.36 to 2.74 ns in run 003,
       and a gate level adds 0.22 to 0.40 ns, so such a tree with gates
       would pass the 2.7 ns insertion limit
     - medium
     - The trunk of ``buf_8`` and ``buf_16`` with 400 um hops stays as built,
       only leaf drivers are sized, and each gate's level is counted in the
       insertion and skew
     - run 057: ``checks/clock_tree.tcl``, insertion 1.958 ns slow and
       0.846 ns fast, skew 0.275 and 0.128 ns
   * - R42
     - The plan's SRAM-enable lever recovers nothing, because ``A_MEN`` is
       already low in every idle cycle, and it named 690 SRAM input delay
       cells for the base, which is the 150 MHz grade's count
     - low
     - The lever is dropped, and the delay cells are counted again for each
       SRAM with its lead (624 in the base, 669 in the revision)
     - run 054: the metal revision's power by unit and kind; run 057: the
       clock tree check's count per SRAM
   * - R43
     - After a core reset every beat before the first strobe is dropped. A
       step packet presented 299 edges ahead of the first strobe, as the
       interface allows, is dropped whole, so its step goes without it and
       the stream stays misaligned for every later step
     - high
     - Only a beat presented at the first edge at which the core samples the
       stream begins a drop, the rest of a packet that the reset cut, through
       its ``tlast``. Otherwise every packet waits for its strobe. A drop that
       is a whole packet counts as the next strobe's packet
       (*Alabaster-PCG interface*, section *Input packet*)
     - bench ``resets``: ``packet_ahead_after_resets`` and
       ``reload_with_packets_ahead``, which fail on the old input unit, and
       ``late_behind_reset_drop`` with a packet that the reset cuts
   * - R44
     - A step packet without ``tlast`` on beat 64 is dropped through the next
       ``tlast``, which ends the next strobe's packet. That step is late, and
       its late-step discard then drops the packet after it, so every later
       step is late
     - high
     - Every packet and drop ends at a beat 64 without ``tlast``. The beats
       after it are dropped, gaps included, through the next ``tlast`` or up
       to the next strobe that wants a packet, and a beat taken at that
       strobe's edge is its packet's first beat. A whole packet among them
       counts as the next strobe's packet, whose step sets ``LATE_INPUT`` and
       adds no discard
     - ``strobes`` case, steps 7 to 12 (step 8 from edge 0, ``L = 64``);
       bench ``strobes``: ``next_packet_behind_missing_tlast`` (``L = 66`` on
       the step after, ``DISCARD_PENDING`` clear)
   * - R45
     - The core reset clears the bridge's response data and sets its error
       flag while the hclk side, whose synchronized acknowledge still shows
       the answer, may take them for two more hclk edges. A read that the
       core answered just before the reset can complete with data and error
       taken in the middle of that change
     - medium
     - The response registers have no reset and hold while the synchronized
       acknowledge is high. An access cut before its answer ends with ERROR
       once core-ready falls, and an answered read may complete OKAY with its
       data (*Alabaster-PCG interface*, section *Resets*)
     - hclk-side assertion ``response_held_for_bus`` in every bench run; it
       fails on the old bridge in ``resets`` and both ``reset_sweep`` runs
   * - R46
     - ``hresetn`` resets the AHB slave's 38 registers straight from the
       port, but the constraints bounded it like a crossing and dropped its
       removal check, so neither sign-off nor the top level timed its
       release against ``hclk``. A release that misses removal at some of
       those registers lets them leave reset a cycle apart
     - high
     - ``hresetn`` has the AHB input delay of 5.6 ns against ``hclk``, so
       recovery and removal are timed at the slave at both corners. Its path
       into the bus reset synchronizer keeps a crossing bound of one core
       period past that delay, with no removal check
     - ``make reset-timing``: recovery and removal from ``hresetn`` into
       ``u_ahb`` at each corner, which the old constraints left unconstrained
   * - R47
     - After a step packet without ``tlast`` on beat 64, the drop of its
       further beats ends in the first idle cycle, so further beats that
       follow a gap of a few cycles wait as a packet of their own. The next
       step takes them, ends them early, and every later step solves the
       packet of the strobe before it
     - high
     - As R44: a gap no longer ends the drop, the next strobe does
     - bench ``resets``: ``steps_behind_unended_packet`` with two further
       beats, seven idle edges and three more through a ``tlast`` on beat
       69, then three steps of the ``reload`` case from edge 0
   * - R48
     - A discard without ``tlast`` on beat 64 is dropped through the next
       ``tlast``, the next step's. That step is late and its late-step
       discard takes the packet after it, so every later step is late
     - high
     - A discard ends at beat 64 like a step's packet, and its further beats
       are dropped as in R44
     - bench ``resets``: ``steps_behind_unended_packet`` with a strobe at
       ``CTRL.ENABLE`` 0 and a 65-beat packet without ``tlast``, then three
       steps of the ``reload`` case from edge 0
