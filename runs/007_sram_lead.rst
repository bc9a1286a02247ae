Run 007: a smaller SRAM clock lead
==================================

The project's clock-tree check (``checks/clock_tree.tcl``) on run 006's
layout, with the sign-off extraction, measured 0.658 ns of skew over every
register and SRAM clock pin at the slow corner, over the specification's
0.6 ns:

.. code-block:: none

    clk_core: 6835 registers, 8 SRAMs; insertion 1.887 ns, skew 0.658 ns, mean 1.638 ns, SRAMs 1.229 to 1.271
    FAIL: clk_core skew 0.658 ns is over 0.6 ns

The flow's own clock report had given 0.544 ns, because its estimated wires
put the latest registers 0.24 ns earlier than the extracted ones. The SRAMs
take an earlier branch of the tree that leads their own leaf by a set amount
(``sram_clock_lead``), and that lead is the difference. From commit 178e76c
the lead is 0.15 ns instead of 0.3 ns.

The flow ran again from the clock tree. On the extracted wires the skew fell
to 0.533 ns (SRAMs 1.369 to 1.474 ns, registers up to 1.902 ns) and the check
passed at both corners; setup slack stayed at 0.775 ns and hold was met, with
fewer hold buffers (48,802 cells against 49,266).

The whole sign-off of that layout then failed its electrical check, and was
stopped during DRC, since its verdict was settled:

.. code-block:: none

    FAIL  electrical   13 of 19 items passed, 135 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_7_5__f_clk_core/X 9 (at most 8), clkbuf_7_7__f_clk_core/X 9 (at most 8)

With the smaller lead, three SRAM buffers landed on branches that already
drove eight loads. From commit ceb8e45 the branch search takes only a
branch with room for one more load, or, where every branch that keeps the
lead is full, the first one above it with room. Every other check that had
finished passed (slack, clocks, gatesim, power, ir, rtl, mutants, lvs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Skew, registers and SRAMs, slow, extracted (ns)
     - 0.658
     - 0.533
   * - SRAM clock arrival, slow, extracted (ns)
     - 1.229 to 1.271
     - 1.369 to 1.474
   * - Setup slack, func, slow, flow (ns)
     - 0.795
     - 0.775
   * - Clock buffers over the fanout limit
     - 0
     - 3
