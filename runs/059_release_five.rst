Run 059: release runs of the five revisions and their hand-off views
====================================================================

``signoff run CONFIG --release -j 4`` ran on each of the five revisions in
the clean clone of commit d209da1 where ``make signoff`` had built them
(run 057), one at a time, each with its own output folder. A release run
compares the lock and the record and skips nothing that may be open; on a
block of over 10,000 cells it leaves out the DRC decks' extra rules, which
the whole runs of run 057 made. All five passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Time
     - Peak resident
   * - low power
     - SIGNOFF PASS, 31 passed
     - 1,388 s
     - 13.0 GB
   * - four-lane derivative
     - SIGNOFF PASS, 30 passed
     - 1,512 s
     - 12.2 GB
   * - pin ECO
     - SIGNOFF PASS, 31 passed
     - 1,350 s
     - 11.3 GB
   * - metal
     - SIGNOFF PASS, 31 passed
     - 1,462 s
     - 12.0 GB
   * - 150 MHz grade
     - SIGNOFF PASS, 31 passed
     - 1,489 s
     - 11.7 GB

The release runs ran beside the sign-off queue of run 057. A small script
started each one only when the machine had at least 24 GB available and the
youngest of the queue's runs was past its first 1,000 s, in which each
peaks, so that no release run met a queued run's peak. The low-power and
derivative runs went beside the ECO and metal runs' DRC decks, and the
others beside the grade's.

``make handoff`` in the same clone (171 s) wrote and checked the views of
all five revisions (``handoff views: PASS (0 faults)`` for each); the
low-power revision's were checked against the base's budgets, since it is a
drop-in for the base. It ran while the grade's sign-off was still running,
so the grade's views took parasitics that the router extracted rather than
sign-off's, and its models then gave clk_core 1.493 to 1.798 ns at slow
instead of release 1.3's 1.533 to 1.853 ns. Once the grade's sign-off had ended, ``make
handoff-grade150`` wrote its views again from sign-off's parasitics
(``handoff views: PASS (0 faults)``), and its models gave release 1.3's
figures (clk_core 1.533 to 1.853 ns at slow). The metal, ECO and derivative
models gave the figures of their releases.

The low-power revision's models give, for a rising edge at zero input
transition, in ns:

.. code-block:: none

    corner clock       early    late
    slow   clk_core    1.450   1.741
    slow   hclk        0.696   0.737
    typ    clk_core    0.919   1.113
    typ    hclk        0.443   0.480
    fast   clk_core    0.627   0.769
    fast   hclk        0.308   0.333
