Run 019: release runs of release 1.3
====================================

After the ``make signoff`` of runs 038, 026 and 044, the same clean clone of
commit 1a88f2e, beside the locked copy, ran ``signoff run --release`` on the
three revisions, each on 5 threads with its own output folder: the grade and
the metal revision side by side, the ECO revision once the grade's had ended.

.. code-block:: none

    signoff run signoff/alabaster_pcg_150.toml --release -j 5 --out build/signoff/release-150
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 821 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    870 s

    signoff run signoff/alabaster_pcg_metal.toml --release -j 5 --out build/signoff/release-metal
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults
    846 s

    signoff run signoff/alabaster_pcg_eco.toml --release -j 5 --out build/signoff/release-eco
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults
    850 s

All three passed with the lock and the record compared, with
``signoff/pending`` empty, and with figures equal to runs 044, 038 and 026.
A release of over 10,000 cells skips the DRC decks' extra rules, which the
whole sign-off runs ran. Release 1.3 is commit 1a88f2e.

``make handoff`` then ran in the same clone (59 s) and its check passed on
the metal, ECO and grade revisions (``handoff views: PASS (0 faults)`` each).
The grade's models give clk_core 1.533 / 1.853 ns early / late at the slow
corner and 0.665 / 0.826 ns at the fast corner, against the metal revision's
1.237 / 1.493 and 0.533 / 0.671 ns.
