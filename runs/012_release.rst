Run 012: the release runs of both revisions
===========================================

With both whole sign-offs passed (runs 011 and 021), ``signoff run --release``
ran on each revision in the working checkout, whose build holds the same base
and ECO layouts as the clean clone (the final DEFs have equal digests). The
base ran at commit 4a7447f and the ECO at commit 0362abc; the commits between
them change only run records and documents. Unlike the clean clone, this
checkout has the locked copy beside it, so the lock was compared, and the
record check held each run's main figures to ``runs/signoff.csv``.

.. code-block:: none

    signoff run signoff/alabaster_pcg.toml --release -j 8 --out build/signoff/release-base
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 700 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS alabaster_pcg: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alabaster_pcg_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  drc          3 of 3 items passed, 731 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

A release run of a block of over 10,000 cells leaves the DRC decks' extra
rules out, so each took about 12 minutes; those rules ran, and passed, in the
whole sign-offs of runs 011 and 021. Nothing stood open in either run.

``make handoff`` ran in the clean clone after run 021 and wrote both
revisions' views with their sign-off parasitics; the hand-off check passed on
each (``handoff views: PASS (0 faults)``).
