Run 048: the four-lane derivative routed
========================================

The derivative's flow ran from run 047's floorplan to GDS (``make
lanes4-gds``) at commit 87ad0e9, with the calibrated via resistance and
slow-corner capacitance in every stage, the clock tree stage included. Each
stage was judged before the next one started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow / hold fast
     - Other figures
   * - Placement, ideal clocks
     - +0.297 / not timed
     - 50,529 cells, 868,287 um2, 50.64%; 52 spare groups
   * - Clock trees and repair
     - +0.750 / +0.071 ns
     - clk_core 1.489 to 1.718 ns at slow, skew 0.230 ns; SRAMs 1.489 to
       1.526 ns
   * - Global route
     - +0.314 / +0.070 ns
     - overflow 0; Metal2 13.5%, Metal3 15.4%, Metal4 18.8%, Metal5 17.6%
   * - Detailed route and final repair
     - +0.121 / +0.093 ns
     - 54,763 cells, 932,045 um2, 52.87% routed; router markers 0,
       antennas 0
   * - Sign-off's slack, clocks, electrical, constraints
     - +0.153 / +0.091 ns
     - all passed (``--only slack,clocks,electrical,sdc,constrained``)

The global route's tightest area was (648.0, 432.0) to (676.8, 460.8) um at
121% of what detailed routing can fill, and 1.0% of the die lay above 100%.
That is the west corner of gather 3, where the lane gap meets the south lane
channel and the south lanes' buses turn into the middle row. The congestion
map (``make LANES=4 congestion-image``, the router's global route of the
placed DEF with blockages counted) shows the same: the lane and vector gaps
are the warm areas, the middle row and the east region are cool.

.. image:: 048_lanes4_congestion.png
   :alt: Routing congestion of the derivative at global route

.. image:: ../doc/layout_lanes4.png
   :alt: Routed layout of the derivative

Classes
-------

The path-class script (``flow/grade_150/path_classes.tcl`` with the base's
functional constraints and the derivative's settings, kit Liberty on
sign-off's slow parasitics) finds 21 endpoints under 0.8 ns in 7 classes:

.. code-block:: none

    start_unit  end_unit  cause   endpoints  worst_ns  worst_start -> worst_end
    u_regs      u_regs    fanout  13         0.070     u_regs.memory_busy -> u_regs.access_read_data[22]
    u_vector    u_vector  fanout  1          0.447     u_vector.kind[0] -> u_vector.a_write_data[37]
    u_regs      u_lane    fanout  1          0.483     u_regs.host_write_data[25] -> u_lane_0.gather_write_data[25]
    u_vector    u_vector  wire    2          0.553     u_vector.kind[0] -> u_vector.b_write_data[54]
    u_bridge    u_regs    fanout  1          0.615     u_bridge.access_address[2] -> u_regs.access_read_data[28]
    u_reduce    u_reduce  depth   2          0.796     u_reduce.q_value[15] -> u_reduce.pq_high[34]
    u_vector    u_vector  depth   1          0.799     u_vector.z_value[14] -> u_vector.rz_high[24]

No endpoint fails, so no class needed a fix and no ECO stage was run. The
closest class is the register block's read-back: the select registers drive
the read data multiplexer, whose inputs come from the ten SRAMs' read
registers spread over the die (+0.153 ns at sign-off, +0.070 ns by the class
script, whose kit Liberty reads 0.08 ns low). It was +0.297 ns at placement
and +0.45 ns in an early route of the three-lane base, so it is the class to
watch in a later change of the derivative.

Not done: no second layout attempt, since the first met every target; no
region or net weight beyond the fenced registers of run 047.
