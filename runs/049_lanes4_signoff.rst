Run 049: the four-lane derivative's whole sign-off
==================================================

The derivative's whole sign-off ran in the first group of ``make signoff``
from a clean checkout of commit ab95df4 beside the locked limits (run 050),
on 7 threads beside the metal revision's. Its final DEF and netlist were
those of run 048 byte for byte. The command gave SIGNOFF PASS: 30 checks
passed, and ``frozen`` (no table), ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge. It ran 89.5 minutes, 5,366 s of them in the DRC decks, with
a peak of 15.6 GB resident.

.. code-block:: none

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 492 of 24274 compare points rest on 20000 random cycles (g_lane_3.u_lane_3.partial_high[10], ...
    PASS  mutants      2 of 2 items passed
    PASS  drc          ran 862 KLayout rules
    PASS  lvs          compared 371306 instances, 54409 nets and 249 ports
    PASS  goals        bench_lanes 4; iteration_margin_cycles 44; first beat 6400; step 6463; die_area_um2 2.9238e+06 (2.75e+06 to 3.06e+06)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow / typical / fast
     - +0.153 / +2.334 / +2.883 ns (shift mode +1.903 ns at slow)
   * - Hold, slow / typical / fast
     - +0.391 / +0.221 / +0.091 ns
   * - Port-register skew at slow, clk_core / hclk
     - 48 / 12 ps (limit 500 ps with macros)
   * - Clock-pin slew at typical
     - 66.3 ps (limit 150 ps)
   * - Static IR drop, VDD / VSS
     - 0.050% (0.597 mV) / 0.048% (0.576 mV)
   * - Power on the workload, typical
     - 55.9 mW (clock 17.1 mW, sequential 30.9 mW)
   * - Cells, routed / synthesized
     - 54,763 / 43,673; 932,045 um2
   * - Die, core
     - 2,923,760 um2, 2,864,321 um2
   * - Bench
     - lanes 4, iteration 608, first beat 6,400, step 6,463 cycles
   * - Coverage, mutants
     - 99.5% lines, 98.5% branches; 27 of 30 and 18 of 20 (survivors as in
       run 046)

Own checks
----------

``make lanes4-own-checks`` ran after both groups, 7 passed and 0 failed:

.. code-block:: none

    floorplan targets: PASS      (placed 50.64%, core by the first-placement rule, ten SRAMs, channels 221.4 um against 219.24 um derived)
    utilization: PASS            (lanes4 6_final 54763 cells 932045 um2, 52.87%)
    spares: PASS                 (52 groups, 1042 cells, 16,736.0 um2, worst distance 194.5 um, 0 used)
    scan shift: PASS             (chains of 1,066 and 1,067 flops and one of 101, 0 mismatches)
    xcheck: PASS                 (LANES reads 4 as the design has)
    clock tree: PASS             (slow: insertion 1.875 ns, skew 0.249 ns; fast: 0.862 ns, 0.156 ns; stream registers -48 / +35 ps)
    equivalence exit 0           (placed netlist against the four-lane RTL, ten SRAMs at their pins)

Each SRAM at the slow corner, on sign-off's parasitics (the clock tree
check; the read-path slack by the kit's Liberty):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead of its read registers
     - Read-path setup slack
     - Delay cells on its inputs
   * - lane 0 bank / gather
     - 0.095 / 0.103 ns
     - +1.345 / +0.947 ns
     - 74 / 58
   * - lane 1 bank / gather
     - 0.080 / 0.077 ns
     - +1.212 / +0.856 ns
     - 82 / 76
   * - lane 2 bank / gather
     - 0.133 / 0.130 ns
     - +1.340 / +0.997 ns
     - 73 / 67
   * - lane 3 bank / gather
     - 0.090 / 0.089 ns
     - +1.252 / +1.226 ns
     - 81 / 76
   * - store A / store B
     - 0.097 / 0.109 ns
     - +1.142 / +1.140 ns
     - 143 / 128

The registers spread 0.249 ns, so with the leads the skew stays inside
0.6 ns. At the fast corner the leads are 0.019 to 0.044 ns.

Not run: a pin ECO of the derivative (none is planned), and the second mutant
draw.
