Run 009: the outline for the routed block, and the SRAMs on the register tree
============================================================================

Run 006 passed the whole sign-off but missed two targets of the project's own
checks: the routed block filled 61.7% of a core sized for 53% of the
synthesized netlist, and the clock skew over every register and SRAM clock pin
was 0.658 ns at the slow corner on the sign-off extraction.

Outline. The core is now sized from the routed area: the synthesized cell
area times the growth that scan, the trees and repair gave from run 001 to run
006 (653,982 to 838,888 um2, a factor of 1.283), plus the SRAMs, at 52.5%.
Run 006's only congested gcells (five, all vertical) lay in the 100 um gap
between lane 1's gather copy and store B, where the lanes' sums and the p
broadcast meet the vector unit, so that gap is now 200 um. The west gap stays
at 100 um, the gap between the lane columns is 120 um, the lane channels are
165 um, and the east column takes the rest (202.9 um, at least 150 um for the
ECO revision's pin move). The core is 2240.64 x 1122.66 um and the die
2259.84 x 1137.78 um (2.571 mm2).

Clock tree. Three causes were read from runs 006 to 008 and from the
extraction scripts that sign-off writes:

- The SRAMs' own branches led the registers by 0.3 ns, which alone took half
  of the budget. The branch move is gone: the SRAMs are sinks of the register
  tree, and hold repair takes their inputs.
- The tree was built with a skew bound of 0.35 ns, and the registers spread
  about 0.4 ns on the extracted wires. The bound is now 0.25 ns.
- Trunks were routed on any layer. They now go on Metal4 and Metal5, whose
  resistance per micron is about a third of Metal2's.

The flow's estimate was checked against sign-off's extraction on run 006's
layout first. The platform's wire values put the latest register at 1.857 ns,
against 1.887 ns in sign-off's extraction, while estimates from the
extraction rules and the router's own extraction gave 1.68 and 1.645 ns, so
the tree keeps being built and judged on the platform's values, and the
router's extracted clock report is read as about 12% early.

The flow ran from synthesis to GDS (about 15 minutes), then sign-off's slack,
clocks and electrical checks (``--only``, about 3 minutes), and the project's
clock-tree check on that run's extraction:

.. code-block:: none

    clk_core: 6835 registers, 8 SRAMs; insertion 1.796 ns, skew 0.274 ns, mean 1.688 ns, SRAMs 1.521 to 1.543
    clk_core: 134 stream-port registers, worst +63 ps from the mean
    clock tree slow: PASS
    clk_core: 6835 registers, 8 SRAMs; insertion 0.796 ns, skew 0.144 ns, mean 0.724 ns, SRAMs 0.651 to 0.684
    clock tree fast: PASS

Hold repair put 655 delay cells on 381 SRAM input pins (816 delay cells in
the block). Setup slack fell from 0.815 to 0.539 ns at sign-off, since the
SRAM read paths lost the 0.3 ns lead, and stays positive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 009
   * - Core (um)
     - 2068.80 x 1035.72
     - 2240.64 x 1122.66
   * - Routed utilization (cells without fill, plus SRAMs)
     - 61.7%
     - 52.46%
   * - Skew, slow / fast, sign-off extraction (ns)
     - 0.658 / 0.354
     - 0.274 / 0.144
   * - Insertion, slow (ns)
     - 1.887
     - 1.796
   * - Global-route overflow
     - 0
     - 0
   * - Setup / hold slack, sign-off (ns)
     - 0.815 / 0.055
     - 0.539 / 0.046
   * - Standard cells, final
     - 49,266
     - 48,595

Not run on this layout: the whole sign-off, since the RTL changed after it
(run 010). Run 011 took the same flow settings to the whole sign-off.
