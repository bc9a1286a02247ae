Run 014: the whole sign-off of the base revision with spares, from a clean checkout
===================================================================================

A clean clone of commit 6145f27 beside the locked copy, with ``build`` a link
to an empty folder, ran ``make signoff SIGNOFF_ARGS=--record``. Make built the
base revision from synthesis to GDS with the spare stage of run 013 (about 10
minutes), ran the whole sign-off of ``signoff/alabaster_pcg.toml`` (about 125
minutes, 120 of them in the DRC decks with their extra rules, on one core of
an otherwise quiet machine) and the project's own checks, and then went on to
the ECO revision (run 022). The final DEF has the same digest as the one that
the working checkout built at commit 119d53f, which run 013 describes.

.. code-block:: none

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 223 s
    PASS  rtl          7 of 7 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 592 s
    PASS  lvs          11 of 11 items passed, 773 s
    PASS  drc          3 of 3 items passed, 7198 s
            note: density was not checked
    SIGNOFF PASS alabaster_pcg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    ok: placed utilization 50.61% (band 50.0% to 51.0%)
    spares: 51 groups, 1022 cells, 16,416.7 um2, worst distance 191.6 um at u_output.fill\[0\]$_DFF_PP0_
    clk_core: 6937 registers, 8 SRAMs; insertion 1.672 ns, skew 0.243 ns, mean 1.607 ns, SRAMs 1.429 to 1.442
    clk_core: 6937 registers, 8 SRAMs; insertion 0.738 ns, skew 0.129 ns, mean 0.694 ns, SRAMs 0.608 to 0.625
    own checks: 7 passed, 0 failed

The lock was compared in this run, since the clone lay beside the locked copy.
The record check was not applicable, because ``--record`` wrote
``runs/signoff.csv`` anew from this run.

The electrical check found no item, so no tie cell of the spares drives more
than its eight pins (R19). The equiv and rtl checks paired the synthesized
netlist's 6,929 registers and named no spare cell; the rtl check left the same
438 multiplier product bits to random cycles as in run 011. The mutant draw
caught 27 of 30 and 18 of 20, with the survivors of *Verification*, section
*Coverage and mutants*.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011
     - Run 014
   * - Die (um)
     - 2261.76 x 1137.78 (2.573 mm2)
     - 2273.76 x 1145.34 (2.604 mm2)
   * - Routed utilization
     - 52.60%
     - 52.51%
   * - Standard cells, final
     - 49,168
     - 49,807, of which 1,022 spares
   * - Setup slack, slow / fast (ns)
     - 0.800 / 2.872
     - 0.646 / 2.861
   * - Hold slack, slow / fast (ns)
     - 0.314 / 0.055
     - 0.371 / 0.066
   * - Skew, slow / fast (ns)
     - 0.284 / 0.148
     - 0.243 / 0.129
   * - Insertion, slow / fast (ns)
     - 1.825 / 0.820
     - 1.672 / 0.738
   * - Stream-port registers from the mean
     - 100 ps
     - 22 ps
   * - Power on the workload (mW)
     - 51.6
     - 52.4
   * - IR drop
     - 0.043%
     - 0.050%
   * - Wire length (um)
     - not recorded
     - 2,796,108

The flow's port timing (``flow/port_timing.tcl`` on the router's extraction of
the same layout) gave the stream ports' worst slacks against the base budgets:
west +1.656 ns setup at slow and +0.101 ns hold at fast, east +1.382 ns and
+0.092 ns. Against the ECO budgets (``make timing-eco-budgets``) the base
layout keeps west +0.906 ns and east +0.682 ns of setup.

Not checked: metal density, which the configuration does not ask for and the
flow does not fill.
