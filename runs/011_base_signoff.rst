Run 011: the whole sign-off of the base revision from a clean checkout
=====================================================================

After the vector unit's ``node_valid`` became a packed vector (run 010), a
clean clone of commit 97bb4fd, with ``build`` a link to an empty folder, ran
``make signoff SIGNOFF_ARGS=--record``. Make built the base revision from
synthesis to GDS with run 009's floorplan and tree settings (about 15
minutes), ran the whole sign-off of ``signoff/alabaster_pcg.toml`` (about 100
minutes, 92 of them in the DRC decks with their extra rules, which now cover a
17% larger core) and the project's own checks, and then went on to the ECO
revision (run 021).

.. code-block:: none

    PASS  slack        39 of 39 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 419 s
            note: not a full proof: 438 of 22407 compare points rest on 20000 random cycles (u_lane_0.partial_high[10], ...)
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  lvs          11 of 11 items passed, 610 s
    PASS  drc          3 of 3 items passed, 5510 s
            note: density was not checked
    SIGNOFF PASS alabaster_pcg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    ok: placed utilization 50.55% (band 50.0% to 51.0%)
    utilization: PASS
    scan shift: all chains PASS
    xcheck: 631 checks, 0 with an unknown control output
    clk_core: 6835 registers, 8 SRAMs; insertion 1.825 ns, skew 0.284 ns, mean 1.714 ns, SRAMs 1.541 to 1.570
    clk_core: 134 stream-port registers, worst +100 ps from the mean
    clk_core: 6835 registers, 8 SRAMs; insertion 0.820 ns, skew 0.148 ns, mean 0.743 ns, SRAMs 0.672 to 0.684
    own checks: 6 passed, 0 failed

The rtl check no longer needs a ``[[retimed]]`` entry. Its remaining 438
undecided points are product bits of the multipliers (the lanes' partial
products, ``u_reduce.pq_*``, the reciprocal, and the vector unit's scaled
terms), which the check leaves to random cycles by design. The equiv check,
in which an undecided point fails, passed on the same netlist, and the
equivalence checker proves the placed netlist equal to the RTL
(``make equivalence``).

The lock was not compared in the clean clone, which has no locked copy beside
it. ``signoff lock`` in the working checkout passes, and the release runs
(run 012) compare it.

Everything that the larger outline moves was judged again: insertion 1.825 ns
at slow (limit 2.7 ns), stream-port registers within 100 ps of the mean
(limit 300 ps), both port budgets met at both corners (slack check), hold
+0.055 ns at fast, the scan chains' wire up to 23,366 um (stitch report), and
the static IR drop 0.043%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 006
     - Run 011
   * - Die (um)
     - 2088.00 x 1050.84
     - 2261.76 x 1137.78
   * - Routed utilization
     - 61.7%
     - 52.60%
   * - Setup slack, slow (ns)
     - 0.815
     - 0.800
   * - Hold slack, fast (ns)
     - 0.055
     - 0.055
   * - Skew over registers and SRAMs, slow / fast (ns)
     - 0.658 / 0.354
     - 0.284 / 0.148
   * - Insertion, slow / fast (ns)
     - 1.887 / 0.876
     - 1.825 / 0.820
   * - Standard cells, final
     - 49,266
     - 49,168
   * - Power on the workload (mW)
     - 51.3
     - 51.6
   * - IR drop
     - 0.05%
     - 0.043%

The flow's port timing (``flow/port_timing.tcl`` with the base budgets, on
the router's extraction of the same layout) gave the stream ports' worst
slacks: west +1.105 ns setup at slow and +0.121 ns hold at fast, east +1.393
ns and +0.097 ns.

Not checked: metal density, which the configuration does not ask for and the
flow does not fill.
