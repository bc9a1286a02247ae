Run 044: the 150 MHz grade's whole sign-off
===========================================

``make signoff`` in a clean clone of commit 1a88f2e beside the locked copy
built release 1.1's base (digest PASS), the metal and ECO revisions, and the
grade from its own synthesis, and ran the three sign-off runs side by side on
5 threads each (runs 038, 026 and this one). The grade's final DEF and
netlist equal those of run 043's layout byte for byte.

.. code-block:: none

    signoff run signoff/alabaster_pcg_150.toml -j 5 --out build/signoff/alabaster_pcg_150
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 459 s
    PASS  slack        39 of 39 items passed, 478 s
    PASS  frozen       4 of 4 items passed, 557 s
    PASS  rtl          7 of 7 items passed, 1024 s
            note: not a full proof: 440 of 22410 compare points rest on 20000 random cycles (u_lane_0.partial_high[10], ...
    PASS  gatesim      24 of 24 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1551 s
    PASS  drc          3 of 3 items passed, 4978 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=57.037 period_ns=6.666 setup_slack_ns=0.41677 hold_slack_ns=0.0705 ... iteration_margin_cycles=108 step_time_us=43.082
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults

Every check passed. The bench, gate simulation, coverage and mutant checks ran
the twelve bench runs with clk_core at 6.666 ns on the patched RTL, the
grade's synthesis and its final netlist. The frozen check held ports, pin
shapes, pin order and outline to release 1.1's rebuilt base, so the grade is a
drop-in for it; the figures ``cells_added`` and so on count the whole new
layout and bind nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow / typ / fast
     - +0.417 / +1.760 / +2.262 ns
   * - Hold, func, slow / typ / fast
     - +0.395 / +0.229 / +0.071 ns
   * - Shift mode, setup slow / hold fast
     - +2.533 / +0.071 ns
   * - Cells, synthesized / routed
     - 40,698 / 50,908
   * - Cell area, utilization
     - 863,190 um2, 52.84% (``checks/utilization.py``)
   * - Wire length
     - 2,769,536 um (Metal2 665,083, Metal3 921,645, Metal4 552,409, Metal5 630,399)
   * - Power on the workload, typical corner
     - 57.04 mW (52.41 mW for the metal revision at 137 MHz)
   * - Static IR drop, VDD / VSS
     - 0.050% / 0.064%
   * - Coverage, lines / branches
     - 99.5% / 98.5%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20 (survivors 6, 9, 20 and 99, those of the metal revision's default draw)
   * - Step
     - 6,463 cycles, 43.08 us (goals: at most 6,750 cycles and 45.0 us)

The grade's own checks (``make grade-own-checks``, inside ``make signoff``)
passed 7 of 7: floorplan targets on the placed layout, utilization 52.84%,
46 spare groups with the largest flop-to-group distance 192.3 um, scan shift
through all eight chains, the four-state check at 6.666 ns, the clock tree
check, and the equivalence checker's proof of the placed netlist against the
patched RTL. Clock tree check on sign-off's parasitics:

.. code-block:: none

    clk_core: 6928 registers, 8 SRAMs; insertion 2.058 ns, skew 0.305 ns, mean 1.919 ns, SRAMs 1.754 to 1.824
    clk_core: 134 stream-port registers, worst +53 ps from the mean
    u_lane_0.u_gather.u_macro: clock 1.824 ns, 32 read registers at 1.957 ns, lead 0.133 ns, read-path setup slack +0.402 ns, 80 delay cells on its inputs
    u_vector.u_store_b.u_macro: clock 1.778 ns, 64 read registers at 1.920 ns, lead 0.142 ns, read-path setup slack +0.494 ns, 136 delay cells on its inputs
    clk_core: registers spread 0.305 ns, SRAM leads 0.122 to 0.186 ns
    (fast) clk_core: insertion 0.902 ns, skew 0.147 ns; stream registers +39 ps; SRAM leads 0.043 to 0.080 ns

SRAM read paths
---------------

Each SRAM's read-path setup slack at slow, the lead of its read registers
over its own clock pin, and the delay cells on its inputs (kit Liberty on
sign-off's parasitics, as run 040 explains; sign-off's own slack check judges
the same paths with the platform's Liberty and passed):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead, grade
     - Read slack, grade
     - Delay cells, grade
     - Lead, release layout at 6.666 ns
     - Read slack, release layout
   * - lane 0 bank
     - 0.122
     - +0.650
     - 82
     - 0.184
     - +0.753
   * - lane 0 gather
     - 0.133
     - +0.402
     - 80
     - 0.204
     - +0.255
   * - lane 1 bank
     - 0.178
     - +0.773
     - 80
     - 0.192
     - +0.682
   * - lane 1 gather
     - 0.176
     - +0.408
     - 82
     - 0.190
     - +0.361
   * - lane 2 bank
     - 0.186
     - +0.680
     - 58
     - 0.178
     - +0.783
   * - lane 2 gather
     - 0.175
     - +0.600
     - 49
     - 0.187
     - +0.287
   * - store A
     - 0.152
     - +0.600
     - 123
     - 0.189
     - +0.694
   * - store B
     - 0.142
     - +0.494
     - 136
     - 0.186
     - +0.235

The lead does not predict the read slack, as the review's row R30 said: the
grade's leads are up to 0.07 ns shorter than the release layout's, yet its
gather and store B read paths keep 0.05 to 0.31 ns more, so the rest of each
read path (the DOUT wire, the register's input and its setup) decides. These
causes were not taken apart path by path. The delay cells on the SRAM inputs number 690 in the
grade and 624 in the release layout; with registers spread over 0.305 ns and
leads up to 0.186 ns, the skew stays inside 0.6 ns with 0.29 ns to spare.

Not checked: a second mutant draw on the grade; density and metal fill, as for
the other revisions.
