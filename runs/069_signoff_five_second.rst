Run 069: make signoff of the five revisions again, with the queue's rest by hand
================================================================================

``make signoff`` ran in a clean clone of commit 0b50351 beside the locked
limits, with ``build`` a link to an empty folder, from 02:13. It built the six
layouts in 17 minutes. The base's final DEF differs from run 067's, since the
base's spare cover margin changed (commit f23fee7); the final DEFs of the five
revisions are equal byte for byte to those of runs 066 and 067. The queue
started the four-lane run at 02:30 and the grade's at 02:42, each on 7
threads.

Queue
-----

The two runs left 17 to 22 GB available for their first 80 minutes, under
the queue's bound of 24 GB, so no third run started. At 03:19, judging that
two runs at a time could not end five within the session, the make process
and its recipe shell were stopped, and the two runs went on. The rest of the
queue was then driven by a shell script outside the project with the
queue's own command lines (``signoff run signoff/NAME.toml -j 7 --out
build/signoff/NAME``, each beside ``flow/memory_peak.py``) and its rule: a
run starts once the last start is 12 minutes old and 24 GB are available.
Available memory reached 25 GB at 03:49, with the first two runs in their
DRC decks, and the metal run started then; with three runs the machine kept
at least 10.4 GB available (about 37 GB in use, sampled every 25 s). The
ECO run started at 05:23, when the four-lane run ended. The low-power run
was not started: its layout is run 067's, where it passed, and it could not
have ended within the session.

Stopping the make process at 03:19 was early. Left alone, it would have
started the low-power run at 03:49 by the same rule; but with runs of this
length the last of five would still have ended after the session.

The runs took far longer than in run 067: 177 minutes each for the grade and
the derivative against 126 and 127. Almost all of it is one of the DRC
decks' extra rule files, which runs on one core: 160 minutes here against
120 in run 067, with the machine's load at about 4 of 15 cores. At these
times five runs, at most three at a time, need over six hours, so one
``make signoff`` of five cannot end inside a session here.

Results
-------

Three runs ended::

    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults

The ECO run printed a pass for each of its other checks within 18 minutes
(lock, design, size, structure, equiv, crossings, placement, bench, antenna,
grid, parasitics, electrical, slack, corners, frozen, coverage, clocks,
exceptions, constrained, sdc, macros, routing, rtl, power, gatesim, ir, lvs,
mutants), and was then in its DRC decks, the longest started at 05:32; by
the metal run's 156 minutes for that deck it would have ended near 08:08,
after the session had to stop. It was stopped at 08:00, 148 minutes into
that deck, so its report, its
``goals`` and ``record`` and the verdict were not written, and the ECO
revision is not signed off by this run.

The own checks ran in the same clone, with the same make targets that ``make
signoff`` runs after its queue, each once its revision's run (the ECO's: its
parasitics) was there::

    grade own checks: 7 passed, 0 failed
    lanes4 own checks: 7 passed, 0 failed
    ECO own checks: 8 passed, 0 failed
    metal own checks: 8 passed, 0 failed

``make handoff-grade150``, ``handoff-lanes4``, ``handoff-lowpower`` (its
parasitics from run 067's sign-off folder, whose report names the same final
DEF), ``handoff-eco`` (parasitics extracted by the router, since the ECO
run's report was not yet written) and ``handoff-metal`` wrote and checked
their views (``handoff views: PASS (0 faults)`` for each).

.. list-table::
   :header-rows: 1

   * - Run
     - Peak, time
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Power (mW)
   * - four lanes
     - 16.7 GB, 176.8 min
     - +0.759 / +2.899
     - +0.401 / +0.090
     - 56.01
   * - 150 MHz grade
     - 16.5 GB, 177.2 min
     - +0.397 / +2.235
     - +0.371 / +0.069
     - 56.72
   * - metal
     - 17.0 GB, 164.4 min
     - +0.427 / +2.934
     - +0.359 / +0.053
     - 52.16
   * - ECO
     - stopped in its DRC decks
     - slack passed; +0.427 / +2.201 in the record run of run 066
     - hold passed; +0.359 / +0.053 in run 066
     - 52.16 in run 066

The metal revision's figures replace run 065's, which were on the earlier
layout: 52.57% routed utilization, 50,415 cells (40,402 synthesized), IR drop
0.046% on VDD and 0.037% on VSS, 27 of 30 mutants and 19 of 20 in control
logic, coverage 99.10% of lines and 97.70% of branches. Its own clock tree
check reads 1.767 ns of insertion and 0.281 ns of skew at slow (0.791 and
0.151 ns at fast), the same as on the ECO revision's parasitics, and its
spare check 47 groups of 942 cells with every flop within 192.8 um. The ECO
revision's own checks moved 67 cells (0.13%) and found every beat of ten
steps in the metal revision's cycle.

Every ended run reads the iteration at 608 cycles, the first beat at 6,400
and the step at 6,463 cycles (the grade's 43.08 us), and the grade's and the
derivative's figures equal run 067's to the last digit.

``bash .ci/run`` passed in a clean clone of commit 23ee103, which adds this
record and the documents' figures to 0b50351, with an empty HOME, from 07:17
to 07:47 (about 1,825 s) beside the ECO run (``=== test: passed``).
