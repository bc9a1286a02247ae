Run 020: the output-stream pin ECO on the routed base
=====================================================

The ECO stage (``eco/eco.tcl``, ``make eco``) moves the 67 ``m_axis_*`` pins
into the northern third of the east edge and times the stream ports against
the ECO revision's budgets of 3.65 ns west and 4.0 ns east. It was run with 4
threads on copies of three successive base layouts, each in about 30 s:

=========== ================= =============== =================================
Base        Die (um)          Standard cells  Where
=========== ================= =============== =================================
older plan  2088.00 x 1050.84 49,266          ``build/eco-dev/eco``
first new   2259.84 x 1137.78 48,595          ``build/eco-dev/eco2``
current     2261.76 x 1137.78 49,168          ``build/eco`` (signed-off pieces)
=========== ================= =============== =================================

Boundary paths
--------------

On every base the output ports had over 2 ns of setup slack at the slow
corner and ``m_axis_tready`` 0.69 to 0.96 ns, so the extra 267 to 297 um of
Metal3 to the new pins (estimated at 0.25 ns behind a one-times buffer) could
be bought by moving the buffer on each port net to its new pin. No register
moved. The stream registers clocked within 0.045 ns of the mean arrival on
all three bases.

First attempt
-------------

The first version repaired on placement estimates right after the move.
Those estimates read the whole die up to 0.75 ns worse than the extracted
wires, so ``repair_design`` and ``repair_timing`` worked on nets far from the
stream ports, and the timing repair also moved cells:

.. code-block:: none

    eco: removed 41751 fill cells at 7630 repaired cells
    Error: eco.tcl, 160 eco: 7718 cells touched, over the 1477 allowed

A fill margin of 2 um around the new buffer places also left too little room,
and the legalizer moved 24 buffers up to 170 um away (DPL-9537). The stage now
clears 5 um of fill, routes the moved nets, extracts, and only then repairs,
with size and buffer moves alone and the clock tree marked ``dont_touch``.
On each base that repair found nothing to do.

Results on the current base
---------------------------

``make eco`` moved 67 cells (the buffers on the port nets), added and
resized none, and rerouted 125 nets; global routing inserted 12 antenna
jumpers on the lengthened nets and detailed routing ended with no marker.

.. code-block:: none

    base standard cells: 49168, 3% allowance: 1475
    cells added: 0, moved: 67, resized: 0, removed: 0
    cells touched: 67 (0.14 %)

Worst stream-port slack in ns, from the stage's own extraction
(``6_eco_base.rpt`` and ``6_eco_final.rpt``):

================== ============ ============ ============ ============
Ports              Setup, slow  Setup, fast  Hold, slow   Hold, fast
================== ============ ============ ============ ============
west, base         0.355        2.127        0.392        0.121
west, ECO          0.355        2.127        0.392        0.121
east, base         0.693        2.081        0.349        0.097
east, ECO          0.555        2.024        0.501        0.170
================== ============ ============ ============ ============

The longer route cost ``m_axis_tready`` 0.14 ns and the outputs 0.18 to
0.73 ns, the most on the sign-extension bits of ``beat[23]``. The worst
output path kept 1.36 ns. On the first new base the figures were 0.697 west
and 0.669 east at the slow corner after the ECO, with 67 cells moved.

``signoff run signoff/alabaster_pcg_eco.toml --only frozen,timing`` on the
current ECO layout:

.. code-block:: none

    PASS  slack        39 of 39 items passed, 82 s
    PASS  frozen       9 of 9 items passed, 87 s
            note: pins: frozen.except allows 67 changes
    PASS  clocks       16 of 16 items passed, 145 s
    PASS  sdc          21 of 21 items passed, 145 s
    figures: period_ns=7.299 setup_slack_ns=0.33112 hold_slack_ns=0.055313

Sign-off reads the worst stream paths at the slow corner as 0.331 ns on
``s_axis_tvalid`` and 0.610 ns on ``m_axis_tready``, and 2.122 ns on
``m_axis_tready`` at the fast corner. The frozen figures were
``cells_added`` 0, ``cells_resized`` 0, ``cells_moved`` 67 and
``nets_rerouted`` 125. On the first new base ``--only bench,frozen,goals``
passed all ten goals, with ``eco_touched_cells`` 67 and the step, first-beat
and iteration cycles at 6,463, 6,400 and 608.

``make eco-equivalence`` proved the ECO netlist equal to the RTL on both new
bases, in 28 s and 9 s. ``make eco-own-checks``, with the SPEF of the first new
base's ``--only frozen,timing`` run, passed all seven checks (frozen parts,
step latency over 640 beats, utilization 52.46%, scan shift, four-state check
and clock tree). Run with a missing ECO folder, it failed six of seven.

What failed or was not run
--------------------------

On the older plan the equivalence check ended inconclusive after 8 minutes:
that base had been synthesized before commit 92e45ab changed the vector unit,
and the points that differed were that unit's ``hold_b`` registers. Also on
that base only, detailed routing moved three clock leaf nets aside for the
new buffers at the core edge; their cells, places and sinks stayed the same.
The whole sign-off, DRC and LVS of the ECO GDS, and the own checks on the
current base were not run. The ECO's cell-budget goal holds the current
base's count, and must follow it when the base changes.
