Integration notes
=================

These notes are for the chip's top level. The block is ``alabaster_pcg``,
hardened flat in IHP SG13G2 with three product lanes and eight SRAMs. Its
ports, registers and reset rules are in *Alabaster-PCG interface*.

Revisions
---------

The metal and ECO revisions run at 137 MHz on the three-lane outline. The
metal revision is the base design with the sticky ``STATUS`` bit 9,
``UNCONVERGED`` (below), laid out by the base's flow on the base's outline and
pins. The ECO revision is the pin ECO run on the metal revision. Both share
the RTL with the new bit, the clock tree, the SRAM placement, the power grid
and every pin except those of the output stream.

.. list-table::
   :header-rows: 1

   * - Revision
     - Output stream pins (``m_axis_*``)
     - Stream budgets, west and east
     - Final files
   * - metal
     - middle of the east edge
     - 2.9 ns and 3.3 ns
     - ``build/metal/6_final.*`` (``make metal-gds``)
   * - ECO
     - northern third of the east edge
     - 3.65 ns and 4.0 ns
     - ``build/eco/6_final.*`` (``make eco-gds``)

Take the metal revision on today's pins. It stays the one to use while the
top-level revision that moves the DAC interface block awaits approval. The ECO
revision serves that moved floorplan, in which both stream routes at the top
are longer: its output pins face the DAC interface block's new place, and its
ports meet the larger input and output delays that the longer routes leave.

Speed grade at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``alabaster_pcg_150``, the metal revision's function in a
layout of its own, closed with clk_core at 6.666 ns (``build/grade150/6_final.*``,
``make grade-gds``). Its ports, pin shapes, pin places, pin order and outline
are the base's, as are the metal revision's, so it drops into the same place
at the top level. Its registers, status bits and cycle counts are
the metal revision's, ``UNCONVERGED`` included. Its stream budgets are the
base's, 2.9 ns west and 3.3 ns east outside the block, so it does not fit the
ECO revision's moved output pins or longer routes.

Take the grade where the chip's core clock runs faster than 137 MHz, up to
150 MHz: a step of 6,463 cycles then takes 43.1 us, and the simulation step
can shrink to 45 us (at most 6,750 cycles at 6.666 ns, the grade's locked
goal). Program the first-beat time in cycles as before; 6,400 cycles are
42.7 us at 150 MHz. At 137 MHz take the metal revision, or the ECO revision
once the moved floorplan is approved. The grade's own views and clock
latency are below; its timing model, pin order and abstract replace the
metal revision's one for one.

Every ``make signoff`` builds the base layout (``build/flow/6_final.*``,
``make gds``), because the grade and the low-power revision take its floorplan
and sign-off compares their ports, pins, pin order and outline, and the metal
revision's, with its final DEF. To build an earlier release, check out its
commit (see the README).

.. image:: layout_grade150.png
   :alt: Routed layout of the 150 MHz grade

The picture shows the grade's routed layout of run 066, signed off in run
067, which has the base's outline, SRAM places and pins with a placement and
trees of its own.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``alabaster_pcg_lanes4``, the metal revision's function with
four product lanes and ten SRAMs, at 137 MHz in an outline, pin placement and
layout of its own (``build/lanes4/6_final.*``, ``make lanes4-gds``). Its
registers, status bits and cycle counts are the metal revision's; the
``LANES`` register reads 4. Choose the configuration by the largest model that
the simulator must load:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Capacity, padding included
     - Two-node switches
     - Die
     - Pins
   * - three lanes (metal, ECO, 150 MHz grade, low power)
     - 192 slots of three entries, 576 stored nonzeros
     - 48
     - 2,273.76 x 1,145.34 um, 2.60 mm2
     - the base's
   * - four lanes (derivative)
     - 192 slots of four entries, 768 stored nonzeros
     - 64
     - 2,409.60 x 1,213.38 um, 2.92 mm2
     - its own, on the same edges

A model fits when its entries, with the zero entries that the packing rule
adds, take at most 192 slots (*Alabaster-PCG specification*, section *Matrix
packing*), so a model of exactly 768 nonzeros fits only if it needs no
padding. The derivative is not a drop-in for the three-lane block: its
outline is 136 um wider and 68 um taller, and every pin lies elsewhere. Its
stream and AHB budgets, clocks, resets, scan chains and modes are the base's.
There is no pin ECO revision of the derivative; its floorplan keeps the
150 um east column free and its utilization (52.92% in run 067) leaves the
point that such an ECO would need.

.. list-table:: Derivative's pins (lower left of the die at 0, 0)
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - west, Metal3
     - ``s_axis_*``, ``step_strobe`` (68 pins)
     - y 522.48 to 690.90 um
   * - east, Metal3
     - ``m_axis_*`` (67 pins)
     - y 606.90 to 772.80 um, from the middle of the edge northwards
   * - south, Metal4
     - clocks, resets, scan, AHB-Lite (112 pins)
     - x 1,088.16 to 1,620.96 um, east of the lanes

The pin order file of the derivative's hand-off gives every pin's place.

.. image:: layout_lanes4.png
   :alt: Routed layout of the four-lane derivative

The picture shows the derivative's routed layout of run 066, signed off in
run 067: banks 0 and 1 and store A on the north edge, gathers 0 and 1 and
store B below them, lanes 2 and 3 mirrored on the south side, and the
fenced registers of the lane buses and the ``p`` broadcast (grey) in the
middle row under the lane gap.

Low-power revision
~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``alabaster_pcg_lp``, the metal revision's function with
clock gates by phase, in a layout of its own at 137 MHz
(``build/lowpower/6_final.*``, ``make lowpower-gds``). Its ports, pin shapes,
pin places, pin order and outline are the base's, as for the 150 MHz grade,
and its registers, status bits, stream and AHB budgets, clocks, resets, scan
chains, modes and cycle counts are the metal revision's. On the bench's
workload at the typical corner it drew 32.9 mW in run 057, where the metal
revision drew 52.4 mW in run 054.

Take it in place of the metal revision wherever the chip runs the core clock
at 137 MHz on today's pins and its power matters: it drops into the same
place with the same function and pins. Its timing model, pin order and
abstract replace the metal revision's one for one, but its clock tree is its
own, so balance the top's clock to the latency below. It does not fit the ECO
revision's moved output pins. A later metal-only change of it starts from its
own spare list.

The registers that its gates stop keep their last values while their stage is
idle, so no register of the block may be read through scan or a debug path as
if it were the metal revision's, and every output is the metal revision's only
where *Alabaster-PCG interface* makes it valid (``m_axis_tdata`` and
``hrdata`` outside their valid cycles may differ). In scan mode every gate is
transparent.

.. image:: layout_lowpower.png
   :alt: Routed layout of the low-power revision

The picture shows the revision's routed layout of run 066, which run 067
signed off: the base's SRAM places and pins, with a placement, spare groups
and clock trees of its own.

Status bit of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``UNCONVERGED`` is set at the end of a step whose solve ran and reports no
convergence (``STEP_INFO`` bit 8 at 0, from the iteration limit, no room
before the first beat, a breakdown or an overflow), cleared by writing 1 to
bit 9, and 0 after a core reset. Poll ``STATUS`` as before: a set bit says
that at least one step since the last clear streamed an unconverged solution.
Release 1.1 reads 0 at bit 9. *Alabaster-PCG interface*, section *Registers*,
gives the rules.

Masks
~~~~~

Every revision needs a full mask set. The metal revision is a layout of its
own, and the ECO revision moves 67 buffers of it. Releases 1.2 to 1.5 made
the metal revision in six metal and via masks of release 1.1.

Views
-----

``make handoff`` writes the views of the metal and ECO revisions, the
150 MHz grade, the four-lane derivative and the low-power revision, and
``make handoff-metal``, ``make handoff-eco``, ``make handoff-grade150``,
``make handoff-lanes4``, ``make handoff-lowpower`` or ``make handoff-base``
those of one, into ``build/handoff/metal/``, ``build/handoff/eco/``,
``build/handoff/grade150/``, ``build/handoff/lanes4/``,
``build/handoff/lowpower/`` or ``build/handoff/base/``. The low-power
revision's views are checked against the base's budgets, since it is a
drop-in for the base. They are made from the revision's final files as they
are, and never rerun the flow. When those files are missing, the target stops
and names them. Every view is then checked as the top level reads it (see
*Project checks*, section *Hand-off views*), and ``views.txt`` lists each file
with its size, digest and source, and the clock latency of each model.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``alabaster_pcg.odb``
     - routed database, which only the router reads
   * - ``alabaster_pcg.def``
     - routed DEF
   * - ``alabaster_pcg.gds``
     - GDS, with the kit's cell and SRAM layouts merged in
   * - ``alabaster_pcg.lef``
     - LEF abstract
   * - ``alabaster_pcg.v``
     - netlist, without the fill cells
   * - ``alabaster_pcg_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty model of each corner
   * - ``alabaster_pcg_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``alabaster_pcg_func.sdc``, ``alabaster_pcg_shift.sdc``
     - constraints of each mode
   * - ``alabaster_pcg.pins``
     - pin order
   * - ``alabaster_pcg.spares``
     - spare cells by group

The abstract has a pin for every port, on Metal3 at the west and east edges
and on Metal4 at the south edge, VDD and VSS as TopMetal1 stripes, and
obstructions on Metal1 to TopMetal1 over the block's own shapes. Route over
the block on TopMetal2 only.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cell library
     - SRAM library
     - Sign-off parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C.spef``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C.spef``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - ``fast_1p32V_m40C.spef``

Liberty models
--------------

Each model is one cell, ``alabaster_pcg``, in a library named
``alabaster_pcg_slow``, ``_typ`` or ``_fast``. The router writes it with
``write_timing_model`` in a session of its own, with only that corner's cell
and SRAM libraries loaded, because a session with several corners gives the
fast model the slow corner's delays. The session reads the routed database, the
corner's parasitics below and the functional constraints written for the
hand-off, with one change: the clock ports have no driving cell, so that no
arc carries the delay of a driver. Your top level adds its own.

The models carry the block's clock latency. ``clk_core`` and ``hclk`` each
have a ``min_clock_tree_path`` and a ``max_clock_tree_path`` table, the early
and late delay from the port to the block's registers and SRAMs by the input
transition at the port. Every setup, hold and clock-to-output arc counts from
the clock port, so it includes this delay. Do not add the block's insertion
delay again, and balance the top's clock at the block's clock pins with this
latency in view. Each revision's ``views.txt`` gives the figures of its own
models, for a rising edge at zero input transition. The metal revision's
models, timed on the sign-off parasitics of run 069, give:

.. list-table:: Clock tree delay of the metal revision's models (ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 1.272
     - 1.562
     - 0.687
     - 0.729
   * - typ
     - 0.810
     - 1.020
     - 0.440
     - 0.477
   * - fast
     - 0.555
     - 0.716
     - 0.299
     - 0.330

The ECO revision keeps the metal revision's clock tree: on sign-off's
parasitics of run 069 the project's clock tree check reads the same insertion
and skew on both (1.767 ns and 0.281 ns at slow). Its models of run 069 were
timed on the router's own extraction, since its sign-off run had not written
its report, and read up to 0.087 ns less (``clk_core`` 1.185 to 1.487 ns at
slow, 0.523 to 0.669 ns at fast). Until they are written again from
sign-off's parasitics, balance the ECO revision to the metal revision's
figures above.

The 150 MHz grade has a tree of its own, built on the flow's heavier
slow-corner wires. Its figures, from the models timed on the sign-off
parasitics of run 069, equal to run 067's:

.. list-table:: Clock tree delay of the grade's models (ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 1.273
     - 1.593
     - 0.686
     - 0.720
   * - typ
     - 0.800
     - 1.053
     - 0.442
     - 0.469
   * - fast
     - 0.541
     - 0.741
     - 0.304
     - 0.324

A top level that swaps the grade in for the metal revision must balance its
clock at the block's clock pins to the grade's own figures.

The four-lane derivative's tree is its own too, built on the same calibrated
wire load with ten SRAM clock pins. Its models, timed on the sign-off
parasitics of run 069, equal to run 067's, give:

.. list-table:: Clock tree delay of the four-lane derivative's models (ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 1.394
     - 1.680
     - 0.607
     - 0.672
   * - typ
     - 0.882
     - 1.095
     - 0.388
     - 0.437
   * - fast
     - 0.606
     - 0.764
     - 0.263
     - 0.303

Its clock ports sit on the south edge as in the three-lane block, and its
insertion (at most 1.888 ns at slow on sign-off's parasitics of run 067)
lies well inside the 3.0 ns that four lanes allow.

The low-power revision's tree is its own, with its clock gates and sized
leaf drivers. Its models, timed on the sign-off parasitics of run 067 and
checked against the base's budgets (``handoff views: PASS``), give:

.. list-table:: Clock tree delay of the low-power revision's models (ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 1.448
     - 1.744
     - 0.769
     - 0.845
   * - typ
     - 0.914
     - 1.145
     - 0.492
     - 0.549
   * - fast
     - 0.616
     - 0.801
     - 0.344
     - 0.380

A top level that swaps it in for the metal revision balances its clock to
these figures. Its insertion over every register and SRAM clock pin was at
most 1.945 ns at slow on sign-off's parasitics of run 067, inside the 2.7 ns
of three lanes.

Parasitics
----------

Each corner's SPEF is copied from the revision's sign-off folder
(``build/signoff/alabaster_pcg_metal/parasitics/`` for the metal revision,
``build/signoff/alabaster_pcg_eco/parasitics/`` for the ECO,
``build/signoff/alabaster_pcg_150/parasitics/`` for the grade,
``build/signoff/alabaster_pcg_lanes4/parasitics/`` for the derivative,
``build/signoff/alabaster_pcg_lp/parasitics/`` for the low-power revision and
``build/signoff/alabaster_pcg/parasitics/`` for the base) when that
sign-off's report names the digest of the revision's final DEF. Sign-off
scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
fast corner. Otherwise the router extracts the parasitics from the routed
database with the flow's rules, which have a single nominal set, so the three
files are alike. ``views.txt`` says which of the two each file is, and the
models are timed on the same files.

Constraints
-----------

``alabaster_pcg_func.sdc`` and ``alabaster_pcg_shift.sdc`` are the project's
constraints of each mode, read by the router on the routed layout with the
clocks propagated at all three corners and written out flat with
``write_sdc``. They hold no variables and source no file, and they load alone
on the netlist at any corner, because their driving cells name no library. The
ECO revision's are read with its own stream budgets. The port budgets count
from the mean clock arrival at the block's registers, so each port delay names
as ``-reference_pin`` the register clock pin nearest that mean at every corner.

Pin order
---------

``alabaster_pcg.pins`` lists every signal port exactly once, edge by edge. A
line that starts with ``#`` is a comment. Every other line has six fields
separated by spaces, for example
``east 0 Metal3 2259.480 568.680 m_axis_tdata[0]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - edge
     - ``west``, ``east``, ``south`` or ``north``, the die edge nearest the pin
   * - order
     - place along the edge from 0, south to north on the west and east
       edges, west to east on the south and north edges
   * - layer
     - metal layer of the pin
   * - x, y
     - centre of the pin shape in um from the die's lower-left corner
   * - pin
     - port name, one bit a line

The supplies are not listed, since they are TopMetal1 stripes over the whole
block (see the LEF abstract).

Spare cells
-----------

Each revision holds groups of spare cells for a change made in the metal and
via layers alone, placed by its flow, and every spare is free. The ECO
revision keeps every group where the metal revision has it. Each group has two
scan flops, two NAND2, two NOR2, an AND2, an OR2, two inverters, a buffer, a
MUX2, an XNOR2, an AOI21, an OAI21 and its tie cells, and one group near the
bus interface has two more flops on the hclk tree. Every flop of the block
lies within 200 um (Manhattan) of a group's centre. The cells, their
connections and the reason for their sizes are given in *Alabaster-PCG
specification*, section *Floorplan*.

Every spare gate has its inputs tied low and its output open. A spare flop has
D tied low, its reset tied inactive and its clock on an ungated leaf of its
clock's tree, and it sits in a scan chain, so a change that uses one needs no
edit of the tree or the chains. Find the cells by name: they are
``spare_gNN_KIND_K``, and the tie nets ``spare_gNN_low_K`` and
``spare_gNN_high_K``. The spare gates and tie cells are kept out of every
repair by the flow, so they keep their size and connections.

A metal-only change starts from the revision's routed layout and its spare
list.

``alabaster_pcg.spares`` lists every spare cell on the routed layout. A line
that starts with ``#`` is a comment, the next line is the header, and every
other line has eight fields separated by tabs, for example
``g00	55.78	894.91	spare_g00_a21oi_0	sg13g2_a21oi_2	-	61.44	893.97``.
The list of a layout that a metal-only change has used has a ninth field,
``use``.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - group
     - group name, ``g00`` onwards
   * - group_x_um, group_y_um
     - centre of the group, the mean of its cells' centres, in um
   * - cell
     - instance name
   * - master
     - library cell
   * - clock
     - ``clk_core`` or ``hclk`` for a flop, ``-`` for any other cell
   * - x_um, y_um
     - centre of the cell in um from the die's lower-left corner
   * - use
     - only after a metal-only change: ``used`` for a spare that the change
       takes, ``free`` for one still tied

Placement at the top
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - west, middle
     - ``step_strobe``, ``s_axis_*``
     - switch-model block
   * - east, middle (metal revision); northern third (ECO revision)
     - ``m_axis_*``
     - DAC interface block
   * - south, east of the lanes
     - AHB-Lite, ``clk_core``, ``hclk``, resets, scan
     - fabric, clock and test controllers

The block's supplies are on TopMetal1 stripes. TopMetal2 is free for the top
level, which joins the block from TopMetal2. Signals use Metal1 to Metal5
inside the block. The top level's own static IR drop adds to the block's, and
the block keeps its share within 3% of the supply.

Clocks and resets
-----------------

``clk_core`` runs at 137 MHz (7.299 ns) and ``hclk`` at 80 MHz (12.5 ns); they
are asynchronous. The block's stream and AHB budgets count from the mean clock
arrival at the block's registers, so the top must balance its own clock to
that mean, which the block's Liberty models give as the clock pins' latency.
Each reset must be held low for at least four hclk cycles with both clocks
running. ``rst_core_n`` is released synchronously inside the block;
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires.
The hand-off constraints therefore give ``hresetn`` the AHB input delay of
5.6 ns against ``hclk``, so that your timing checks its release at the AHB
slave's registers by recovery and removal. Its path into the bus reset
synchronizer, and every path from ``rst_core_n``, are bounded like a clock
crossing instead, because only a synchronizer takes them.

Test
----

In scan shift both clocks run at 25 MHz with ``scan_mode`` and ``scan_en``
high. Chains 0 to 6 run from ``scan_in[i]`` to ``scan_out[i]`` on clk_core
registers, and chain 7 on hclk registers. The chains are stitched by location
and their lengths are written by the flow into
``build/flow/3_2_stitch.json``.
