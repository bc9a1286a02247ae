Run records
===========

Each decisive run of the implementation has a record here, with its cause,
its fix and what stayed open. The table gives the main figures of each run.
Setup and hold are the worst slack of the functional mode at the slow and fast
corners (ns), as the flow's own timing reads them unless the stage is
sign-off. TNS is the total negative setup slack over every mode and corner.
Overflow is that of the last global route (tracks), markers are those of the
router's checker or, for sign-off, of the kit's DRC decks, and area is the
standard-cell area without fill (um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup slow / fast
     - TNS
     - Hold slow / fast
     - Overflow
     - Markers
     - Area
   * - 001
     - e8cd991
     - synthesis, estimate
     - 0.18 / not timed
     - 0
     - not timed
     - not routed
     - not routed
     - 653,982
   * - 002
     - df7a26f
     - placement, ideal clocks
     - 0.488 / not timed
     - 0
     - -0.654 / not timed
     - not routed
     - not routed
     - 788,767
   * - 003
     - c8987cc
     - clock trees and repair
     - 0.868 / 2.672
     - 0
     - 0.211 / 0.032
     - not routed
     - not routed
     - not recorded
   * - 004 (reserve 0.4 on Metal2)
     - 731929b
     - routed, extracted
     - 0.565 / 2.686
     - 0
     - 0.241 / 0.057
     - 6
     - 0
     - 835,553
   * - 004 (no reserve)
     - fbd7c4d
     - routed, extracted, GDS
     - 0.735 / 2.792
     - 0
     - 0.271 / 0.053
     - 0
     - 0
     - 836,268
   * - 005 (first)
     - c676613
     - sign-off of 731929b's layout
     - 0.425 / not kept
     - 0
     - not kept / 0.053
     - 6
     - 0
     - 835,553
   * - 005 (second)
     - 5d4996e
     - sign-off of fbd7c4d's layout
     - 0.450 / 2.855
     - 0
     - 0.300 / 0.050
     - 0
     - 0
     - 836,268
   * - 006
     - 8d93431
     - sign-off of 8ebf49c's layout
     - 0.815 / 2.883
     - 0
     - 0.330 / 0.055
     - 0
     - 0
     - 838,888
   * - 007
     - 178e76c
     - routed; sign-off stopped (electrical FAIL)
     - 0.775 / 2.907
     - 0
     - 0.298 / 0.056
     - 0
     - not run
     - 836,736
   * - 008
     - ceb8e45
     - routed; electrical PASS, skew check FAIL
     - 0.720 / 2.874
     - 0
     - 0.309 / 0.058
     - 0
     - not run
     - 840,661
   * - 009
     - 151c061
     - routed; slack, clocks, electrical PASS, skew check PASS
     - 0.539 / 2.863 (sign-off)
     - 0
     - 0.331 / 0.046 (sign-off)
     - 0
     - 0
     - 836,252
   * - 010
     - 28f321a, node_valid packed
     - routed; rtl and equiv checks PASS
     - 0.810 / 2.781
     - 0
     - 0.268 / 0.058
     - 0
     - 0
     - 840,918
   * - 011
     - 97bb4fd
     - whole sign-off PASS, clean checkout
     - 0.800 / 2.872
     - 0
     - 0.314 / 0.055
     - 0
     - 0
     - 840,918
   * - 012
     - 4a7447f, 0362abc
     - release runs of both revisions PASS
     - 0.800 / 2.872 (base), 0.331 / 2.122 (ECO)
     - 0
     - 0.314 / 0.055
     - 0
     - 0
     - 840,918
   * - 013
     - 20bc96c, 119d53f
     - spare cells; routed, slack and electrical sign-off PASS
     - 0.646 / 2.861 (sign-off)
     - 0
     - 0.371 / 0.066 (sign-off)
     - 0
     - 0
     - 854,795
   * - 014
     - 6145f27
     - whole sign-off with spares PASS, clean checkout
     - 0.646 / 2.861
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 020 (ECO)
     - 839d3e3
     - ECO routed; frozen and timing sign-off PASS
     - 0.331 / 2.122
     - 0
     - 0.314 / 0.055
     - 0
     - 0
     - 840,918
   * - 021 (ECO)
     - 97bb4fd
     - ECO whole sign-off PASS, clean checkout
     - 0.331 / 2.122
     - 0
     - 0.314 / 0.055
     - 0
     - 0
     - 840,918
   * - 015
     - 34d7993
     - release runs of both revisions with spares PASS
     - 0.646 / 2.861 (base), 0.561 / 2.124 (ECO)
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 022 (ECO)
     - 6145f27
     - ECO on the base with spares, whole sign-off PASS, clean checkout
     - 0.561 / 2.124
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 030 (metal)
     - 4c788df to e1f8188
     - metal patch stage, proofs, masks; partial sign-off PASS
     - 0.646 / 2.861 (sign-off)
     - 0
     - 0.371 / 0.066 (sign-off)
     - 0 (21 nets routed)
     - 0
     - 854,795
   * - 031 (metal)
     - e1f8188
     - metal revision whole sign-off PASS, clean checkout
     - 0.646 / 2.861
     - 0
     - 0.371 / 0.066
     - 0 (21 nets routed)
     - 0
     - 854,795
   * - 023 (ECO)
     - e1f8188, aefbf5f
     - ECO on the metal revision, whole sign-off PASS; spare check failed, mended
     - 0.559 / 2.122
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 016
     - 2b42f53
     - release runs of both release 1.2 revisions PASS
     - 0.646 / 2.861 (metal), 0.559 / 2.122 (ECO)
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 032 (metal)
     - f38efcb
     - metal revision whole sign-off PASS again, clean checkout, own checks 11 of 11
     - 0.646 / 2.861
     - 0
     - 0.371 / 0.066
     - 0 (21 nets routed)
     - 0
     - 854,795
   * - 024 (ECO)
     - f38efcb
     - ECO on the metal revision, whole sign-off PASS again, own checks 8 of 8
     - 0.559 / 2.122
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 033
     - f38efcb
     - mutants drawn from the register block and sequencer of the patched copy, eight draws; ten on the new bit, all caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 017
     - f38efcb
     - release runs of both release 1.2 revisions PASS at the release commit
     - 0.646 / 2.861 (metal), 0.559 / 2.122 (ECO)
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 034
     - 8d92b1c
     - bench at 7.299 and 6.666 ns on rtl/ and the patched copy, 48 of 48 runs PASS, smallest sweep clearance 0.402 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 035
     - 3ac754a
     - mutants of the register block and sequencer, eight draws, 210 of 240 caught (205 before); seeds 2 and 5 under the bar, survivors listed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 036
     - 55b8cf7
     - placement in CI, held to its committed digest; PASS, and FAIL on three changed settings
     - 0.533 / not timed
     - 0
     - -0.645 / not timed
     - not routed
     - not routed
     - 806,365
   * - 037
     - 8d92b1c
     - metal revision, whole sign-off PASS again with release 1.2.1's bench, own checks 11 of 11, both runs side by side
     - 0.646 / 2.861
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 025 (ECO)
     - 8d92b1c
     - ECO on the metal revision, whole sign-off PASS again with release 1.2.1's bench, own checks 8 of 8
     - 0.559 / 2.122
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 018
     - 8d92b1c
     - release runs of both release 1.2.1 revisions PASS at the release commit
     - 0.646 / 2.861 (metal), 0.559 / 2.122 (ECO)
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 040
     - 8d92b1c
     - release 1.2's metal layout timed at 6.666 ns on sign-off's parasitics, path classes
     - 0.013 / 2.228 (sign-off)
     - 0
     - 0.371 / 0.066
     - not routed again
     - not checked
     - 854,795
   * - 041
     - work tree before 9b37bda
     - grade's first layout, shared settings; four-state check failed on a chain end
     - 0.390 / not read (sign-off); flow 0.477 / 2.268
     - 0
     - not read / 0.051 (sign-off)
     - 0
     - 0
     - 856,348
   * - 042
     - work tree before 9b37bda
     - grade with estimates by the extraction rules; worse at sign-off, correlation measured
     - 0.183 / not read (sign-off); flow 0.451 / 2.220
     - 0
     - not read / 0.021 (sign-off)
     - 0
     - 0
     - 852,331
   * - 043
     - 9b37bda
     - grade on sign-off's via resistance and slow-corner capacitance, held scan chain ends
     - 0.417 / 2.262 (sign-off); flow 0.308 / 2.160
     - 0
     - 0.395 / 0.071 (sign-off)
     - 0
     - 0
     - 863,190
   * - 044
     - 1a88f2e
     - 150 MHz grade, whole sign-off PASS from a clean checkout, own checks 7 of 7, beside runs 038 and 026
     - 0.417 / 2.262
     - 0
     - 0.395 / 0.071
     - 0
     - 0
     - 863,190
   * - 038
     - 1a88f2e
     - metal revision, whole sign-off PASS beside the grade, own checks 11 of 11
     - 0.646 / 2.861
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 026 (ECO)
     - 1a88f2e
     - ECO on the metal revision, whole sign-off PASS beside the grade, own checks 8 of 8
     - 0.559 / 2.122
     - 0
     - 0.371 / 0.066
     - 0
     - 0
     - 854,795
   * - 045
     - 4e22f28
     - CI with the grade's placement, early run and checks, 401 s
     - grade placement 0.204 / not timed
     - 0
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 019
     - 1a88f2e
     - release runs of the metal, ECO and grade revisions PASS at the release commit, hand-off views checked
     - 0.646 / 2.861 (metal), 0.559 / 2.122 (ECO), 0.417 / 2.262 (grade)
     - 0
     - 0.371 / 0.066; grade 0.395 / 0.071
     - 0
     - 0
     - 854,795; grade 863,190
   * - 046
     - c425763
     - four-lane derivative's bench, coverage and mutants at four lanes: lanes 4, iteration 608, 27 of 30 and 18 of 20
     - not timed
     - 0
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 047
     - 87ad0e9
     - four-lane first placement sizes the outline (2.924 mm2), channel and gap table
     - placement 0.297 / not timed
     - 0
     - not timed
     - not routed
     - not routed
     - 869,074 placed
   * - 048
     - 87ad0e9
     - four-lane routed and extracted on the first layout; sign-off slack +0.153 / +0.091
     - 0.153 / 2.883 (sign-off); flow 0.121 / 2.770
     - 0
     - 0.391 / 0.091 (sign-off)
     - 0
     - 0
     - 932,045
   * - 051
     - ab1a3b0
     - CI with the derivative's placement, early run and checks and the patched copy's digest, 461 s
     - four-lane placement 0.297 / not timed
     - 0
     - not timed
     - not routed
     - not routed
     - not applicable
   * - 053
     - 358d9bf
     - one clock definition in the grade's constraints, base own checks from a clean checkout; layouts unchanged
     - as released
     - 0
     - as released
     - 0
     - 0
     - as released
   * - 049
     - ab95df4
     - four-lane derivative, whole sign-off PASS (30 passed) in make signoff's first group, own checks 7 of 7
     - 0.153 / 2.883
     - 0
     - 0.391 / 0.091
     - 0
     - 0
     - 932,045
   * - 050
     - ab95df4
     - make signoff of four revisions in two groups of two: all SIGNOFF PASS, own checks 11, 8, 7, 7; 175 min, peak 31.9 GB
     - 0.646 / 2.861 (metal), 0.559 / 2.122 (ECO), 0.417 / 2.262 (grade), 0.153 / 2.883 (four lanes)
     - 0
     - 0.371 / 0.066; grade 0.395 / 0.071; four lanes 0.391 / 0.091
     - 0
     - 0
     - 854,795; grade 863,190; four lanes 932,045
   * - 052
     - ab95df4
     - release runs of the four revisions PASS at the release commit, hand-off views of all four checked
     - as run 050
     - 0
     - as run 050
     - 0
     - 0
     - as run 050
   * - 054
     - c007a04
     - metal revision's power on the workload, by unit and kind (sign-off power check alone), before any low-power change
     - as released
     - 0
     - as released
     - 0
     - 0
     - 854,795
   * - 055
     - 9dec7a2
     - four-lane derivative's second mutant draw: 25 of 30 (one under the bar) and 18 of 20
     - as released
     - 0
     - as released
     - 0
     - 0
     - as released
   * - 056
     - ab36627
     - low-power revision's layout: first layout's scan_mode slew fixed, record run of its figures PASS (32.942 mW)
     - 0.585 / 2.827 (flow); sign-off 0.667
     - 0
     - 0.372 / 0.091 (flow); sign-off 0.089
     - 0
     - 0
     - 857,745
   * - 058
     - 818db84
     - low-power revision's unit proofs (5 of 5 proved), widened and narrowed enables (24 of 24), mutants 26 of 30 and 19 of 20, netlist bench 12 of 12
     - as run 056
     - 0
     - as run 056
     - 0
     - 0
     - as run 056
   * - 060
     - c57f8dc
     - CI with the low-power revision: make ci passed in 989 s on a loaded machine
     - as run 056
     - 0
     - as run 056
     - 0
     - 0
     - as run 056
   * - 057
     - d209da1
     - make signoff of five revisions in a queue of two slots: all SIGNOFF PASS, own checks of each; low power first
     - 0.667 / 2.969 (low power), 0.153 / 2.883 (four lanes), 0.559 / 2.122 (ECO), 0.646 / 2.861 (metal), 0.417 / 2.262 (grade)
     - 0
     - 0.408 / 0.089 (low power); others as released
     - 0
     - 0
     - 857,745 (low power); others as released
   * - 059
     - d209da1
     - release runs of the five revisions PASS at the release commit, hand-off views of all five checked
     - as run 057
     - 0
     - as run 057
     - 0
     - 0
     - as run 057
   * - 061
     - 55829ff, dcbcacd
     - bench before and after the input unit and bridge mend: the new tests fail on release 1.5's units (8 of 12 runs) and pass on the new ones (12 of 12 on rtl/, the metal copy and the low-power copy)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - 062
     - cb23b77
     - hresetn's release at the AHB slave: recovery and removal unconstrained with the old constraints, met at both corners on every new layout
     - removal 0.766 / 0.097 (metal)
     - 0
     - not timed
     - as run 063
     - as run 063
     - as run 063
   * - 063
     - aab9476
     - the five layouts on the new sources, the metal revision by the base's flow, the four-lane derivative's spare cover after three failed layouts
     - 0.639 / 2.853 (metal), 0.279 / 2.134 (grade), 0.558 / 2.766 (four lanes), 0.509 / 2.742 (low power)
     - 0
     - 0.332 / 0.065 (metal), 0.370 / 0.088 (grade), 0.365 / 0.091 (four lanes), 0.329 / 0.091 (low power)
     - 0
     - 0
     - 859,220 (metal)
   * - 064
     - b0384aa
     - CI from a clean checkout with an empty HOME: make ci passed in 1,063 s beside make signoff, with the metal revision's placement added
     - as run 063
     - 0
     - as run 063
     - 0
     - 0
     - as run 063
   * - 065
     - aab9476
     - make signoff of five revisions: SIGNOFF PASS on ECO, grade, four lanes and low power, metal 30 passed and record failed on a stale row (removed in fb297ed); own checks 8, 8, 7, 7 and 7 passed
     - 0.587 / 2.935 (metal), 0.222 / 2.185 (ECO), 0.353 / 2.234 (grade), 0.624 / 2.923 (four lanes), 0.621 / 2.893 (low power)
     - 0
     - 0.351 / 0.062 (metal, ECO), 0.400 / 0.086 (grade), 0.386 / 0.083 (four lanes), 0.377 / 0.088 (low power)
     - 0
     - 0
     - 859,220 (metal)
   * - 066
     - d1cb690, 1ad8796, 225c642, 31d6d80
     - the drop of further beats up to the next strobe and every drop ended at beat 64: the two new tests fail on the input unit of 608f10a and pass on the new one; the six layouts again, the ECO's repair confined to the moved nets (1,587 touched, then 67), the four-lane gaps clear of the TopMetal1 straps (7 router markers, then none) and its broadcast region out of lane 2's (2 flops failed placement, then none)
     - 0.515 / 2.790 (metal), 0.515 / 2.057 (ECO), 0.368 / 2.035 (grade), 0.651 / 2.763 (four lanes), 0.533 / 2.670 (low power)
     - 0
     - 0.309 / 0.066 (metal, ECO), 0.360 / 0.094 (grade), 0.367 / 0.091 (four lanes), 0.302 / 0.086 (low power)
     - 1 to 9 in global route, 0 after detailed route
     - 0
     - 856,270 (metal)
   * - 067
     - 3c6964f
     - make signoff of five revisions, stopped with the session: SIGNOFF PASS on four lanes, grade and low power; the metal run in its DRC decks and the ECO run started at 00:31, neither ended; own checks of the three ended revisions by hand, 7, 7 and 7 passed
     - 0.397 / 2.235 (grade), 0.759 / 2.899 (four lanes), 0.635 / 2.796 (low power)
     - 0
     - 0.371 / 0.069 (grade), 0.401 / 0.090 (four lanes), 0.337 / 0.082 (low power)
     - as run 066
     - 0
     - 858,157 (grade)
   * - 068
     - 3c6964f, f23fee7
     - CI from a clean checkout with an empty HOME: the base's spare reach failed at 205.0 um on 3c6964f; with the base's cover margin at 20 um make ci passed in 1,481 s beside make signoff
     - as run 066
     - 0
     - as run 066
     - as run 066
     - 0
     - as run 066
   * - 069
     - 0b50351
     - make signoff of five, its queue finished by hand with the queue's command lines and rule: SIGNOFF PASS on four lanes, grade and metal (164 to 177 min a run); the ECO run passed every check but its DRC decks and was stopped in them; low power not run (run 067 on the same layout); own checks 8, 8, 7 and 7 passed; hand-off views of all five
     - 0.427 / 2.934 (metal), 0.397 / 2.235 (grade), 0.759 / 2.899 (four lanes)
     - 0
     - 0.359 / 0.053 (metal), 0.371 / 0.069 (grade), 0.401 / 0.090 (four lanes)
     - as run 066
     - 0
     - 856,270 (metal)
