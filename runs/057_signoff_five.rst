Run 057: make signoff of five revisions
=======================================

``make signoff`` ran in a clean clone of commit d209da1 beside the locked
limits, with ``build`` a link to an empty folder, and exited 0
after 23,070 s (385 min). It rebuilt release 1.1's base (``layout digest: PASS``, 34
of 34 layers, DEF same), built the metal, ECO, grade, derivative and
low-power layouts (about nine minutes for all builds), found the metal, ECO
and grade final DEFs and netlists equal to release 1.3's and the
derivative's to release 1.4's (``release digest: 6 of 6 as in
eco/release-1.3.digest``, ``2 of 2 as in eco/release-1.4.digest``), and ran
the five sign-offs in a queue of two slots on 7 threads each, the low-power
revision and the derivative first.

A first start of the same target at commit ab36627 was stopped after its
builds, because the low-power revision had no row in ``runs/signoff.csv`` yet
and its record check would have failed. The record run of run 056 wrote the
rows, commit d209da1 added them, and the target was started again in a
fresh clone.

.. code-block:: none

    SIGNOFF PASS alabaster_pcg_lp: 31 passed; not applicable: rebuilt, levels, faults
    alabaster_pcg_lp: peak 15.9 GB resident at 11.2 min, ran 117.7 min
    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    alabaster_pcg_lanes4: peak 16.2 GB resident at 13.4 min, ran 137.3 min
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults
    alabaster_pcg_eco: peak 16.5 GB resident at 9.5 min, ran 114.1 min
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults
    alabaster_pcg_metal: peak 15.6 GB resident at 9.4 min, ran 116.9 min
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    alabaster_pcg_150: peak 17.0 GB resident at 10.2 min, ran 125.9 min
    metal own checks: 11 passed, 0 failed
    ECO own checks: 8 passed, 0 failed
    grade own checks: 7 passed, 0 failed
    lanes4 own checks: 7 passed, 0 failed
    lowpower own checks: 7 passed, 0 failed
    make signoff exit 0 after 23070 s
    make signoff: peak 31.7 GB resident at 13.4 min, ran 374.8 min

.. list-table::
   :header-rows: 1

   * - Run (slot, start)
     - Peak resident
     - Time
     - Setup slow / fast
     - Hold slow / fast
     - Power
   * - low power (1, 0 min)
     - 15.9 GB
     - 117.7 min
     - +0.667 / +2.969 ns
     - +0.408 / +0.089 ns
     - 32.942 mW
   * - four lanes (2, 0 min)
     - 16.2 GB
     - 137.3 min
     - +0.153 / +2.883 ns
     - +0.391 / +0.091 ns
     - 55.903 mW
   * - ECO (1, 118 min)
     - 16.5 GB
     - 114.1 min
     - +0.559 / +2.122 ns
     - +0.371 / +0.066 ns
     - 52.409 mW
   * - metal (2, 137 min)
     - 15.6 GB
     - 116.9 min
     - +0.646 / +2.861 ns
     - +0.371 / +0.066 ns
     - 52.408 mW
   * - 150 MHz grade (1, 232 min)
     - 17.0 GB
     - 125.9 min
     - +0.417 / +2.262 ns
     - +0.395 / +0.070 ns
     - 57.037 mW

Each run peaked near 16 GB in its first quarter hour and spent most of its
time in the DRC decks' extra rules, one of which ran close to two hours on
one core. The runs took 114 to 137 minutes here against 68 to 90 in release
1.4's run 050: the machine also carried the low-power revision's proofs, its
widened-enable builds, CI and the release runs (run 059), and the DRC check
alone took 7,051 s in the low-power run. Why the DRC decks ran longer than in
release 1.4 was not found. Two runs at a time kept the target under
40 GB (31.7 GB for the whole target, which does not count the release runs of run 059 beside it) and the threads within the 15 cores. The queue's order
put the new layout first, so its verdict came after two hours.

The low-power revision's own checks passed 7 of 7: floorplan targets on its
placed layout sized by the base's synthesis, utilization 52.63%, spares (45
groups, 902 cells, 14,500.7 um2, worst flop 198.6 um from its group), the
scan shift through all eight chains with every gate transparent, the
four-state check of its netlist with its design (``LANES`` reads 3), the
clock tree check (insertion 1.958 ns slow and 0.846 ns fast, skew 0.275 and
0.128 ns, stream-port registers 89 and 52 ps from the mean, every SRAM's read
path positive) and the equivalence checker's proof of its placed netlist
against its RTL (``EQUIVALENT``). The metal, ECO, grade and derivative
figures are those of their releases, since their layouts are unchanged.
