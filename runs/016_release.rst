Run 016: the release runs of release 1.2
========================================

With both whole sign-offs passed (runs 031 and 023) and their figures
committed to ``runs/signoff.csv``, the clean clone beside the locked copy was
brought to commit 2b42f53. That commit also carries the used spares' marks
into the pin ECO's spare list (run 023), and ``make eco eco-gds`` had rebuilt
the ECO revision with the same final DEF before these runs. ``signoff run
--release`` then ran on each revision in turn. The lock was compared, and the
record check held each run's main figures to ``runs/signoff.csv``.

.. code-block:: none

    signoff run signoff/alabaster_pcg_metal.toml --release -j 8 --out build/signoff/release-metal
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 261 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/alabaster_pcg_eco.toml --release -j 8 --out build/signoff/release-eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 265 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

A release run leaves the DRC decks' extra rules out, so the runs took 849 s
and 749 s; those rules ran, and passed, in runs 031 and 023. Nothing stood
open in either run.

``make handoff`` then ran in the clean clone (42 seconds) and wrote both
revisions' views into ``build/handoff/metal/`` and ``build/handoff/eco/``,
every parasitics file copied from its revision's sign-off, whose report names
the final DEF's digest. Its check passed on both (0 faults), and the metal
revision's spare list marks the eight used spares. The models' clock latency
is that of run 014 to the picosecond (clk_core 1.237 / 1.493 ns early / late
at the slow corner).
