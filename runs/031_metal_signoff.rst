Run 031: the whole sign-off of the metal revision, from a clean checkout
=======================================================================

A clean clone of commit e1f8188 beside the locked copy, with ``build`` a link
to an empty folder, ran ``make signoff SIGNOFF_ARGS=--record``. Make built
release 1.1's base layout from synthesis to GDS (about 2 minutes) and held it
to ``eco/metal/release-1.1.digest``, then built the metal revision (about a
minute: patch, scratch routing, splice, views, GDS), its synthesis netlist,
and ran the whole sign-off of ``signoff/alabaster_pcg_metal.toml`` (94
minutes, of which the DRC decks with their extra rules took 5,635 s on
one core) and the metal revision's own checks (5 minutes). It then went on to
the pin ECO revision (run 023). The base's final DEF has release 1.1's digest
(f6a7d861...), and every GDS layer matched.

.. code-block:: none

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        39 of 39 items passed, 128 s
    PASS  frozen       8 of 8 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 323 s
    PASS  routing      6 of 6 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 544 s
    PASS  lvs          11 of 11 items passed, 647 s
    PASS  drc          3 of 3 items passed, 5635 s
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 30 passed; not applicable: rebuilt, levels, faults, record

    mask xor: PASS (changed: Metal2, Via1, Via2, Metal3, Via3, Metal4)
    spares: 51 groups, 1022 cells, 16,416.7 um2, worst distance 191.6 um at u_lane_1.gather_write_data\[14\]$_DFF_P_, 8 used
    clk_core: 6937 registers, 8 SRAMs; insertion 1.672 ns, skew 0.243 ns, mean 1.607 ns, SRAMs 1.429 to 1.442
    clk_core: 6937 registers, 8 SRAMs; insertion 0.738 ns, skew 0.129 ns, mean 0.694 ns, SRAMs 0.608 to 0.625
    patch timing slow: patch setup 1.245 ns, hold 0.561 ns
    patch timing fast: patch setup 4.973 ns, hold 0.199 ns
    metal own checks: 11 passed, 0 failed

The lock was compared, since the clone lay beside the locked copy; no locked
limits file carries the metal revision's name, so the lock's limits item does
not apply, and the configuration includes the block's locked limits after its
own goals. The record check was not applicable, because ``--record`` wrote the
metal revision's 20 figures to ``runs/signoff.csv`` from this run.

The frozen check found no cell added, removed, moved or resized, the base
layers, clock tree, ports, pins, pin order, outline, TopMetal1 and TopVia1 as
in release 1.1, and 21 nets rerouted; the goals held ``nets_rerouted`` to 21
and the cells touched to 0. The electrical check found no item, so no touched
net breaks the fanout limit of 8, where the reset leaf ``net5305`` now drives
eight pins (R24). Equiv compared the metal netlist with release 1.1's synthesis
with the same patch, rtl with the patched RTL; rtl left the same 438 product
bits to random cycles as in run 014. The bench passed its twelve runs on the
patched RTL and, in gatesim, on the metal netlist. Coverage reached 99.5% of
lines and 98.3% of branches, and the mutant draw caught 27 of 30 (19 of 20 in
control logic), with survivors 6, 9, 20 and 99 as listed in *Alabaster-PCG
verification*.

Of the own checks, the digest, the mask comparison, the three proofs (the
metal netlist and ``1_synth.v`` against the patched RTL, the cut against
release 1.1's RTL, and the planted extra change, which the checker found not
equal), utilization, spares, scan shift through all eight chains, the
four-state check, the step latency against release 1.1 (640 beats, first
31,069, end 92,782 in both), the clock tree check and the patch's timing on
sign-off's parasitics passed.

.. list-table:: Release 1.1's base (run 014) and the metal revision (run 031)
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Metal revision
   * - Standard cells, routed (spares included)
     - 49,807
     - 49,807
   * - Spares used
     - none
     - 8 (1 flop, 2 NAND2, 2 inverters, AND2, AOI21, OAI21)
   * - Nets routed again
     - not applicable
     - 21
   * - Setup slack, slow / fast (ns)
     - +0.646 / +2.861
     - +0.646 / +2.861
   * - Hold slack, slow / fast (ns)
     - +0.371 / +0.066
     - +0.371 / +0.066
   * - Skew, slow / fast (ns)
     - 0.243 / 0.129
     - 0.243 / 0.129
   * - Insertion, slow / fast (ns)
     - 1.672 / 0.738
     - 1.672 / 0.738
   * - Routed utilization
     - 52.51%
     - 52.51%
   * - Static IR drop
     - 0.050%
     - 0.050%
   * - Power on the workload
     - 52.4 mW
     - 52.4 mW
   * - Wire length
     - not recorded
     - 2,796,880 um
   * - Masks changed against release 1.1
     - not applicable
     - 6 (Metal2, Via1, Via2, Metal3, Via3, Metal4)
   * - Sign-off time (DRC with extra rules)
     - about 125 minutes (7,198 s)
     - 94 minutes (5,635 s)

Through the patch, sign-off's parasitics give +1.245 ns of setup at the slow
corner (into ``u_regs.access_read_data[9]``) and +0.199 ns of hold at the fast
one. The block's worst path, from ``u_regs.host_write_data`` to
``u_lane_2.gather_write_data``, starts about 230 um north of group g29 and
runs west to lane 2; it shares no net with the patch and keeps its slack:
the patch timing script reads +0.564 ns on it on both release 1.1's and the
metal revision's sign-off parasitics, and sign-off reads +0.646 ns on both.

Not run: density (no fill is drawn), and the base's own sign-off, which stays
that of release 1.1 (run 014).
