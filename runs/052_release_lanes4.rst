Run 052: release runs of the four revisions and their hand-off views
====================================================================

``signoff run CONFIG --release -j 4`` ran on each of the four revisions in the
clean clone of commit ab95df4 where ``make signoff`` had built them (run
050), one at a time, each with its own output folder. A release run compares
the lock and the record and skips nothing that may be open. All four passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Time
     - Peak resident
   * - four-lane derivative
     - SIGNOFF PASS, 30 passed
     - 1,122 s
     - 10.8 GB
   * - metal
     - SIGNOFF PASS, 31 passed
     - 948 s
     - 11.8 GB
   * - pin ECO
     - SIGNOFF PASS, 31 passed
     - 932 s
     - 13.1 GB
   * - 150 MHz grade
     - SIGNOFF PASS, 31 passed
     - 1,024 s
     - 13.9 GB

The derivative's release run ran in the DRC tail of the first sign-off group,
and the metal, ECO and grade ones in that of the second group and after it.

``make handoff`` in the same clone (79 s) wrote and checked the views of the
metal, ECO, grade and derivative revisions, each with sign-off's parasitics
of its own final DEF: ``handoff views: PASS (0 faults)`` for all four. The
clock tree delay of the derivative's models, for a rising edge at zero input
transition, in ns:

.. code-block:: none

    corner clock       early    late
    slow   clk_core    1.428   1.690
    slow   hclk        0.757   0.802
    typ    clk_core    0.907   1.112
    typ    hclk        0.482   0.521
    fast   clk_core    0.624   0.790
    fast   hclk        0.336   0.361

The metal, ECO and grade models gave the figures of release 1.3 (run 019).
