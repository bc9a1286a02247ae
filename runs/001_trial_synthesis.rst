Run 001: trial synthesis and the lane count
===========================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, once at four lanes and once at three, to set
``LANES``. Both netlists keep every register of the RTL (no merging of equal
or constant registers), and neither has scan flops yet.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SRAMs
     - Macro area (um2)
     - Estimated clock margin
   * - 4
     - 43,632
     - not recorded
     - 705,753
     - 10
     - 582,269
     - met (0.11 ns)
   * - 3
     - 40,461
     - 6,940
     - 653,982
     - 8
     - 483,292
     - met (0.18 ns)

The datapath alone (lanes, reduction, vector and scalar units) is about
38,100 cells at four lanes and 34,300 at three, so both counts lie above the
planned 30,000. Three lanes come nearest, and ``LANES`` is 3 from commit
e8cd991 on. At three lanes the iteration limit is 460 + 768 / 3 = 716 cycles
against the schedule's 608, the block stores 576 entries, and the clock-tree
insertion target is 2.7 ns.

The vector unit (about 13,600 cells with its two 24 x 24 multipliers, the
24 x 18 preconditioner multiplier and the shifters) and the reduction
(about 8,400 cells at three lanes) are the largest units. Nothing was removed
to reach the count.

The estimated margins are the synthesis tool's own estimate of the layout; the
placed timing is in the following run records.
