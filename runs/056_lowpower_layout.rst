Run 056: the low-power revision's layout, its scan_mode slew and its record
===========================================================================

``make POWER=low gds`` builds the revision in ``build/lowpower`` from a fresh
copy of ``rtl/`` with the locked patch and then ``lowpower/clock_gating.patch``,
on the base's outline, rows, pins, SRAM places and power grid
(``flow/low_power/floorplan.tcl``). Every stage reads the revision's settings
after the shared ones: the via resistance and slow-corner capacitance
calibrated for the 150 MHz grade, a hold margin of 0.07 ns, and the leaf
sizing after the clock tree stage. The whole flow takes about five minutes
on 8 threads, and two builds from the same commit gave byte-equal final DEFs.

First layout
------------

Synthesis gave 40,362 cells and 653,015 um2 (the metal revision 40,400), so
the clock gates cost less than the load multiplexers that they replace.
Placement reached 50.43% and the clock tree 51.61%. Leaf sizing found 933 leaf
drivers among 1,183 clock buffers and resized 479 of them from ``buf_8`` to
``buf_4`` and 19 to ``buf_2`` (4,687 um2 removed), where the load allowed it
and no sink arrived later than the latest sink of its clock before sizing.
It stopped at 51.43% after the tree, with 52.21% routed by its estimate,
above the band's floor::

    leaf sizing: utilization 50.43% at placement, 51.61% after the tree, 52.40% routed by estimate
    leaf sizing: 4686.6 um2 removed, utilization 51.43% after sizing, 52.21% routed by estimate
    leaf sizing: clk_core arrives 1.686 to 1.904 ns (skew 0.218) before sizing, 1.676 to 1.904 ns (skew 0.228) after

A first whole sign-off of that layout failed on one check, electrical (17 of
19 items). Six clock-gate test pins (``SCE``) sat on one ``buf_1`` of the
``scan_mode`` tree (``rebuffer9``) with a 2.58 ns transition at the slow
corner against the Liberty limit of 2.507 ns. The run was stopped in its DRC
decks, so DRC was not read. Every other check that had ended passed, LVS,
mutants (26 of 30 and 19 of 20), the bench, gate-level runs, power and
``frozen`` included.

Cause and fix
-------------

``scan_mode`` is held by case analysis in both modes, so its tree is untimed,
and the setup repair after the tree sized one of its buffers down to
``buf_1``. The base has no load of that kind on ``scan_mode``. The revision's
settings now set ``case_port_slew_margin``, and ``repair_setup_and_hold`` in
``flow/common.tcl`` then keeps the setup repair off the ``scan_mode`` and
``scan_en`` buffer trees and repairs their slew afterwards with 20% in hand.
The released layouts do not set the switch, and their final DEFs and
netlists stay equal to their digests (``make release-digest`` in run 057).

Routed layout
-------------

.. code-block:: none

    standard cells: 50804, 857744.9 um2
    macros: 483292.1 um2
    utilization: 52.63 %
    router markers: 0
    antenna violations: 0

The record run (``signoff run signoff/alabaster_pcg_lp.toml --only
bench,size,placement,routing,slack,exceptions,constrained,power,goals
--record -j 8``, 192 s, layout of commit ab36627) passed all nine checks and
wrote the revision's 19 main figures to ``runs/signoff.csv``::

    figures: bench_lanes=3 bench_iteration_cycles=608 bench_first_beat_cycles=6400 bench_step_cycles=6463
    bench_cycles=68113 synth_cells=40362 die_area_um2=2.6042e+06 core_area_um2=2.5481e+06
    cell_area_um2=8.5774e+05 wire_length_um=2.8326e+06 power_mw=32.942 period_ns=7.299
    setup_slack_ns=0.66706 hold_slack_ns=0.08864 timed_endpoints=30316 exceptions=10

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision (run 038)
     - Low-power revision
   * - Power on the workload, typical corner
     - 52.408 mW
     - 32.942 mW
   * - Setup slack, slow
     - +0.646 ns
     - +0.667 ns
   * - Hold slack, worst corner
     - +0.066 ns
     - +0.089 ns
   * - Synthesized cells
     - 40,400
     - 40,362
   * - Routed cells and area
     - 49,807, 854,795 um2
     - 50,804, 857,745 um2
   * - Routed utilization
     - 52.51%
     - 52.63%
   * - Wire length
     - 2.797 m
     - 2.833 m
   * - Timed endpoints
     - 30,314
     - 30,316

The first lever, clock gating by phase with the leaves sized, gave 32.94 mW
against the 44.5 mW goal, so no second lever was tried. The SRAM input delay
cells were left to the flow's hold repair, as in the base, and the clock tree
check of run 057 counts them for each SRAM.
