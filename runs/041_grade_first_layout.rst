Run 041: the grade's first layout, with the shared flow settings
================================================================

The first layout of the 150 MHz grade ran the shared flow with the grade's
own parts only where the grade needs them: its synthesis of the patched
sources against ``constraints/alabaster_pcg_150_func.sdc``, its floorplan
script, which takes the base floorplan's outline, rows, tracks, pins, SRAM
places and power grid onto the grade's netlist (``read_def
-floorplan_initialize`` on a copy of ``build/flow/2_1_floorplan.def`` without
its cells and nets), and ``build/grade150`` as its folder. Placement, spares,
stitching, trees, repair and routing ran with ``flow/settings.tcl`` unchanged.

Synthesis met 6.67 ns by its own estimate with 0.09 ns to spare (40,698
cells, 654,666 um2, against 40,392 and 653,418 um2 for the base at 7.299 ns).
The spare cover placed 50 groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final extraction
     - Sign-off (``--only slack,clocks,electrical``)
   * - Setup, slow / fast
     - +0.477 / +2.268 ns
     - +0.390 ns (slow)
   * - Hold, fast
     - +0.064 ns
     - +0.051 ns
   * - Cells, area
     - 50,096, 856,348 um2
     -
   * - Utilization
     - 52.57%
     -
   * - clk_core skew, slow / fast
     - 0.252 / 0.121 ns
     - clocks passed

So the grade closed at the first layout with the shared settings. The class
script on sign-off's parasitics (kit Liberty, see run 040) left 12 endpoints
under 0.5 ns:

.. code-block:: none

    # worst 0.262 ns, 12 endpoints in 4 classes
    start_unit  end_unit  cause   endpoints  worst_ns  stages  wire_ns  skew_ns
    u_regs      u_regs    wire    7          0.262     12      0.123    0.001
    u_regs      u_lane    fanout  3          0.347     4       0.102    0.043
    port        u_input   wire    1          0.349     11      0.077    0.000
    u_regs      u_regs    fanout  1          0.458     11      0.108    0.002

Clock tree check on sign-off's parasitics (slow): insertion 1.784 ns, skew
0.282 ns, stream registers within +86 ps of the mean; each SRAM's read
registers clock 0.178 to 0.199 ns after it and its read paths keep +0.546
(lane 1 gather) to +0.809 ns.

What failed
-----------

The four-state check at 6.666 ns on this netlist (``tools/xcheck.sh
--netlist ... --period 6.666``) failed: ``scan_out[1]`` was unknown in all
618 checks after reset. Chain 1 ended on ``u_scalar.pq_bad``, a flop with a
reset that loads every cycle the sign of ``pq_sample``, which has no reset. The stitcher ends each chain on a resettable flop, which is not
enough; the base's chains ended on flops that stay known by chance of
placement. The fix (run 043) lets the grade's stitching end each chain on a
resettable flop that no unknown value reaches within three register stages.

The same layout's sign-off slack of +0.390 ns rests on a flow whose final
extraction reads the worst paths up to 0.5 ns faster than sign-off (run 042);
that this layout met timing is partly chance of placement, which run 042
showed.
