Run 065: make signoff of the five revisions on the new sources
================================================================

``make signoff`` ran in a clean clone of commit aab9476 beside the locked
limits, with ``build`` a link to an empty folder. It built the base, metal,
ECO, grade, four-lane and low-power layouts, then started the five sign-offs
on 7 threads each, longest first, each once the last had run 12 minutes and
20 GB were available, and ran the own checks of each. It exited 2 after
16,008 s (267 min)::

    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL alabaster_pcg_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults
    metal own checks: 8 passed, 0 failed
    ECO own checks: 8 passed, 0 failed
    grade own checks: 7 passed, 0 failed
    lanes4 own checks: 7 passed, 0 failed
    lowpower own checks: 7 passed, 0 failed
    make signoff: peak 45.8 GB resident at 33.3 min, ran 256.4 min

The metal revision's ``record`` check failed with ``1 recorded figures were
not measured: metal_cells_touched``. The row belonged to a goal of the
spare-cell metal revision that this release's limits dropped, and the record
runs of run 063 replace only the rows that they measure. Commit fb297ed
removes it; a run of the metal revision with bench, size, placement, routing,
slack, exceptions, constrained, power, goals and record then passed
``record`` (20 of 20). The metal revision's whole sign-off was not run again
in this session, so release 1.6 is not signed off as a whole.

.. list-table::
   :header-rows: 1

   * - Run
     - Peak, time
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Power (mW)
   * - four lanes
     - 16.1 GB, 115.5 min
     - +0.624 / +2.923
     - +0.386 / +0.083
     - 55.52
   * - 150 MHz grade
     - 16.2 GB, 111.1 min
     - +0.353 / +2.234
     - +0.400 / +0.086
     - 57.04
   * - low power
     - 16.3 GB, 115.1 min
     - +0.621 / +2.893
     - +0.377 / +0.088
     - 32.91
   * - metal
     - 16.7 GB, 105.3 min
     - +0.587 / +2.935
     - +0.351 / +0.062
     - 52.39
   * - ECO
     - 16.3 GB, 120.5 min
     - +0.222 / +2.185
     - +0.351 / +0.062
     - 52.39

Each run held about 13 GB through its DRC decks, which run side by side, so
three runs were active at once and the target peaked at 45.8 GB, over the
40 GB that the machine allows. A 16 GB swap file was added to the machine
while memory stood within 5 GB of its end; none of it was used. The queue's
bound is now 30 GB of available memory, which keeps two runs at a time.

``make handoff`` wrote and checked the views of the grade, the derivative and
the low-power revision (``handoff views: PASS`` for each); the metal and ECO
revisions' views were not written in this session.
