Run 026: ECO revision, signed off beside the 150 MHz grade
==========================================================

The same ``make signoff`` as runs 038 and 044 (clean clone of commit 1a88f2e)
rebuilt the pin ECO revision on the metal revision and ran its whole sign-off
beside the other two. Its final DEF and netlist equal those that commit
8d92b1c built for release 1.2.1, byte for byte.

.. code-block:: none

    signoff run signoff/alabaster_pcg_eco.toml -j 5 --out build/signoff/alabaster_pcg_eco
    PASS  drc          3 of 3 items passed, 5200 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=52.409 ... setup_slack_ns=0.55881 hold_slack_ns=0.065514 ...
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

Its own checks passed 8 of 8 (``make eco-own-checks``): the frozen check's
self-test and its run against the metal revision, the latency against the
metal revision, utilization, spares, scan shift, the four-state check and the
clock tree. Every figure equals run 025's: setup +0.559 ns slow, hold
+0.066 ns fast, 67 cells moved, 52.51%.
