Run 003: clock trees and repair behind them
===========================================

The placed design of run 002 got its trees for ``clk_core`` (6,835 sinks,
8 of them SRAMs) and ``hclk`` (102 sinks) from the south clock pins, then setup
and hold repair in both modes (func, shift) at the slow and fast corners, with
the port budgets taken again from the tree's mean arrival. The specification's
targets are an insertion delay of at most 2.7 ns at three lanes and a skew of at
most 0.6 ns over every register and SRAM clock pin. Commit c8987cc holds the
stage as described here.

Tree
----

The first tree, built from every buffer size with the builder's own distance
between buffers (151 um after its correction), was 16 to 18 levels deep, with
long chains of buffers of fanout 1 and 2 that balance the ungated registers
against the clock gates' branches. Its latency already touched the target.
Leaves of at most 8 sinks (the fanout limit of the library) with only
``sg13g2_buf_8`` and ``sg13g2_buf_16`` and hops of up to 400 um cut the depth
to 10 levels.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, estimated wires)
     - Levels
     - Buffers
     - Latency (ns)
     - Skew (ns)
   * - buf_2 to buf_16, distance 151 um
     - 18
     - 1,677
     - 2.46 to 2.74
     - 0.28
   * - buf_4 to buf_16, distance 250 um
     - 16
     - 1,209
     - 2.36 to 2.64
     - 0.28
   * - buf_8 and buf_16, distance 400 um
     - 10
     - 1,076
     - 1.49 to 1.74
     - 0.26

SRAM clocks
-----------

With the SRAMs on ordinary leaves, hold repair needed 3,804 buffers at a margin
of 0.1 ns, almost all of them on SRAM inputs. Each SRAM is now clocked from
the latest tree branch that leads its own leaf by at least 0.3 ns, through a
buffer of its own that stands next to that branch's driver, so that the long
wire to the SRAM loads no other register's clock. A first version that put the
buffer at the SRAM loaded the branch with that wire and delayed 300 registers
by 0.09 ns. The hold margin of 0.15 ns is now given to the SRAM clock pins
alone (as a hold uncertainty that only the flow's session sees), with 0.03 ns
elsewhere, and the delay cells ``sg13g2_dlygate4sd*`` are freed for hold
repair.

.. list-table::
   :header-rows: 1

   * - Setting
     - SRAM arrival, slow (ns)
     - Skew with SRAMs (ns)
     - Hold buffers
   * - SRAMs on leaves, margin 0.1 ns everywhere
     - 1.47 to 1.49
     - 0.24
     - 3,804
   * - Lead of 0.3 ns, SRAM margin 0.15 ns, 0.03 ns elsewhere
     - 1.31 to 1.36
     - 0.41
     - 852

Result
------

.. code-block:: none

    func_slow  setup wns   0.868 tns     0.000  hold wns   0.211 tns     0.000
    func_fast  setup wns   2.672 tns     0.000  hold wns   0.032 tns     0.000
    shift_slow setup wns   1.973 tns     0.000  hold wns   0.211 tns     0.000
    shift_fast setup wns   5.073 tns     0.000  hold wns   0.032 tns     0.000

    clock     scene        pins     min    mean     max    skew sram_min sram_max
    clk_core  func_slow    6835   1.307   1.668   1.718   0.411   1.307   1.360
    clk_core  func_fast    6835   0.635   0.805   0.869   0.233   0.635   0.672
    hclk      func_slow     102   0.877   0.887   0.894   0.017       -       -

No clock port or clock gate drives registers bare (the stage checks and would
buffer any), and every clock gate has a tree of its own. ``scan_en`` has the
buffer tree that the placement stage's ``repair_design -case_ports`` built.
These are estimated wires; the routed figures are in run 004.
