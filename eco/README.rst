ECO revision
============

The ECO revision of ``alabaster_pcg`` moves the output stream's pins
(``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``)
from the middle of the east edge into its northern third, and meets the
tighter stream budgets of that revision: 3.65 ns on ``s_axis_*`` and
``step_strobe``, 4.0 ns on ``m_axis_*``. The RTL, the constraints and the
layout scripts of the base revision stay as they are. The ECO is a script that
works on a copy of a routed database, so ``make`` rebuilds every revision from
one checkout.

The ECO starts from the metal revision (*Metal revision*), the base
design with the ``UNCONVERGED`` status bit in a layout of its own, which the
base's flow builds in ``build/metal`` on the base's outline and pins. Its
start, its synthesis netlist and stages, its frozen table, its equivalence and
its latency check point at the metal revision, and its RTL is the metal
revision's patched copy, which the pin stage does not change. Releases 1.0
and 1.1 ran the same stage on the base revision, and releases 1.2 to 1.5 on
the metal revision made from release 1.1's spare cells.

Building it
-----------

The targets are in ``eco/eco.mk``, which the ``Makefile`` includes. ``make eco``
builds the metal revision first if its inputs have changed.

========================= ================================================================
Target                    Result
========================= ================================================================
``make eco``              ``build/eco/6_final.odb``, ``.def`` and ``.v``, with the reports
                          ``6_eco_base.rpt``, ``6_eco_moved.rpt``, ``6_eco_final.rpt`` and
                          ``6_final.summary``
``make eco-gds``          ``build/eco/6_final.gds``, merged as for the base revision
``make eco-equivalence``  the ECO netlist against the RTL, in ``build/eco/equivalence``
``make eco-signoff``      ``signoff/alabaster_pcg_eco.toml`` into
                          ``build/signoff/alabaster_pcg_eco``, then ``make eco-own-checks``
``make eco-own-checks``   the frozen-part and step-latency checks against the metal
                          revision, and the utilization, spare, scan shift, four-state and
                          clock tree checks on the ECO's files
========================= ================================================================

``make eco`` first copies the metal revision's ``6_final.odb``, ``.def``,
``.v``, its spare list, its synthesis netlist and its synthesis stages into
``build/eco/base/``. The ECO reads only that copy, and sign-off compares the
ECO with it. The files in ``build/eco/`` carry the same names as the base
revision's in ``build/flow/``, so that the hand-off and the checks can point
at either folder.

What the stage does
-------------------

``eco/eco.tcl`` runs in the router, in one session, with both modes timed at
both corners against the ECO budgets:

#. It times the base copy on extracted wires and writes the stream ports'
   slacks to ``6_eco_base.rpt``.
#. It opens an incremental global routing session and places the 67 east
   pins in the base order, on Metal3 at the base pitch of 2.52 um, centred on
   five sixths of the die height. The stage stops if the row of pins does not
   fit in the northern third.
#. It moves the buffer on each port net to the core's east edge, in the row
   of its new pin, and removes the fill at the new places. Every other cell is
   set ``LOCKED`` for ``detailed_placement`` and back to ``PLACED`` after it.
#. It destroys the wires of every net on a moved cell or pin, closes the
   incremental session and routes in detail. It then extracts the wires and
   writes ``6_eco_moved.rpt``.
#. It runs ``repair_design`` and a setup repair that only sizes and buffers,
   in a second incremental session. Only the moved buffers' nets and the
   cells on them are open to the repair: every other net and cell, the clock
   tree and the spare cells among them, is marked ``dont_touch`` for it.
   Otherwise the repair also buffers nets that run beside the new routes
   against crosstalk, which no limit asks for, and shifts cells to make room.
   Any cell that it adds or resizes is legalized and its nets are routed
   again in the same way.
#. It fills the gaps, checks routing, antennas, placement and supplies,
   writes the views and the spare list ``6_final.spares.txt``, extracts again
   and writes ``6_final.rpt``, ``6_final.clock.rpt``, ``6_eco_final.rpt`` and
   ``6_final.summary``.

The metal revision's spare cells lie outside the part of the east column that
the ECO uses, so the stage moves none of them, and ``make eco-own-checks``
runs the spare check on the ECO's final layout as well. The ``dont_touch``
and the list in ``eco/eco.tcl`` and that check in ``eco/eco.mk`` are the
only changes that the spares brought to the ECO.

The stage fails on a router marker, an antenna or wiring fault, or more
touched cells than 3% of the start's standard cells.

Boundary paths
--------------

Port budgets count from the mean clock arrival at the core registers, so each
path has, at the slow corner, the period less the budget and the 0.22 ns setup
uncertainty, with every cell and wire delay derated by 5%:

================================ ============================================
Path                             Time from the mean arrival, slow corner
================================ ============================================
Register to ``m_axis_*`` output  7.299 - 4.0 - 0.22 = 3.079 ns
``m_axis_tready`` to registers   7.299 - 4.0 - 0.22 = 3.079 ns, less setup
``s_axis_*``, ``step_strobe``    7.299 - 3.65 - 0.22 = 3.429 ns, less setup
================================ ============================================

On the base layout of run 020 the stream registers clocked between 0.030 ns
before and 0.028 ns after the mean arrival, so their offset cost at most
0.03 ns. The worst output path left 2.04 ns of its 3.079 ns,
``m_axis_tready`` 0.69 ns and ``s_axis_tvalid`` 0.36 ns.

Moving the pins north lengthens each output net by about 297 um. On Metal3
(1.54 ohm/um and 0.183 fF/um in the platform's values) that is 457 ohm and
54 fF. The wire's own delay is about 12 ps, and a one-times buffer driving the
extra load adds about 0.25 ns at the slow corner. Run 020's routed layout
showed 0.14 ns on ``m_axis_tready`` and 0.18 to 0.73 ns on the outputs, the
most on the sign-extension bits, whose register drives nine port buffers.
Against 2.04 ns of slack on the worst output path and 0.69 ns on
``m_axis_tready``, buffering is enough and the output registers stay where
they are. The buffers already on the port nets move to the new pins, which
keeps the top level's load at the port short. A register would have to move
only if a path lost its whole slack, about three times what the longer route
costs on the sign-extension bits. Hold improves, since the longer route only
adds delay. The west ports and their cells are not touched.

The figures below are those of run 020, measured on the base layout with the
2261.76 x 1137.78 um die, in the flow's own extraction (``6_eco_base.rpt`` and
``6_eco_final.rpt``, worst slack in ns).

================== ============ ============ ============ ============
Ports              Setup, slow  Setup, fast  Hold, slow   Hold, fast
================== ============ ============ ============ ============
west, base         0.355        2.127        0.392        0.121
west, ECO          0.355        2.127        0.392        0.121
east, base         0.693        2.081        0.349        0.097
east, ECO          0.555        2.024        0.501        0.170
================== ============ ============ ============ ============

Cell budget
-----------

The ECO may add, resize or move at most 3% of its start's standard cells
without fill. The goal in ``signoff/alabaster_pcg_eco.limits.toml`` takes the
start's count from the ECO's own placed cells, less those that it added and
plus those that it removed, so the bar follows the start. In run 020, on a
base of 49,168 cells (at most 1,475), the stage moved 67 (the buffer on each
port net), added none and resized none, which is 0.14%, and the repair round
found nothing to do. In run 066, on the metal revision's layout of 50,415
cells (at most 1,512), it again moved the 67 port buffers and nothing else
(0.13%).

Sign-off
--------

``signoff/alabaster_pcg_eco.toml`` has the base configuration's settings, with
the files in ``build/eco/``. It includes ``signoff/alabaster_pcg_eco.limits.toml``
ahead of the locked limits, so that the ECO's stream budgets bind first in
both modes, and both modes set ``STREAM_BUDGET`` to ``eco`` for the SDC. The
ECO's own goals hold the sum of ``cells_added``, ``cells_resized`` and
``cells_moved`` to the budget above, and the bench's step, first-beat and
iteration cycles to the base revision's recorded figures. Its ``design`` is the
metal revision's patched copy, ``build/metal/src/design.json``, and its
``files.synth`` the metal revision's synthesis netlist, copied to
``build/eco/base/1_synth.v``.

The ``[frozen]`` table compares the final layout with ``build/eco/base/6_final.def``.
It keeps the ports, the clock tree, the logic, the outline, the pins and
their order along each edge, and the TopMetal1 straps of the power grid with
their vias. The ``m_axis_*`` pins are excepted, since the ECO moves them.
