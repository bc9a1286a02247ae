Run 023: the pin ECO revision on the metal revision, from a clean checkout
=========================================================================

The same ``make signoff`` as run 031 (clean clone of commit e1f8188 beside the
locked copy) went on to the pin ECO revision. Make copied the metal
revision's final views, its synthesis netlist and release 1.1's synthesis
stages into ``build/eco/base/``, ran ``eco/eco.tcl`` unchanged on them and
merged the GDS (under a minute), then ran the whole sign-off of
``signoff/alabaster_pcg_eco.toml`` (119 minutes, 7,162 s of it in the DRC decks
with their extra rules) and the ECO's own checks. The
whole ``make signoff`` took 13,460 s (224 minutes).

.. code-block:: none

    PASS  equiv        6 of 6 items passed, 152 s
    PASS  slack        39 of 39 items passed, 160 s
    PASS  frozen       9 of 9 items passed, 297 s
            note: pins: frozen.except allows 67 changes
    PASS  gatesim      24 of 24 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  lvs          11 of 11 items passed, 912 s
    PASS  drc          3 of 3 items passed, 7162 s
    SIGNOFF PASS alabaster_pcg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    === FAILED: python3 checks/spares.py --list build/eco/6_final.spares.txt build/eco/6_final.def
       FAIL: the list has no use column, so spare_g29_a21oi_0 counts as free, but its input B1 is on _01818_, which _35244_ drives
    ECO own checks: 7 passed, 1 failed

The sign-off passed: equiv against the metal revision's synthesis netlist,
rtl and the bench against the patched RTL (R27), frozen against the metal
revision's final layout, and the goals (0.13% of cells touched, step figures
of release 1.1). The lock was compared. ``nets_rerouted`` is 123 here, which
no goal bounds for the pin ECO, since it moves 67 buffers and routes their nets
again.

One own check failed. The ECO stage writes its spare list afresh, in release
1.1's form without the ``use`` column, so the spare check took the eight
spares of the metal patch for free ones and failed on each: the check did its
job on a list that the new start made wrong. Commit aefbf5f carries the use
column from the start's list into the ECO's (``carry_spare_use`` in
``eco/eco_procs.tcl``) and makes the ECO's copy depend on that list. In the
same clone, at commit 2b42f53, ``make eco eco-gds`` ran the stage again: its
final DEF has the same digest (4ff5df75...) as the one that this sign-off
read, and the list now marks the eight spares used. ``make eco-own-checks``
then passed, 8 of 8, on the sign-off's parasitics: the frozen parts against the
metal revision (SRAMs, grid, other pins, moved flops, budget), the step
latency against the metal netlist (640 beats, first 31,069, end 92,782 in
both), utilization, spares, scan shift, the four-state check and the clock
tree (insertion 1.672 / 0.738 ns, skew 0.243 / 0.129 ns, as the metal
revision). The whole ``make signoff`` was not run again at that commit.

.. list-table:: The ECO revision of release 1.1 (run 022) and of release 1.2 (run 023)
   :header-rows: 1

   * - Figure
     - On release 1.1's base
     - On the metal revision
   * - Cells moved, added, resized
     - 67, 0, 0 (0.13%)
     - 67, 0, 0 (0.13%)
   * - Setup slack, slow / fast (ns)
     - +0.561 / +2.124
     - +0.559 / +2.122
   * - Hold slack, slow / fast (ns)
     - +0.371 / +0.066
     - +0.371 / +0.066
   * - Stream ports, stage report, east setup slow / hold fast (ns)
     - +0.561 / +0.157
     - +0.559 / +0.151
   * - Skew, slow / fast (ns)
     - 0.243 / 0.129
     - 0.243 / 0.129
   * - Insertion, slow / fast (ns)
     - 1.672 / 0.738
     - 1.672 / 0.738
   * - Routed utilization
     - 52.51%
     - 52.51%
   * - Static IR drop, power
     - 0.050%, 52.4 mW
     - 0.050%, 52.4 mW
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The worst setup path runs from ``m_axis_tready`` to ``u_output.m_axis_tlast``
and lost 2 ps against run 022. The ECO stage starts from the metal revision,
so its incremental routing of the moved pins' nets begins from other wires
around group g29; the two ECO layouts were not compared wire by wire.
