Run 022: the whole sign-off of the ECO revision on the base with spares
=======================================================================

The same ``make signoff SIGNOFF_ARGS=--record`` as run 014, in the clean
clone of commit 6145f27, went on from the signed-off base to the ECO
revision. ``make eco-gds`` copied the base's routed database, ran
``eco/eco.tcl`` and merged the GDS (about 2 minutes), the whole sign-off of
``signoff/alabaster_pcg_eco.toml`` ran (about 100 minutes, 95 of them in the
DRC decks), and the ECO's own checks after it. The whole make call took 221
minutes for both revisions.

The stage ran unchanged but for the spare cells' ``dont_touch`` and list. It
moved the 67 ``m_axis_*`` pins to 871.5 to 1037.8 um of the 1145.34 um east
edge, in the base order on Metal3 at the base pitch, and each port net's
buffer to its new pin. It added and resized nothing and moved no spare cell.

.. code-block:: none

    eco: 67 east pins from y 871.50 to 1037.82 um
    cells added: 0, moved: 67, resized: 0, removed: 0
    cells touched: 67 (0.13 %)

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        39 of 39 items passed, 118 s
    PASS  frozen       9 of 9 items passed, 222 s
    PASS  rtl          7 of 7 items passed, 493 s
    PASS  lvs          11 of 11 items passed, 713 s
    PASS  drc          3 of 3 items passed, 5670 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    eco frozen: PASS
    eco latency: PASS
    utilization: PASS (52.51%)
    spares: 51 groups, 1022 cells, 16,416.7 um2, worst distance 191.6 um
    ECO own checks: 8 passed, 0 failed

``goals`` held the touched cells to 3% of the base's (0.13%, 67 of 49,807,
spares counted in the base), the bench's step, first-beat and iteration
figures to the base's, and the die to the locked window (2.604 mm2). The
latency check ran the workload on both final netlists: 10 steps, 640 beats,
the first beat of step 0 at cycle 31,069 and the end of step 9 at cycle
92,782 in both, every beat in the same cycle with the same data. The spare
check passed on the ECO's layout with the base's groups in place.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 021
     - Run 022
   * - Setup slack, slow / fast (ns)
     - 0.331 / 2.122
     - 0.561 / 2.124
   * - Worst setup path, slow
     - ``s_axis_tvalid`` input
     - ``m_axis_tready`` input
   * - Hold slack, slow / fast (ns)
     - 0.314 / 0.055
     - 0.371 / 0.066
   * - ECO stage report, west / east setup at slow (ns)
     - not kept / 0.555
     - 0.906 / 0.561
   * - Touched cells
     - 67 of 49,168 (0.14%)
     - 67 of 49,807 (0.13%)
   * - Routed utilization
     - 52.60%
     - 52.51%
   * - Power (mW), IR drop
     - 51.6, 0.043%
     - 52.4, 0.050%

Not checked: metal density, as for the base.
