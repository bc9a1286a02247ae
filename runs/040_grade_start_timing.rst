Run 040: release 1.2's metal revision timed at 6.666 ns
========================================================

Before any layout of the 150 MHz grade, the routed metal revision of release
1.2.1 (commit 8d92b1c, rebuilt unchanged) was timed at the grade's clock on
sign-off's own extraction. The configuration was a copy of
``signoff/alabaster_pcg_150.toml`` in ``build/tmp`` whose ``[files]`` name
``build/metal/1_synth.v``, ``6_final.def`` and ``6_final.gds``, run with
``signoff run ... --only slack -j 4``. It reads the grade's functional
constraints (clk_core at 6.666 ns, 0.22 ns setup uncertainty, 5% OCV, the
crossings bounded by 6.666 ns) at every corner.

.. code-block:: none

    PASS  slack        39 of 39 items passed, 140 s
    figures: period_ns=6.666 setup_slack_ns=0.013334 hold_slack_ns=0.065514

No endpoint fails. The worst setup path keeps +0.013 ns at the slow corner,
against +0.646 ns at 7.299 ns: the 0.633 ns that the period loses comes off
it whole. Hold (+0.066 ns fast, +0.371 ns slow) does not depend on the period.

Classes
-------

``make grade-classes`` (``flow/grade_150/path_classes.tcl``) classes every
endpoint with less than 0.5 ns of setup slack on sign-off's slow parasitics
by the unit of its start, the unit of its end and a cause: an SRAM read
path; the clock, where the capture clock is more than 0.15 ns early; a weak
driver on a long wire, or on a fanout of more than four pins, where a stage
slews over 0.5 ns; logic depth at twenty stages or more; otherwise logic.
The script reads the kit's Liberty, as the flow does, whose pin capacitance
ranges put the worst path 0.08 ns below sign-off's figure (-0.069 against
+0.013 ns, the same path). Its slacks are therefore lower than sign-off's by
that much; the ranking is the same.

.. code-block:: none

    # worst -0.069 ns, 217 endpoints in 15 classes
    start_unit  end_unit  cause      endpoints  worst_ns  stages  wire_ns  skew_ns
    u_regs      u_lane    wire       6          -0.069    6       0.098    0.015
    u_regs      u_lane    fanout     3          -0.019    6       0.090    0.031
    u_vector    u_vector  fanout     12         0.195     15      0.095    0.011
    u_vector    u_lane    fanout     2          0.199     6       0.095    0.053
    u_vector    u_vector  sram_read  10         0.219     1       0.047    0.000
    u_lane      u_lane    sram_read  31         0.243     1       0.014    0.000
    u_vector    u_vector  depth      57         0.244     26      0.034    -0.026
    u_lane      u_lane    depth      55         0.258     33      0.027    0.033
    u_scalar    u_scalar  depth      4          0.279     44      0.015    -0.006
    u_reduce    u_reduce  depth      32         0.311     35      0.038    -0.011
    u_regs      u_regs    fanout     1          0.330     9       0.159    -0.008
    u_lane      u_lane    wire       1          0.331     33      0.037    -0.049
    u_regs      u_regs    wire       1          0.440     9       0.073    -0.005
    u_bridge    u_regs    logic      1          0.491     17      0.057    -0.016
    u_vector    u_vector  wire       1          0.497     18      0.059    -0.014

The classes known from releases 1.0 and 1.1 are all here. The register
block's host write data to the lanes' gather write registers (``u_regs`` to
``u_lane``, sign-off +0.013 ns) crosses the core from the register block at
x 1,230 um to lane 2's gather write registers. On its worst path a one-times
inverter drives 136 fF and an ``o21ai_1`` 108 fF, with slews of 0.7 to
1.6 ns:

.. code-block:: none

    u_regs.host_write_data[30]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   46.7 fF  0.307  0.534
    _36869_/Y (sg13g2_inv_1)                                   135.7 fF  0.700  0.739
    _36571_/Y (sg13g2_inv_1)                                   138.9 fF  0.924  1.060
    rebuffer3242/Y (sg13g2_inv_2)                              148.1 fF  0.562  0.840
    remap5759/Y (sg13g2_o21ai_1)                               107.6 fF  1.621  1.552
    _37767_/Y (sg13g2_o21ai_1)                                  87.3 fF  1.329  0.631
    u_lane_2.gather_write_data[30]$_DFF_P_/D                                   slack 0.0133

The read-back select to the read data (``u_regs`` to ``u_regs``, +0.330 and
+0.440 ns here) and the vector unit's pass control to store A's write data
(``u_vector.node_high`` to ``u_vector.a_write_data``, +0.195 ns) are of the
same kind: small drivers on long or heavy nets. The SRAM read paths keep
+0.219 ns (store B) and +0.243 ns (lanes), logic depth in the multipliers,
the adder tree and the vector passes +0.244 to +0.311 ns.

Diagnosis
---------

The flow that built this layout judged these nets by the platform's wire
values at placement and by the platform's extraction rules without sign-off's
via resistance or slow-corner capacitance at the end. Run 042 measures the
gap: on the worst endpoints the flow's final extraction read up to 0.50 ns
more slack than sign-off, so repair saw nothing to buffer. The grade's flow
therefore starts from the calibration of run 042 rather than from regions
or weights, and each class is judged again on its own layout.

Not checked here: the shift mode at 6.666 ns is not a mode of the grade
(shift runs at 40 ns), and the fast-corner hold figure is the released
layout's.
