Run 050: make signoff of four revisions in two groups
=====================================================

Release 1.3's ``make signoff`` ran three sign-off runs side by side and came
near 45 of the machine's 47 GB while their DRC decks overlapped, so a fourth
run could not join them. Each run's peak now comes from a sampler beside it
(``flow/memory_peak.py``, the resident memory of the run's process tree every
2 s), and the target runs the four in two groups of two, on 7 threads each
(14 of the machine's 15 cores): the derivative with the metal revision, then
the pin ECO revision with the grade.

``make signoff`` ran in a clean clone of commit ab95df4 beside the locked
limits and exited 0 after 10,501 s (175 min). It rebuilt release 1.1's base
(``layout digest: PASS``, 34 of 34 layers, DEF same), built the metal, ECO,
grade and derivative layouts (8.5 min for all builds), found the metal, ECO
and grade final DEFs and netlists equal to release 1.3's (``release digest:
6 of 6 as in eco/release-1.3.digest``), and gave SIGNOFF PASS on all four.

.. code-block:: none

    sign-off group 1: lanes4 and metal started, logs in build/signoff/*.log
    SIGNOFF PASS alabaster_pcg_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults
    lanes4: peak 15.6 GB resident at 21.7 min, ran 89.5 min
    metal: peak 16.2 GB resident at 7.5 min, ran 81.3 min
    sign-off group 1: 90 min
    sign-off group 2: eco and grade150 started, logs in build/signoff/*.log
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alabaster_pcg_150: 31 passed; not applicable: rebuilt, levels, faults
    eco: peak 16.0 GB resident at 7.1 min, ran 71.1 min
    grade150: peak 16.3 GB resident at 7.4 min, ran 67.5 min
    sign-off group 2: 71 min
    metal own checks: 11 passed, 0 failed
    ECO own checks: 8 passed, 0 failed
    grade own checks: 7 passed, 0 failed
    lanes4 own checks: 7 passed, 0 failed
    make signoff exit 0 after 10501 s
    make signoff: peak 31.9 GB resident at 98.6 min, ran 169.1 min

.. list-table::
   :header-rows: 1

   * - Run
     - Peak resident
     - Time
     - Setup slow / fast
     - Hold slow / fast
   * - derivative (group 1)
     - 15.6 GB
     - 89.5 min
     - +0.153 / +2.883 ns
     - +0.391 / +0.091 ns
   * - metal (group 1)
     - 16.2 GB
     - 81.3 min
     - +0.646 / +2.861 ns
     - +0.371 / +0.066 ns
   * - pin ECO (group 2)
     - 16.0 GB
     - 71.1 min
     - +0.559 / +2.122 ns
     - +0.371 / +0.066 ns
   * - 150 MHz grade (group 2)
     - 16.3 GB
     - 67.5 min
     - +0.417 / +2.262 ns
     - +0.395 / +0.071 ns
   * - whole target, from the first sign-off run to the last own check
     - 31.9 GB
     - 169.1 min
     - 
     - 

Each run peaks early, in the checks that go side by side (LVS, gate-level
runs, mutants, timing), and then spends most of its time in two of the DRC
decks' extra rules, which run on one core each. The two runs of a group
therefore peak together, and the whole target stayed at 31.9 GB, under the
40 GB that the machine allows; two groups of three would have passed it. The
metal, ECO and grade figures are those of release 1.3's runs 038, 026 and
044, since their layouts are unchanged; the derivative's are run 049's.

The first group ran alone. While the second ran, the release runs of the
metal and ECO revisions (run 052, 4 threads, about 12 to 13 GB each) ran one
after the other beside it in its DRC tail, so the second group's time is a
little longer than on a quiet machine; its peak came before them, and the
machine stayed under about 33 GB. Builds took 8.5 minutes and the own checks
about 8.

The release digest was seen to fail once: a clean build of release 1.3 with
the grade's hold margin raised from 0.07 to 0.08 ns in
``flow/grade_150/settings.tcl`` gave ``release digest: FAIL
build/grade150/6_final.def differs`` and the same for its netlist, 4 of 6 as
recorded, and the change was taken out again.

Not done: no grouping of three runs, which the measured peaks (16 GB each,
together in the first minutes) rule out.
