Run 051: CI with the four-lane derivative
=========================================

``make ci`` now also holds the metal revision's patched copy to its digest
(``make metal-source-digest``) and ends with ``make lanes4-ci``: the
derivative's copy of its own, its synthesis, floorplan, scan swap, global
placement, spares, stitching and port buffering, its placement timing in
both modes, sign-off's early run on its placed DEF (``signoff run
signoff/alabaster_pcg_lanes4.toml --early``) and the floorplan, scan and spare
checks with the derivative's settings, design and derived lane channel. The
base's placed-digest guard and the grade's CI stay before it.

``bash .ci/run`` in a clean clone of commit ab1a3b0 beside the locked copy,
with an empty HOME, passed in 461 s (7 min 41 s), against CI's aim of 20
minutes. The derivative's sign-off record run (``--only ... --record``, 7
threads) and, for its first minute, a build of ``make signoff`` ran beside
it. Run 045 took 401 s before the derivative. Commit ab95df4 adds only the
derivative's rows of ``runs/signoff.csv``, which CI does not read.

.. code-block:: none

    === metal at 6.666 ns: 12 passed, 0 failed, 7.4 s of run time in all, 2.6 s of wall time
    bench at 7.299 6.666 ns: 0 of 4 sets failed
    equivalence exit 0
    placed digest: PASS
    release digest: same build/metal/src (75 files)
    release digest: 1 of 1 as in eco/metal/source.digest
    spares: 52 groups cover every flop within 190 um
    scan: chain 7 on hclk: 101 flops, spare_g27_bus_flop_0 to u_ahb.request$_DFF_PN0_, 2604 um
    setup wns 0.297 tns 0.000
    PASS  exceptions   3 of 3 items passed, 27 s
    SIGNOFF PARTIAL alabaster_pcg_lanes4 (not signed off): 4 passed; not applicable: placement; ...
    floorplan targets: PASS
    spares: PASS
    === test: passed
    1 passed, 0 failed

The derivative's placement timing is that of run 048 (+0.297 ns at ideal
clocks). The digest of the patched copy failed, as it should, on a comment
added to ``rtl/pcg_lane.sv`` in the working tree (``release digest: FAIL
build/metal/src differs``), and passed again once the line was taken out.

Not in CI: the derivative's routing, its whole sign-off and its own checks on
the routed layout, which ``make signoff`` runs (run 050).
