Run 006: chains ending on reset flops, and the whole sign-off again
===================================================================

The four-state check of the placed netlist (``tools/xcheck.sh
--netlist build/flow/3_place.v``) found ``scan_out`` unknown after both resets
on seven of the eight chains, with ``scan_en`` low:

.. code-block:: none

    xcheck: scan_out xxxx0xxx after reset

Those chains ended on flops without a reset, whose value stays unknown until
the first functional clock edges load them. From commit 8ebf49c on, the
stitcher moves the last flop with a real reset (traced through buffers and
inverters back to logic, not to a tie cell) of the chain's final clock edge to
the chain's end. Every chain then ends on a reset flop; the longest chain grew
from 23,618 to 23,680 um of wire.

The flow ran again from the stitch (``make gds``, about 12 minutes), and the
whole sign-off ran on the new layout with ``--record`` (about 41 minutes, 34 of
them in the DRC decks with their extra rules).

.. code-block:: none

    PASS  slack        39 of 39 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 225 s
    PASS  rtl          7 of 7 items passed, 507 s
            note: not a full proof: 439 of 22407 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  lvs          11 of 11 items passed, 568 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS alabaster_pcg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same build (``make own-checks``):
floorplan targets PASS, utilization PASS, scan shift PASS (all eight chains,
0 mismatches), unknown-value check PASS on the RTL and on the final netlist
(631 checks, none unknown), clock tree PASS at slow and fast.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 005, second
     - Run 006
   * - Setup slack (ns)
     - 0.450
     - 0.815
   * - Hold slack, fast (ns)
     - 0.050
     - 0.055
   * - clk_core mean arrival, slow (ns)
     - 1.551
     - 1.540
   * - Register clock skew (ns)
     - 0.289
     - 0.316
   * - Port-register offset from the mean (ns)
     - 0.086
     - 0.143
   * - Clock slew, typical (ps)
     - 104.1
     - 101.3
   * - Placed cells, cell area (um2)
     - 48,733, 836,268
     - 49,266, 838,888
   * - Utilization
     - 61.58%
     - 61.71%
   * - Power, workload (mW)
     - 51.5
     - 51.3
   * - Static IR drop
     - 0.08%
     - 0.05%
   * - Router and DRC markers
     - 0, 0
     - 0, 0

The flow's own clock report over every register and SRAM clock pin gives
1.10 to 1.65 ns at the slow corner (skew 0.54 ns including the SRAMs, which
take an earlier branch) against the specification's 2.7 ns and 0.6 ns.

Not checked: metal density (no metal fill is drawn), the inside of the kit's
SRAMs (black boxes to LVS), and 439 compare points of the RTL comparison,
which rest on random cycles. The IR drop is the block's own share, fed at its
TopMetal1 pins; the top level's drop adds to it.
