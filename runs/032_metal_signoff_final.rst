Run 032: the metal revision's whole sign-off again, at release 1.2's commit
===========================================================================

Run 031 passed at commit e1f8188, but the pin ECO's own checks in the same
``make signoff`` (run 023) failed on its spare list, which later commits
mended. So that one ``make signoff`` covers release 1.2's commit whole, a
clean clone of commit f38efcb beside the locked copy, with ``build`` a link to
an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` again. Make built
release 1.1's base layout from synthesis to GDS (03:14 to 03:16), held it to
``eco/metal/release-1.1.digest`` (34 of 34 GDS layers and the DEF as
released), built the metal revision (under a minute), ran the whole sign-off
of ``signoff/alabaster_pcg_metal.toml`` (92 minutes, 5,518 s of it in the DRC
decks with their extra rules, on one core) and the metal revision's own
checks (4 minutes). It then went on to the pin ECO revision (run 024).

.. code-block:: none

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        39 of 39 items passed, 190 s
    PASS  frozen       8 of 8 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 351 s
    PASS  routing      6 of 6 items passed, 392 s
    PASS  rtl          7 of 7 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 497 s
    PASS  lvs          11 of 11 items passed, 630 s
    PASS  drc          3 of 3 items passed, 5518 s
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 30 passed; not applicable: rebuilt, levels, faults, record

    layout digest: PASS
    mask xor: PASS (changed: Metal2, Via1, Via2, Metal3, Via3, Metal4)
    spares: 51 groups, 1022 cells, 16,416.7 um2, worst distance 191.6 um at u_lane_1.gather_write_data\[14\]$_DFF_P_, 8 used
    clk_core: 6937 registers, 8 SRAMs; insertion 1.672 ns, skew 0.243 ns, mean 1.607 ns, SRAMs 1.429 to 1.442
    clk_core: 6937 registers, 8 SRAMs; insertion 0.738 ns, skew 0.129 ns, mean 0.694 ns, SRAMs 0.608 to 0.625
    patch timing slow: patch setup 1.245 ns, hold 0.561 ns
    patch timing fast: patch setup 4.973 ns, hold 0.199 ns
    metal own checks: 11 passed, 0 failed

Every figure of the sign-off report equals run 031's: setup +0.646 ns slow and
+2.861 ns fast, hold +0.371 ns slow and +0.066 ns fast, 21 nets rerouted, no
cell touched, 2,796,880 um of wire, power 52.4 mW, coverage 99.5% of lines and
98.3% of branches, and the same mutant draw with the same four survivors (27
of 30, 19 of 20 in control logic). ``--record`` wrote the metal revision's
figures to ``runs/signoff.csv``, which came out as committed. The lock was
compared. The own checks passed as in run 031: digest, masks, the three proofs
and the planted change, utilization, spares with the eight used ones marked,
scan shift through all eight chains, four-state, step latency against release
1.1 (640 beats, first 31,069, end 92,782), clock tree and the patch's timing.

Not run: density (no fill is drawn), and the base's own sign-off, which stays
that of release 1.1 (run 014).
