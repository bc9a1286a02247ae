Run 053: one clock definition and the base's own checks
=======================================================

Two findings of release 1.3's review were mended, each accepted only because
no released layout moved.

The grade's functional constraints read the base's and then defined clk_core
again at 6.666 ns, which every timing run of the grade reported as a clock
redefinition (STA-9735), and the base's crossing bounds stood until the grade
set them again. Now ``constraints/alabaster_pcg_func.sdc`` takes the core
period from ``func_core_period``, 7.299 ns unless it is set, and derives the
crossing bound and the scan ports' functional budget (a quarter of the period
rounded down to 50 ps: 1.8 ns, and 1.65 ns at 6.666 ns) from it; the grade's
file sets 6.666 ns and sources the base's. The variable has a name of its
own because shift mode sets ``core_period`` to 40 ns and the router keeps SDC
variables between reads in one session. Commit aad78b9.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - STA-9735 in the grade's stage logs
     - once in each of 8 stages
     - none
   * - Base placed digest, release 1.1 layout digest
     - PASS
     - PASS
   * - Metal, ECO and grade final DEFs and netlists (``eco/release-1.3.digest``)
     - same
     - same, and every report, JSON and text file of the four builds equal
       but for run times
   * - Constraints as sign-off applies them (base and grade, both modes,
       three corners)
     - 
     - byte for byte the same
   * - Grade's sign-off ``exceptions`` and ``excepted_endpoints``
     - 13 and 1,983
     - 10 and 1,856, since the three repeated bounds are no longer counted
       twice; renewed in ``runs/signoff.csv`` (commit ab1a3b0)

Synthesis reads the files with its own reader: 6.666 ns, a crossing bound of
6.666 ns and a scan budget of 1.65 ns for the grade, 7.299, 7.299 and 1.8 ns
for the base. The derivative, which reads the base's functional constraints,
rebuilt after the change with its final DEF and netlist byte for byte those
of run 048.

``make own-checks``, the base's own checks, failed its clock tree check
unless a whole base sign-off had left its parasitics in
``build/signoff/alabaster_pcg``. The target now first runs sign-off's
parasitics check alone on the base's final layout into a folder of its own
(``build/signoff/alabaster_pcg_parasitics``, since every run empties its
folder), and the clock tree check reads those files, as the other revisions'
checks read their sign-off's. Those SPEF files equal, but for the date line,
those of a whole base sign-off of the same DEF. In a clone with an empty build
folder ``make own-checks`` gave 7 passed, 0 failed in 286 s (the clock tree
check had failed there before), and 85 s when repeated. Commit 358d9bf.
``make base-signoff`` repeats the short extraction after its whole run, about
80 s.
