Run 043: the grade's flow on sign-off's wire load
=================================================

The grade's settings now give every estimate and extraction of the flow the
wire load that sign-off extracts at the slow corner (run 042):
``flow/grade_150/layer_rc.tcl`` sets sign-off's via resistance on the cut
layers and names ``build/grade150/rcx_slow.rules``, which make writes from
the platform's rules with every capacitance times 1.12
(``flow/grade_150/scale_rules.py``). The final repair extracts once for both
corners, so it reads fast-corner hold on the slow corner's heavier wires; the
grade's hold margin is 0.07 ns instead of 0.04 ns. The scan stitcher ends
each chain on a resettable flop that no unknown value reaches within three
register stages after reset (``--held-ends 3``), after the failure of run
041.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
     - Run 042
     - Run 043
   * - Sign-off setup, slow
     - +0.390 ns
     - +0.183 ns
     - +0.417 ns
   * - Sign-off hold, fast
     - +0.051 ns
     - +0.021 ns
     - +0.071 ns
   * - Flow setup / hold at its final extraction
     - +0.477 / +0.064 ns
     - +0.451 / +0.041 ns
     - +0.308 / +0.092 ns
   * - Cells, area
     - 50,096, 856,348 um2
     - 49,705, 852,331 um2
     - 50,908, 863,190 um2
   * - Utilization
     - 52.57%
     - 52.42%
     - 52.84%
   * - clk_core skew, slow, flow
     - 0.252 ns
     - 0.262 ns
     - 0.279 ns

The flow's last figure now lies 0.11 ns below sign-off's for setup and
0.02 ns above it for hold, where run 042's lay 0.27 ns above it for setup.
On this layout the grade's final extraction reads the worst twenty endpoints
within -0.093 to +0.028 ns of sign-off's parasitics (mean -0.040 ns), the
base flow's up to +0.497 ns (``make grade-rc-correlation``).

Classes
-------

Worst setup slack of each known class, kit Liberty on sign-off's slow
parasitics of each layout (run 040's release layout, then runs 041 to 043):

.. list-table::
   :header-rows: 1

   * - Class (endpoints)
     - Release, 040
     - 041
     - 042
     - 043
   * - Host write data to the lanes' gather write registers (96)
     - -0.069
     - +0.347
     - +0.780
     - +0.311
   * - Read-back select to the read data (32)
     - +0.330
     - +0.262
     - +0.489
     - +0.661
   * - Vector pass control to store A's write data (64)
     - +0.195
     - +1.001
     - +1.200
     - +0.694
   * - Lane SRAM read paths (192)
     - +0.243
     - +0.540
     - +0.433
     - +0.401
   * - Vector SRAM read paths (128)
     - +0.219
     - +0.667
     - +0.666
     - +0.493
   * - All endpoints
     - -0.069
     - +0.262
     - +0.105
     - +0.311

Repair buffered the cross-core nets once it read them at their extracted
load: the worst path of run 040's host-write class drove 136 fF from a
one-times inverter, and in run 043 no stage under 0.5 ns of slack slews over
0.5 ns except on two fanout paths into the lanes. Eleven endpoints lie under
0.5 ns:

.. code-block:: none

    # worst 0.311 ns, 11 endpoints in 5 classes
    start_unit  end_unit  cause      endpoints  worst_ns  stages  wire_ns  skew_ns
    u_vector    u_lane    fanout     1          0.311     8       0.128    -0.043
    u_regs      u_lane    fanout     1          0.347     6       0.141    0.034
    u_lane      u_lane    sram_read  3          0.401     1       0.013    0.000
    u_reduce    u_reduce  depth      5          0.401     30      0.031    -0.016
    u_vector    u_vector  sram_read  1          0.493     1       0.001    0.000

No class failed, so no region, net weight or multicycle path was added: the
register block's and the vector unit's logic is placed by timing-driven
placement on the calibrated estimates, and the cross-core nets are buffered
by repair. The host-write and vector ``gather_we`` fanouts to the lanes remain
the grade's worst paths, at +0.31 to +0.35 ns by this script and +0.417 ns
at sign-off.

The four-state check at 6.666 ns passed on this netlist, whose chains end on
``u_scalar.div_step[1]``, ``u_scalar.divide_beta``,
``u_core_reset.second_stage``, ``u_reduce.row_pipe_valid[4]``,
``u_input.resync``, ``u_lane_1.slot_valid[6]``, ``u_lane_1.patch_word[3]``
and ``u_ahb.hrdata[8]``.
