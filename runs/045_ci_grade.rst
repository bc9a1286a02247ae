Run 045: CI with the 150 MHz grade
==================================

``make ci`` now ends with ``make grade-ci``: the grade's synthesis, its
floorplan on the base floorplan, scan swap, global placement, spares,
stitching and port buffering, its placement timing in both modes, sign-off's
early run on its placed DEF (``signoff run signoff/alabaster_pcg_150.toml
--early``), and the floorplan, scan and spare checks on it. The base's
placed-digest guard stays before it.

``bash .ci/run`` in a clean clone of commit 4e22f28 beside the locked copy,
with an empty HOME, passed in 401 s (6 min 41 s), against CI's aim of 20
minutes. The three sign-off runs of ``make signoff`` (runs 038, 026 and 044)
were in their DRC decks on six cores at the time, so on an idle machine it
is somewhat faster. The same script at commit d66387d, before the last
flow fixes, passed in 436 s with the main sign-off run of the grade beside it.

.. code-block:: none

    === metal at 6.666 ns: 12 passed, 0 failed, 7.1 s of run time in all, 2.5 s of wall time
    bench at 7.299 6.666 ns: 0 of 4 sets failed
    equivalence exit 0
    placed digest: PASS
    spares: 46 groups cover every flop within 190 um
    ==> build/grade150/3_timing_func.rpt <==
    setup wns 0.204 tns 0.000
    SIGNOFF PARTIAL alabaster_pcg_150 (not signed off): 4 passed; not applicable: placement; ...
    floorplan targets: PASS
    spares: 46 groups, 922 cells, 14,820.0 um2, worst distance 192.3 um at u_lane_1.u_bank.read_data\[29\]$_DFF_P_, 0 used
    spares: PASS
    === test: passed

The grade's placement timing reads the grade's constraints at 6.666 ns
(ideal clocks, placement estimates on the grade's calibrated wire load,
+0.204 ns). The first CI run with the grade, at d66387d, timed the grade's
placement with the base's constraints at 7.299 ns, as its command line
showed; commit 8915a2b mended that. The floorplan
check holds the grade's core to the base's synthesis, whose outline it keeps,
and its chains to the scan targets; the early run checks its constraints.
Not in CI: the grade's routing, its whole sign-off and its own checks on the
routed layout, which ``make signoff`` runs.
