Run 021: the whole sign-off of the ECO revision from a clean checkout
====================================================================

The same ``make signoff SIGNOFF_ARGS=--record`` as run 011, in the clean
clone of commit 97bb4fd, went on from the signed-off base to the ECO revision:
``make eco-gds`` copied the base's routed database into ``build/eco/base/``,
ran ``eco/eco.tcl`` and merged the GDS (about 2 minutes), then the whole
sign-off of ``signoff/alabaster_pcg_eco.toml`` ran (about 95 minutes, 90 of
them in the DRC decks) and the ECO's own checks after it. The whole make call
took 188 minutes for both revisions.

The stage moved the 67 ``m_axis_*`` pins to the northern third of the east
edge (865.1 to 1031.4 um of the 1137.78 um die height), in the base order on
Metal3 at the base pitch, and moved each port net's buffer to its new pin. It
added and resized nothing. The ECO DEF is the same, byte for byte, as the one
that ``make eco`` built in the working checkout on the same base.

.. code-block:: none

    cells added: 0, moved: 67, resized: 0, removed: 0
    cells touched: 67 (0.14 %)

    PASS  frozen       9 of 9 items passed, 243 s
            note: pins: frozen.except allows 67 changes
    PASS  slack        39 of 39 items passed, 114 s
    PASS  rtl          7 of 7 items passed, 481 s
    PASS  drc          3 of 3 items passed, 5406 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    eco frozen: PASS
    eco latency: PASS
    utilization: PASS (52.60%)
    ECO own checks: 7 passed, 0 failed

``goals`` holds the touched cells to 3% of the base's (0.14%, 67 of 49,168),
and the bench's step, first-beat and iteration figures to the base's. The
latency check ran the workload on both final netlists: 10 steps, 640 beats,
the first beat of step 0 at cycle 31,069 and the end of step 9 at cycle
92,782 in both, every beat in the same cycle with the same data.

Port slacks of the ECO revision against its budgets (3.65 ns west, 4.0 ns
east), worst of each edge, from sign-off where it names the port and from the
stage's own extraction (``build/eco/6_eco_final.rpt``) otherwise:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - west, inputs (sign-off)
     - 0.331 (``s_axis_tvalid``)
     - 2.122 (all inputs)
     - 0.314 (all paths)
     - 0.055 (all paths)
   * - west (stage)
     - 0.355
     - 2.127
     - 0.392
     - 0.121
   * - east outputs (sign-off)
     - 1.383 (``m_axis_tdata[27]``)
     - 2.480
     - 
     - 
   * - east (stage)
     - 0.555
     - 2.024
     - 0.501
     - 0.170

The clock tree is frozen, so the project's clock-tree check gives the base's
figures on the ECO's extraction (skew 0.284 ns slow, 0.148 ns fast; insertion
1.825 ns; stream-port registers within 100 ps of the mean).

Not checked: metal density, as for the base.
