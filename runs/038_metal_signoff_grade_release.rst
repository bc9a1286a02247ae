Run 038: metal revision, signed off beside the 150 MHz grade
============================================================

The ``make signoff`` of run 044 (clean clone of commit 1a88f2e, beside the
locked copy) rebuilt release 1.1's base, held it to that release's digest
(34 of 34 layers and the DEF, PASS), rebuilt the metal revision on it and ran
its whole sign-off beside the ECO revision's (run 026) and the grade's (run
044), each on 5 threads. The metal revision's final DEF and netlist equal
those that commit 8d92b1c built for release 1.2.1, byte for byte; release 1.3
changed the shared stage scripts only by the line that reads a grade's
settings, which the base does not set.

.. code-block:: none

    signoff run signoff/alabaster_pcg_metal.toml -j 5 --out build/signoff/alabaster_pcg_metal
    PASS  drc          3 of 3 items passed, 5137 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=52.408 ... setup_slack_ns=0.64633 hold_slack_ns=0.065514 ... metal_cells_touched=0
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults

Its own checks passed 11 of 11 (``make metal-own-checks``): the digest, the
mask XOR, the equivalence and cut proofs, utilization, spares, scan shift,
the four-state check, the latency against release 1.1's netlist, the clock
tree and the patch's timing. Every figure equals run 037's: setup +0.646 ns
slow, hold +0.066 ns fast, 52.51% routed, IR 0.050%, 52.41 mW.

The whole ``make signoff`` took 98 minutes 25 seconds (5,905 s): the builds,
the three sign-off runs side by side (the DRC decks' extra rules took 5,137 s
for the metal revision, 5,200 s for the ECO and 4,978 s for the grade), and
the own checks of the three revisions one after the other (11, 8 and 7
passed). Memory reached about 45 of 47 GB while the three runs' tiled DRC
overlapped, and fell to about 30 GB after it.
