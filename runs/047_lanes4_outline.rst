Run 047: the four-lane derivative's first placement and outline
================================================================

The derivative's source is a copy of its own (``make lanes4-source``): the
locked patch applied to a fresh copy of ``rtl/``, the model and the bench in
``build/lanes4/src``, with the top's ``LANES`` default set to 4 there. Its diff
against the metal revision's copy (``make lanes4-source-diff``) is one line::

    diff -r build/metal/src/rtl/alabaster_pcg.sv build/lanes4/src/rtl/alabaster_pcg.sv
    4c4
    <   parameter int LANES = 3
    ---
    >   parameter int LANES = 4

Synthesis of that copy gives 43,673 cells and 704,769 um2 of standard cells
with ten SRAMs of 582,269 um2 (three lanes: 40,392 cells, 653,418 um2). The
first floorplan sized the core from synthesis by the base's growth of 1.283
and 50 planned spare groups: 2,388.96 x 1,198.26 um. Its first placement
(commit 87ad0e9's flow with the synthesis-sized core) placed 50,504 cells and
869,074 um2 of standard cells, spares included (55 groups, 17,694 um2), with
+0.297 ns of setup at ideal clocks.

Outline
-------

The release 1.1 base grew from 806,365 um2 placed to 854,795 um2 routed (a
ratio of 1.060), so the derivative's routed block holds about
869,074 x 1.060 = 921,218 um2 of standard cells and 582,269 um2 of SRAMs. At
52.5% that is a core of 2,863,785 um2, which rounds to whole rows and sites as
2,390.40 x 1,198.26 um (2,864,321 um2, aspect 1.995:1). With the base's core
margins the die is 2,409.60 x 1,213.38 um, 2.924 mm2, inside the locked window
of 2.75 to 3.06 mm2. The figure is set in ``flow/lanes4/settings.tcl``
(``placed_cell_area``), and the placement on the new outline placed 868,287
um2 (50,529 cells, 52 spare groups), within 0.1% of the one that sized it.

Channels and gaps
-----------------

``flow/lanes4/floorplan.tcl`` gives each cell of the synthesized netlist a
unit (registers by path, the other gates by the nearest register along the
nets), grows each unit's area by the routed-to-synthesized ratio (1.307) and
counts the nets between units. A lane channel must hold its lane's routed
cells at 70% beside a 416.6 um bank, and the nets that leave the lane, each
running half the channel on Metal3 and Metal5 at half their tracks. A gap must
carry the nets that pass it to the middle row on Metal2 and Metal4 at 45% of
their tracks, plus two 20 um halos: half of each west lane's nets to the tree,
input unit and sequencer in the west gap, the other halves of both columns in
the lane gap, and the east lanes' other halves with half of the vector unit's
nets to the middle row in the vector gap (the rest pass east of store B, in
the free east column).

.. list-table::
   :header-rows: 1

   * - Channel or gap
     - Holds
     - From cells
     - From nets
     - Set
   * - Lane channels 0, 1 (north)
     - 62,075 / 62,002 um2, 570 / 524 nets
     - 212.8 / 212.6 um
     - 119.7 / 110.0 um
     - 219.24 um
   * - Lane channels 2, 3 (south)
     - 62,213 / 63,446 um2, 539 / 774 nets
     - 213.3 / 217.5 um
     - 113.2 / 162.5 um
     - 219.24 um
   * - Middle row
     - tree, input unit, sequencer: 251,652 um2
     - 339.4 um over the lane columns
     - 
     - 278.12 um, the rest east of the lanes
   * - Vector channel
     - vector unit: 274,750 um2
     - 500.3 um beside store A
     - 
     - 219.24 um, the rest under store B
   * - West gap
     - 82 nets
     - 
     - 84.0 um
     - 84.00 um
   * - Lane gap
     - 191 nets
     - 
     - 142.1 um
     - 142.08 um
   * - Vector gap
     - 305 nets
     - 
     - 203.0 um
     - 203.04 um

The heights add up as 4 x 118.8 um of SRAM, 2 x 219.24 um of lane channel
and 278.12 um of middle row, 1,191.7 of the core's 1,198.26 um, and the widths
leave an east column of 343.52 um free of macros. The tree and the vector unit
need more than their rows beside the lane columns and store A, and take the
open area east of the lanes and under store B, where no macro stands. No
orientation changed: each bank and gather still faces its lane channel, and
store B faces the vector channel.

The p broadcast's 33 registers are fenced in a region of 71.0 x 60.5 um at the
middle of the four gathers, under the lane gap; each lane's 93 bus registers
in a region of 142.1 x 86.9 um where the lane gap opens into the middle row,
under the north gathers' halo for lanes 0 and 1 and over the south gathers'
halo for lanes 2 and 3. The scan swap now keeps a swapped flop in its group,
which the base, with no groups, does not notice (placed digest PASS, the
grade's release 1.3 DEF and netlist unchanged).

Not done: the derivation uses fixed track shares and routes no net; run 048's
global route checks it.
