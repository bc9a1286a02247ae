Run 042: estimates by the extraction rules, and the flow against sign-off
=========================================================================

The second layout set ``rc_script`` in the grade's settings to a script that
sources the platform's wire values and then names the platform's extraction
rules (``set_extraction_rules_file``), so that the router's placement and
global-route estimates follow the rules rather than one value per micron.
On the release layout of run 040 the platform's wire values had read the
long nets of the worst path 25 to 40% lighter than sign-off's extraction
(94 fF of wire against sign-off's 124 fF on the net of ``_36869_``), and
the rules closer (107 fF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
     - Run 042
   * - Sign-off setup, slow
     - +0.390 ns
     - +0.183 ns
   * - Sign-off hold, fast
     - +0.051 ns
     - +0.021 ns
   * - Flow setup / hold at its final extraction
     - +0.477 / +0.064 ns
     - +0.451 / +0.041 ns
   * - Cells, utilization
     - 50,096, 52.57%
     - 49,705, 52.42%

Worse at sign-off. The new worst path, ``u_lane_0.patch_phase[2]`` to
``u_lane_0.bank_enable``, runs through a one-times inverter into 178 fF and
an ``o21ai_1`` into 127 fF, slewing 1.1 to 1.3 ns; the flow's final
extraction read it at +0.609 ns, sign-off's at +0.105 ns (kit Liberty on
both). The placement estimates moved the layout, but the last repair still
judged it on an extraction that differs from sign-off's.

Cause
-----

Sign-off extracts with the same rules file as the flow, but first sets the
resistance of every cut layer (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4,
TopVia2 2.2) and writes the slow corner's parasitics with ``*C_UNIT 1.12
PF`` (the fast corner's with 0.88): every capacitance of the slow corner is
12% above the rules. The flow's final stage extracted with the platform's
via values and no scaling.

``make grade-rc-correlation`` (``flow/grade_150/rc_paths.tcl`` and
``rc_correlation.py``) times a routed layout with the kit's slow Liberty
five ways on the same endpoints: sign-off's parasitics, the base flow's
placement estimate and final extraction, and the grade's. On this run's
layout, flow minus sign-off in ns:

.. code-block:: none

    worst on sign-off's extraction: +0.104 ns at u_lane_0.bank_enable$_DFF_PP0_/D
    view                         endpoints    mean  median    most   least
    base_placement_estimate             20  -0.106  -0.141  +0.040  -0.191
    base_placement_estimate           1287  -0.104  -0.100  +1.276  -0.430
    base_final_extraction               20  +0.097  +0.057  +0.504  +0.007
    base_final_extraction             1287  +0.049  +0.045  +0.542  -0.022
    grade_placement_estimate            20  -0.518  -0.573  +0.079  -0.641
    grade_placement_estimate          1287  -0.163  -0.133  +0.953  -1.051
    grade_final_extraction              20  -0.057  -0.065  +0.003  -0.094
    grade_final_extraction            1287  -0.026  -0.028  +0.065  -0.101

The grade's rows use the settings of run 043 (sign-off's via resistance and
the rules with 1.12 times the capacitance). The base flow's final extraction
reads the worst twenty endpoints 0.10 ns optimistic on average and one by
0.50 ns; the grade's reads them within -0.094 to +0.003 ns. On the release
layout of run 040 the same comparison gives +0.233 ns mean and +0.567 ns at
most for the base flow, -0.027 and +0.051 ns for the grade's. Placement
estimates stay poor either way: the base's reads some long nets 1.3 ns
optimistic, the grade's reads the worst paths 0.5 ns pessimistic and some
long nets 0.95 ns optimistic, so the final repair on the calibrated
extraction is what closes the gap.
