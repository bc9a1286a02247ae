Run 017: the release runs of release 1.2 at its commit
======================================================

With both whole sign-offs passed again in one ``make signoff`` (runs 032 and
024) and ``runs/signoff.csv`` unchanged by their ``--record``, ``signoff run
--release`` ran on each revision in turn in the same clean clone of commit
f38efcb beside the locked copy. The lock was compared, and the record check
held each run's main figures to ``runs/signoff.csv``.

.. code-block:: none

    signoff run signoff/alabaster_pcg_metal.toml --release -j 8 --out build/signoff/release-metal
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 211 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/alabaster_pcg_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 223 s
    PASS  drc          3 of 3 items passed, 731 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

A release run leaves the DRC decks' extra rules out, so the runs took 693 s
and 738 s; those rules ran, and passed, in runs 032 and 024. Nothing stood
open in either run.

``make handoff`` then ran in the clean clone (46 seconds) and wrote both
revisions' views into ``build/handoff/metal/`` and ``build/handoff/eco/``,
every parasitics file copied from its revision's sign-off. Its check passed
on both (0 faults), and both spare lists mark the eight used spares of group
g29. The models' clock latency is that of run 016 to the picosecond
(``clk_core`` 1.237 / 1.493 ns early / late at the slow corner, 0.533 /
0.671 ns at the fast one).

Release 1.2 is commit f38efcb. Run 016 had released commit 2b42f53 after the
sign-offs of runs 031 and 023, in which the ECO's spare check had failed.
