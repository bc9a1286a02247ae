Run 008: SRAM branches with room for one more load
==================================================

Run 007's layout had three clock buffers driving nine loads. At commit
ceb8e45 the search for each SRAM's clock branch took only a branch with fewer
than eight loads, and, where every branch that keeps the 0.15 ns lead was
full, the first branch above it with room. The flow ran again from the clock
tree (setup slack 0.720 ns, hold met, 49,294 cells), and sign-off's electrical
check passed:

.. code-block:: none

    PASS  electrical   19 of 19 items passed, 111 s

The project's clock-tree check on the sign-off extraction failed, however:

.. code-block:: none

    clk_core: 6835 registers, 8 SRAMs; insertion 1.918 ns, skew 0.688 ns, mean 1.643 ns, SRAMs 1.230 to 1.477
    FAIL: clk_core skew 0.688 ns is over 0.6 ns

For the gather copies of lanes 0 and 1 and for store B every branch that kept
the lead was full, so the fallback took a branch one level further up, which
leads by about 0.3 ns more. The whole sign-off of this layout was stopped, and
the flow returned to run 006's settings (commit 3b2d012), whose layout passed
the whole sign-off with 0.658 ns of skew.

The next attempt should fall back the other way: where no branch with room
keeps the lead, leave the SRAM on its own leaf (or on the branch below), and
let hold repair take the SRAM inputs, whose hold margin is 0.15 ns. Both
attempts show that the tree builder's leaves, not the SRAM lead alone, set
the register spread of about 0.4 ns on extracted wires, so a lower
``-max_skew`` on the register tree is the other lever.

.. list-table::
   :header-rows: 1

   * - Figure (slow, extracted)
     - Run 006
     - Run 007
     - Run 008
   * - Skew, registers and SRAMs (ns)
     - 0.658
     - 0.533
     - 0.688
   * - SRAM clock arrival (ns)
     - 1.229 to 1.271
     - 1.369 to 1.474
     - 1.230 to 1.477
   * - Clock buffers over the fanout limit
     - 0
     - 3
     - 0
   * - Whole sign-off
     - PASS
     - stopped, electrical FAIL
     - stopped after electrical PASS
