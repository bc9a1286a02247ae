Run 025: the pin ECO revision signed off again with release 1.2.1's bench
=========================================================================

The ``make signoff`` of run 037 (clean clone of commit 8d92b1c beside the
locked copy) built the pin ECO revision on the rebuilt metal revision with
``eco/eco.tcl`` and ran its whole sign-off beside the metal revision's, on 7
threads each, then the ECO's own checks after the metal revision's. The
ECO's sign-off run took 96 minutes (09:23 to 10:59), 5,776 s of it in the DRC
decks with their extra rules. The whole target took 6,343 s and ended with
exit status 0.

.. code-block:: none

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  slack        39 of 39 items passed, 166 s
    PASS  frozen       9 of 9 items passed, 224 s
            note: pins: frozen.except allows 67 changes
    PASS  gatesim      24 of 24 items passed, 361 s
    PASS  rtl          7 of 7 items passed, 501 s
    PASS  mutants      2 of 2 items passed, 667 s
    PASS  lvs          11 of 11 items passed, 672 s
    PASS  drc          3 of 3 items passed, 5776 s
            note: density was not checked
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_eco: 31 passed; not applicable: rebuilt, levels, faults

    touched 67 (0.13%): added 0, removed 0, resized 0, moved 67 (0 of them also resized); 1494 allowed
    base: 10 steps, 640 beats, first beat of step 0 at cycle 31069, end of step 9 at cycle 92782
    ECO:  10 steps, 640 beats, first beat of step 0 at cycle 31069, end of step 9 at cycle 92782
    eco          6_final          49807     854795      8     483292    2548149 52.51%  ok
    ECO own checks: 8 passed, 0 failed

The stage wrote the same final DEF as runs 023 and 024 (sha256
``4ff5df75...``), and ``checks/mask_xor.py`` finds no changed layer between
this GDS and run 024's. The sign-off figures equal run 024's: setup +0.559 ns
slow (``m_axis_tready``) and +2.122 ns fast, hold +0.371 ns slow and
+0.066 ns fast, 67 cells moved and none added or resized (0.13% of 49,807),
``nets_rerouted`` 123, 52.51% routed utilization, IR drop 0.050%, and the
bench's cycle figures (608, 6,400, 6,463, 68,113). The bench's other figures
moved as in run 037: coverage 99.5% of lines and 98.5% of branches (98.3%
before), power 52.409 mW (52.416 mW before, 0.01% less), and the default
mutant draw catches 27 of 30 as before and 19 of 20 in control logic, one
more than run 024's 18 of 20. The lock and the record were compared. Every own
check passed: the frozen parts against the metal revision, the step latency
against the metal netlist, utilization, spares, scan shift, four-state and
clock tree.

Not run: density (no fill is drawn).
