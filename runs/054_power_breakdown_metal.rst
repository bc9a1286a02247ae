Run 054: where the metal revision's power goes
==============================================

Before any change for the low-power revision, sign-off's power check was run
alone on release 1.2's routed metal revision (``signoff run
signoff/alabaster_pcg_metal.toml --only power --out build/tmp/power-metal``,
117 s, commit c007a04, layout equal to its release digest). It simulates the
bench's workload on the final netlist, annotates every pin with its activity
and reports the typical corner at 137 MHz on sign-off's own extraction::

    PASS  power        4 of 4 items passed, 117 s
    figures: power_mw=52.408

``flow/power_breakdown.tcl`` then reads that folder's views, parasitics and
activity again and writes each instance's power with its kind and unit, plus
each register's power with its data pins held still, which splits a
register into the power of its clock pin and that of its data.
``flow/power_table.py`` sums the result. A clock-tree buffer or a top-level
repair buffer counts in the unit whose cells its first output drives, and
the clock column holds the clock nets' switching power, since that is
charged to their drivers. The table's total equals sign-off's ``power_mw``
to 0.001 mW.

Power by unit and kind (mW)
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock buffers and gates
     - Register clock pins
     - Register data
     - Logic
     - SRAMs
     - Total
     - Flops
     - Busy share
   * - Vector unit
     - 2.834
     - 6.078
     - 2.588
     - 0.360
     - 2.399
     - 14.259
     - 2,129
     - 43.4% (pass gate)
   * - Reduction
     - 3.590
     - 8.213
     - 1.034
     - 0.095
     - 0
     - 12.933
     - 1,619
     - 18.2% (``in_valid``), 12.1% (``row_valid``)
   * - Three lanes
     - 1.843
     - 3.808
     - 0.995
     - 0.150
     - 1.657
     - 8.453
     - 1,470
     - 22.3% (lane gate)
   * - Top level (clock trunk, SRAM input delays, repair)
     - 4.205
     - 0.308
     - 0.008
     - 3.060
     - 0
     - 7.582
     - 53
     - 
   * - Output unit
     - 0.842
     - 1.802
     - 0.010
     - 0.003
     - 0
     - 2.656
     - 376
     - 0.7% (``m_axis_tvalid``)
   * - Scalar unit
     - 0.608
     - 1.420
     - 0.035
     - 0.002
     - 0
     - 2.064
     - 549
     - 4.5% (divider gate)
   * - Input unit
     - 0.506
     - 1.261
     - 0.009
     - 0.003
     - 0
     - 1.779
     - 239
     - 0.7% of cycles carry a beat, 3.5% in the patch walk
   * - Sequencer
     - 0.393
     - 0.994
     - 0.052
     - 0.004
     - 0
     - 1.444
     - 184
     - 69.6% (``step_active``)
   * - Register block, core side
     - 0.316
     - 0.600
     - 0.016
     - 0.002
     - 0
     - 0.935
     - 224
     - host writes only
   * - Bridge, AHB slave, reset synchronizers
     - 0.123
     - 0.165
     - 0.010
     - 0.004
     - 0
     - 0.304
     - 190
     - 
   * - Total
     - 15.262
     - 24.649
     - 4.758
     - 3.683
     - 4.057
     - 52.408
     - 7,033
     - 

Sign-off's own split of the same run is clock 15.262, sequential 29.407,
combinational 3.683 and macro 4.057 mW (internal 41.996, switching 10.401,
leakage 0.012). The busy shares are the high share of the named signal in
the workload's activity: for a unit behind a gate, its gate's enable.

What the table says
-------------------

Registers take 29.4 mW, and 24.6 mW of that is their clock pins, drawn in
every cycle whether the register loads or not. The clock nets add 15.3 mW.
Data, logic and SRAMs together take under 12.5 mW. The 8 mW that the
revision must remove can therefore only come from stopping clocks.

Levers, ranked by what they can remove:

1. Reduction gated on its valid pipeline: 11.8 mW of clock pins and clock
   nets, busy 12 to 18% of the cycles, so up to about 9 mW if the gates
   cover most of its 1,619 flops.
2. Vector unit's remaining registers by pass: 8.9 mW of clock, part of it
   already behind the pass gate, busy 43%; a few mW.
3. Output unit's skid buffer and input unit's packet and patch registers:
   4.4 mW of clock together, busy a few percent; about 3.5 mW.
4. Register block's core side by write: 0.9 mW; about 0.8 mW.
5. Leaf drivers of the tree sized to their loads: part of the trunk and
   leaf total of 4.2 mW at the top level and of each unit's clock column.
6. SRAM input delay cells: part of the top level's 3.06 mW of logic, which
   also holds the repair buffers.

The SRAM enables are left alone, since ``A_MEN`` is already low in every
cycle without an access; the SRAMs' 4.06 mW is their access power.

Not checked here: the breakdown rests on sign-off's typical corner and
workload activity, from a run without cell delays, so glitch power is not in
it.

After: the low-power revision
-----------------------------

The same table of the low-power revision's routed layout, from the power
folder of its sign-off in run 057 (``make power-table``, 32.942 mW, the table
equal to ``power_mw`` to 0.001 mW). The busy share of a unit is now the high
share of its main gate's enable: the vector unit's pass gate, lane 0's gate,
the reduction's tree gate, the divider gate, the packet gate, the skid gate
and the host gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock buffers and gates
     - Register clock pins
     - Register data
     - Logic
     - SRAMs
     - Total
     - Before
     - Busy share
   * - Vector unit
     - 1.722
     - 3.927
     - 2.221
     - 0.382
     - 2.399
     - 10.651
     - 14.259
     - 43.4%
   * - Reduction
     - 0.687
     - 1.680
     - 1.106
     - 0.113
     - 0
     - 3.587
     - 12.933
     - 18.6%
   * - Three lanes
     - 1.568
     - 3.770
     - 0.994
     - 0.156
     - 1.658
     - 8.146
     - 8.453
     - 22.3%
   * - Top level (clock trunk, SRAM input delays, repair)
     - 2.699
     - 0.348
     - 0.008
     - 2.916
     - 0
     - 5.971
     - 7.582
     - 
   * - Output unit
     - 0.105
     - 0.226
     - 0.018
     - 0.002
     - 0
     - 0.351
     - 2.656
     - 0.7%
   * - Scalar unit
     - 0.527
     - 1.400
     - 0.032
     - 0.003
     - 0
     - 1.962
     - 2.064
     - 4.5%
   * - Input unit
     - 0.118
     - 0.233
     - 0.009
     - 0.010
     - 0
     - 0.370
     - 1.779
     - 0.7%
   * - Sequencer
     - 0.312
     - 0.982
     - 0.052
     - 0.004
     - 0
     - 1.350
     - 1.444
     - 
   * - Register block, core side
     - 0.090
     - 0.210
     - 0.015
     - 0.004
     - 0
     - 0.318
     - 0.935
     - 1.3%
   * - Bridge, AHB slave, reset synchronizers
     - 0.064
     - 0.158
     - 0.011
     - 0.003
     - 0
     - 0.236
     - 0.304
     - 
   * - Total
     - 7.891
     - 12.934
     - 4.466
     - 3.593
     - 4.057
     - 32.942
     - 52.408
     - 

Sign-off's own split is clock 7.891, sequential 17.400, combinational 3.593
and macro 4.057 mW (internal 25.576, switching 7.354, leakage 0.012). The
reduction fell by 9.3 mW, the vector unit by 3.6, the output and input units
by 3.7 together and the register block by 0.6, about what the ranking
above expected of levers 1 to 4. The top level fell by 1.6 mW, since the
trunk drives fewer and smaller leaves. The lanes, the scalar unit and the
sequencer, which the revision does not gate anew, barely moved. The SRAM
input delay cells were counted again (669, against 624 in the base) and not
reduced.
