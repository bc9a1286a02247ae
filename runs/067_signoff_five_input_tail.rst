Run 067: make signoff of the five revisions with the new input unit
====================================================================

``make signoff`` ran in a clean clone of commit 3c6964f beside the locked
limits, with ``build`` a link to an empty folder, from 20:27. It built the six
layouts (each final DEF of the five revisions equal byte for byte to the
layouts of run 066), then started the five sign-offs on 7 threads each,
longest first, each once the last had run 12 minutes and 30 GB were
available, and would run the own checks of each after the last.

The session had to end before the queue did. The metal revision's run, started
at 22:57, was still in its DRC decks when this record was written. The last run, the ECO
revision's, started at 00:31 only, when the low-power run ended, because
two runs in their DRC decks left 23 to 30 GB available and the queue waits
for 30 GB; it would have ended near 02:30, and the own checks after it. The
ECO run and the queue were stopped with the session, so this run did not
complete, and release 1.6 is not signed off as a whole. The queue now starts
a run with 24 GB available (commit 310c0ec), which lets a third run go beside
two in their decks.

Three runs ended::

    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_lp: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the revisions whose runs had ended were run by hand in the
same clone, with the same make targets that ``make signoff`` runs after its
queue, and ``make handoff-grade150``, ``handoff-lanes4`` and
``handoff-lowpower`` wrote and checked their views::

    grade own checks: 7 passed, 0 failed
    lanes4 own checks: 7 passed, 0 failed
    lowpower own checks: 7 passed, 0 failed
    handoff views: PASS (0 faults)   (each of the three)

.. list-table::
   :header-rows: 1

   * - Run
     - Peak, time
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Power (mW)
   * - four lanes
     - 15.8 GB, 127.2 min
     - +0.759 / +2.899
     - +0.401 / +0.090
     - 56.01
   * - 150 MHz grade
     - 16.5 GB, 125.9 min
     - +0.397 / +2.235
     - +0.371 / +0.069
     - 56.72
   * - low power
     - 16.9 GB, 139.7 min
     - +0.635 / +2.796
     - +0.337 / +0.082
     - 33.00
   * - metal
     - not ended when written
     -
     -
     -
   * - ECO
     - not ended
     - flow +0.515 / +2.057 (run 066)
     - flow +0.309 / +0.066 (run 066)
     - record run 52.16

Every ended run reads the iteration at 608 cycles, the first beat at 6,400
and the step at 6,463 cycles (the grade's 43.08 us). The ECO revision's
figures are those of its stage report and of its record run (run 066), which
ran bench, size, placement, routing, slack, exceptions, constrained, power
and goals, and, on their own, frozen; its DRC, LVS, equivalence, mutants,
gate-level runs, IR drop and corners were not run on this layout, nor its
own checks and views.

Coverage fell to 99.10% of lines and 97.70% of branches: four points of the
new input unit are not reached (*Verification*, section
*Input rules and the bridge after a core reset*). The mutant draws kept their
bars with the survivors listed there; the low-power revision's 26 of 30 is
at the bar, as in run 057.
