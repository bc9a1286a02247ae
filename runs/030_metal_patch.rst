Run 030: the metal revision's patch
===================================

Release 1.2 adds the sticky ``STATUS`` bit 9, ``UNCONVERGED``, in the metal
and via layers of release 1.1, from its spare cells (*Metal revision*).
This run built the patch stage and its checks on the working copy, from
commit 4c788df on, with release 1.1's layout rebuilt by the flow in
``build/flow`` (its final DEF has the digest of release 1.1's clean build,
f6a7d861...). The whole sign-off of the result is run 031.

Function
--------

``eco/metal/unconverged.patch`` adds the register ``u_regs.unconverged`` and
the sequencer's set term. The bench's twelve runs are the most that the
sign-off command takes, so the checks of bit 9 went into the existing runs
(*Alabaster-PCG verification*, section *UNCONVERGED*). The sign-off command
on the patched copy, with the base configuration pointed at it
(``--only design,bench`` and ``--only coverage,mutants``), passed all twelve
runs with the step figures of release 1.1 (608, 6,400 and 6,463 cycles),
reached 99.5% of lines and 98.3% of branches, and caught 27 of 30 mutants and
19 of 20 in control logic. No mutant of that draw fell on the new logic. The
release 1.1 RTL under the patched bench failed the ``breakdown`` and
``resets`` runs, and a copy in which the clear wins over the set failed the
clear sweep.

Taps and spares
---------------

Every signal that the patch needs lay within 150 um of group g29, so one
group serves it and no tap needs a spare buffer:

.. code-block:: none

    patch: tap status_write           _02423_                      2 loads, 1 copies,  127.0 um from spare_g29_nand2_0
    patch: tap write_data_9           u_bridge.access_write_data\[9\] 6 loads, 2 copies,  106.4 um from spare_g29_nand2_0
    patch: tap flush_record_n         _02525_                      4 loads, 2 copies,   85.6 um from spare_g29_o21ai_0
    patch: tap converged_result_n     _33176_                      1 loads, 1 copies,   64.1 um from spare_g29_inv_0
    patch: tap status_read            _00692_                      4 loads, 1 copies,  144.8 um from spare_g29_and2_0
    patch: tap capture_n              _00410_                      4 loads, 1 copies,  143.2 um from spare_g29_and2_0
    patch: tap read_data_9            _01818_                      1 loads, 1 copies,   68.4 um from spare_g29_a21oi_0
    patch: tap core_reset             net5305                      7 loads, 141 copies,    8.5 um from spare_g29_flop_0
    patch: tap unconverged            scan_36726_Q                 1 loads, 1 copies,    0.0 um from spare_g29_flop_0
    patch: 9 cells, 7 new nets, 21 nets to route

The taps' functions were read from the routed netlist before the table was
written: ``_00692_`` is the register page with index 7, ``_00410_`` is
``!capture``, ``_02525_`` is ``!(step_active & state == FLUSH &
phase_count == 159)`` and ``_33176_`` is ``!(converged_seen & !overflow &
step_active)``. The reset leaf ``net5305`` takes its eighth load, the
library's limit. On the placement's estimate the slowest touched net is
``_00692_`` (a NOR3 with one more load, 0.866 ns, against 2.5 ns).

The first table used the group's MUX2 for the read-back. In the scratch
session its output had no access point (DRT-0073), because the wires that
release 1.1 routed past the unused cell, now held, shut it in. The read-back
now takes the AOI21 and the second inverter, one cell more.

The miss check was seen to stop the stage twice, on copies of the script in
a scratch folder: with the fanout limit set to 4 after the taps were chosen
(7 misses, ``net5305`` with 8 loads among them), and with a 0.5 ns slew limit
(14 misses on ``_00692_`` and ``u_bridge.access_write_data[9]``). Its first
version read ``report_check_types`` as a return value, which is empty, and
so missed every slew; the stage now writes that report to a file and reads
it.

Routing
-------

With every other routed net held as special wiring (48,859 nets, 812,151
shapes), the scratch session routed the 21 nets in 4 s with no marker. On
Metal2 to Metal5 the router used all four layers (1,420 um); limited to Metal2
and Metal3 it took 1,446 um and 178 vias, so that setting stays. The spliced
layout had no router marker, antenna or wiring fault, and its component
section is the base's line for line. The frozen check (``--only frozen``)
gave 0 cells added, removed, resized or moved and 21 nets rerouted.

``make metal-masks`` then compared release 1.1's GDS with the metal
revision's. Metal2 (119.1 um2 of XOR), Via1 (25 cuts), Via2 (180), Metal3
(178.8 um2), Via3 (5) and Metal4 (14.7 um2) differ; every front-end layer,
Metal1, Via4, Metal5 and the top metals do not. Via3 and Metal4 change only
because ``_00692_`` and ``u_bridge.access_write_data[9]`` had Metal4 segments
that their second routing does not keep. Keeping a tap's wires and routing
only its new branch would save those two masks; the stage does not do that.

A first comparison failed on Activ, GatPoly, Cont and four more front-end
layers. ``build/flow/6_final.gds`` in the working copy was older than its DEF
and came from another layout, so ``make gds`` wrote it again; the same
comparison against release 1.1's GDS from its clean build then showed the
metal layers alone. The committed digest was written from the rebuilt files
and checks equal against that clean build's DEF and GDS.

Equivalence
-----------

The metal netlist was proved equal to the patched RTL in 18 s. A fresh
synthesis of the patched RTL gave other structure in 483 of the 493 product
registers' cones (``1_synth.cones.rpt``), while synthesis of release 1.1's
own RTL gives the same netlist byte for byte, so ``files.synth`` is release
1.1's netlist with the same patch. The first version of that patch took the
taps by net name and the proof ended without an answer, naming the clear term:
in the synthesized netlist ``_02423_`` is ``!status_write``, since repair
restructured the inverter pair behind it. ``eco/metal/synth_patch.py`` now
finds each tap by its function over the same registers, and the proof passed.

With the new register taken out and the read-back cut, the metal netlist
equals release 1.1's RTL; with the deliberate extra change (read data bit 10
from the read-back gate) the checker answered NOT-EQUIVALENT (exit 1), as
``make metal-cut-equivalence`` requires.

Timing
------

The stage's report on the router's extraction gives the patch +1.583 ns of
setup at the slow corner (into ``u_regs.access_read_data[9]``) and +0.201 ns
of hold at the fast one. ``eco/metal/patch_timing.tcl`` on the parasitics of
a partial sign-off run (``--only`` without DRC, LVS and the bench) gives
+1.245 ns setup slow and +0.199 ns hold fast through the patch. The base's
worst path, from ``u_regs.host_write_data`` to
``u_lane_2.gather_write_data``, reads the same before and after in that
script: +0.564 ns slow (release 1.1's sign-off parasitics against the metal
revision's). The script times without sign-off's derating settings, so it
reads that path 0.08 ns below sign-off's +0.646 ns. The partial sign-off run
itself gave +0.646 ns setup and +0.066 ns hold, release 1.1's figures.

Not run here: DRC, LVS, power, IR, the bench on the netlist, coverage and
mutants of the metal revision's sign-off; run 031 runs them.
