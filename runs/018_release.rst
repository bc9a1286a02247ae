Run 018: release runs of release 1.2.1
======================================

After the ``make signoff`` of runs 037 and 025, the same clean clone of
commit 8d92b1c, beside the locked copy, ran ``signoff run --release`` on both
revisions, one after the other, each on 8 threads with its own output
folder.

.. code-block:: none

    signoff run signoff/alabaster_pcg_metal.toml --release -j 8 --out build/signoff/release-metal
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults
    733 s

    signoff run signoff/alabaster_pcg_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults
    755 s

Both passed with the lock and the record compared, with figures equal to runs
037 and 025. As in release 1.2's run 017, a release of over 10,000 cells skips
the DRC decks' extra rules, which the whole sign-off of runs 037 and 025 ran.
Release 1.2.1 is commit 8d92b1c.

``make handoff`` then ran in the same clone (48 s) and its check passed on
both revisions. Every view equals release 1.2's from run 017's clone, except
for header lines that carry a date or the clone's path (the SPEF date, the pin
order's source line, the GDS record dates) and the view list's digests of
those files.
