Run 015: the release runs of release 1.1
========================================

With both whole sign-offs passed (runs 014 and 022) and their figures
committed to ``runs/signoff.csv``, the clean clone beside the locked copy was
brought to commit 34d7993, which changes no file that the build reads, and
``signoff run --release`` ran on each revision in turn. The lock was
compared, and the record check held each run's main figures to
``runs/signoff.csv``.

.. code-block:: none

    signoff run signoff/alabaster_pcg.toml --release -j 8 --out build/signoff/release-base
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 605 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS alabaster_pcg: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alabaster_pcg_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

A release run of a block of over 10,000 cells leaves the DRC decks' extra
rules out, so each took about 12 minutes; those rules ran, and passed, in the
whole sign-offs of runs 014 and 022. Nothing stood open in either run.

``make handoff`` then ran in the clean clone (45 seconds) and wrote both
revisions' views, each with its sign-off parasitics and its spare list
(``alabaster_pcg.spares``); the hand-off check passed on each
(``handoff views: PASS (0 faults)``). The models' clock tree delay is the
same in both revisions: 1.237 / 1.493 ns early and late on ``clk_core`` at the
slow corner.
