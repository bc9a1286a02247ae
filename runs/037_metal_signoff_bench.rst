Run 037: the metal revision signed off again with release 1.2.1's bench
=======================================================================

Release 1.2.1 changes the testbench (runs 034 and 035), the bench part of
``eco/metal/unconverged.patch`` and CI, and no layout, RTL, model or flow
result of release 1.2. So that both released revisions are judged by the new
bench, a clean clone of commit 8d92b1c beside the locked copy, with ``build``
a link to an empty folder, ran ``make signoff``. Make rebuilt release 1.1's
base layout from synthesis to GDS and held it to
``eco/metal/release-1.1.digest`` (34 of 34 GDS layers and the DEF as
released), built the metal revision and the pin ECO revision on it, and then
ran the two revisions' sign-off runs side by side on 7 threads each,
followed by each revision's own checks. The builds took 3 minutes, the two
sign-off runs 96 minutes side by side (09:23 to 10:59; the metal revision's
DRC 5,789 s), and the own checks 7 minutes. The whole target took 6,343 s
(106 minutes, against 202 minutes for release 1.2's ``make signoff`` with the
two runs one after the other), with exit status 0. The pin ECO revision's run is
run 025.

The patch's RTL and model part is unchanged. Its first 227 lines, which
patch ``rtl/`` and ``model/``, are equal to release 1.2's (commit f38efcb)
byte for byte, and the patched copies of ``rtl/`` made from the two commits
are equal as trees (``diff -r`` prints nothing). In ``model/`` only the case
generator ``make_cases.py`` differs, by the new steps of the ``late`` and
``breakdown`` cases; ``pcg_model.py`` and ``test_model.py`` are equal. The
rebuilt metal revision's final DEF and netlist are equal to run 032's byte
for byte (DEF sha256 ``04cadd35...``). Its GDS differs from run 032's file
only in the date stamps of its records: ``checks/mask_xor.py`` between the
two finds no changed layer among the 34.

.. code-block:: none

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  slack        39 of 39 items passed, 193 s
    PASS  frozen       8 of 8 items passed, 220 s
    PASS  power        4 of 4 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 380 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  lvs          11 of 11 items passed, 714 s
    PASS  drc          3 of 3 items passed, 5789 s
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alabaster_pcg_metal: 31 passed; not applicable: rebuilt, levels, faults

    layout digest: PASS
    mask xor: PASS (changed: Metal2, Via1, Via2, Metal3, Via3, Metal4)
    spares: 51 groups, 1022 cells, 16,416.7 um2, worst distance 191.6 um at u_lane_1.gather_write_data\[14\]$_DFF_P_, 8 used
    scan shift: all chains PASS
    eco latency: 640 beats, first beat of step 0 at cycle 31069, end of step 9 at cycle 92782, PASS
    clk_core: 6937 registers, 8 SRAMs; insertion 1.672 ns, skew 0.243 ns, mean 1.607 ns, SRAMs 1.429 to 1.442
    clk_core: 6937 registers, 8 SRAMs; insertion 0.738 ns, skew 0.129 ns, mean 0.694 ns, SRAMs 0.608 to 0.625
    patch timing slow: patch setup 1.245 ns, hold 0.561 ns
    patch timing fast: patch setup 4.973 ns, hold 0.199 ns
    metal own checks: 11 passed, 0 failed

.. list-table:: Against release 1.2 (run 032)
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 037
   * - Setup slow / fast
     - +0.646 / +2.861 ns
     - +0.646 / +2.861 ns
   * - Hold slow / fast
     - +0.371 / +0.066 ns
     - +0.371 / +0.066 ns
   * - Nets rerouted, cells touched
     - 21, 0
     - 21, 0
   * - Wire length
     - 2,796,880 um
     - 2,796,880 um
   * - IR drop
     - 0.050%
     - 0.050%
   * - Bench figures (lanes, iteration, first beat, step, workload cycles)
     - 3, 608, 6,400, 6,463, 68,113
     - the same
   * - Coverage, lines / branches
     - 99.5% / 98.3%
     - 99.5% / 98.5%
   * - Mutants, default draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20, the same survivors
   * - Power on the workload
     - 52.415 mW
     - 52.408 mW
   * - Bench time in the sign-off
     - 43 s
     - 54 s

Every layout figure equals run 032's. Of the bench's figures, coverage rose
(branches 98.3% to 98.5%) and power moved by 0.007 mW (0.01%): the workload
run now writes ``ITER_LIMIT`` and ``THRESH_HI`` during each step and reads
``CYCLES`` in the first iteration, which adds bus activity to the window that
power is taken from. The record check passed within its 2%. Because both
sign-off runs go side by side, ``make signoff`` refuses ``--record``; the new
power figure was recorded afterwards with ``signoff run --only power
--record`` on this clone's build (see *Recording* below).

Recording
---------

After the release runs (run 018), ``signoff run
signoff/alabaster_pcg_metal.toml --only power --record`` and the same for
``signoff/alabaster_pcg_eco.toml`` renewed the two power figures in
``runs/signoff.csv`` in the same clone (145 s each): 52.4152 to 52.4084 mW
for the metal revision and 52.4161 to 52.4092 mW for the pin ECO revision.
No other figure moved. The base configuration's row keeps release 1.1's
figures, since its sign-off was not run with the new bench.

Not run: density (no fill is drawn), and the base's own sign-off, which
stays that of release 1.1 (run 014).
