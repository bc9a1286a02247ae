Integration notes
=================

These notes are for the chip's top level. The block is ``alabaster_pcg``,
hardened flat in IHP SG13G2 with three product lanes and eight SRAMs. Its
ports, registers and reset rules are in *Alabaster-PCG interface*.

Views
-----

``make handoff`` builds the hand-off views of the base revision into
``build/handoff/`` from a clean checkout: the routed DEF, GDS, LEF abstract,
Liberty models at the slow, typical and fast corners (each written in a
session of its own), the netlist, the SPEF of each corner from the sign-off
extraction, the SDC of each mode, and the pin order by edge
(``alabaster_pcg.pins``). The ECO revision, which moves the output stream's
pins to the northern third of the east edge, is not built yet. Whether the
views of a given commit are signed off is in the README.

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
   * - east, middle (base revision); northern third (ECO revision)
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
that mean, which the block's Liberty model gives as the clock pin's latency.
Each reset must be held low for at least four hclk cycles with both clocks
running.

Test
----

In scan shift both clocks run at 25 MHz with ``scan_mode`` and ``scan_en``
high. Chains 0 to 6 run from ``scan_in[i]`` to ``scan_out[i]`` on clk_core
registers, and chain 7 on hclk registers. The chains are stitched by location
and their lengths are written by the flow into
``build/flow/3_2_stitch.json``.
