Run 024: the pin ECO revision's whole sign-off again, at release 1.2's commit
=============================================================================

The ``make signoff`` of run 032 (clean clone of commit f38efcb beside the
locked copy) went on to the pin ECO revision. Make copied the metal revision's
final views, its synthesis netlist and spare list into ``build/eco/base/``,
ran ``eco/eco.tcl`` on them and merged the GDS (under a minute), ran the whole
sign-off of ``signoff/alabaster_pcg_eco.toml`` (101 minutes, 6,058 s of it in
the DRC decks with their extra rules) and the ECO's own checks (2 minutes).
The whole ``make signoff`` took 12,112 s (202 minutes) and ended with exit
status 0. For twelve minutes of the ECO's DRC, the mutant draws of run 033
ran beside it on six of the other cores.

.. code-block:: none

    PASS  bench        16 of 16 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  slack        39 of 39 items passed, 120 s
    PASS  frozen       9 of 9 items passed, 237 s
            note: pins: frozen.except allows 67 changes
    PASS  gatesim      24 of 24 items passed, 364 s
    PASS  rtl          7 of 7 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 723 s
    PASS  drc          3 of 3 items passed, 6058 s
            note: density was not checked
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    eco frozen: touched 67 (0.13%): added 0, removed 0, resized 0, moved 67 (0 of them also resized); 1494 allowed
    eco latency: base: 10 steps, 640 beats, first beat of step 0 at cycle 31069, end of step 9 at cycle 92782
    eco latency: ECO:  10 steps, 640 beats, first beat of step 0 at cycle 31069, end of step 9 at cycle 92782
    utilization: eco 6_final 49807 cells, 52.51%
    clk_core: 6937 registers, 8 SRAMs; insertion 1.672 ns, skew 0.243 ns (slow); 0.738 ns, 0.129 ns (fast)
    ECO own checks: 8 passed, 0 failed

This is the run that run 023 could not give: the spare list carries the
metal revision's use column, so the spare check passes with the eight used
spares marked, and every own check passed in the same ``make signoff``: the
frozen parts against the metal revision (SRAMs, grid, other pins, moved
flops, budget), the step latency against the metal netlist, utilization,
spares, scan shift through all eight chains, the four-state check and the
clock tree.

The stage wrote the same final DEF as in run 023 (digest 4ff5df75...), and
the sign-off figures equal run 023's: setup +0.559 ns slow
(``m_axis_tready`` to ``u_output.m_axis_tlast``) and +2.122 ns fast, hold
+0.371 ns slow and +0.066 ns fast, 67 cells moved and none added or resized
(0.13% of 49,807), ``nets_rerouted`` 123, 52.51% routed utilization, IR drop
0.050%, power 52.4 mW, coverage 99.5% of lines and 98.3% of branches, mutants
27 of 30 and 18 of 20 in control logic. The lock was compared, and
``--record`` left ``runs/signoff.csv`` as committed.

Not run: density (no fill is drawn).
