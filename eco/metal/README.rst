Metal revision
==============

The metal revision of ``alabaster_pcg`` adds the sticky ``STATUS`` bit 9,
``UNCONVERGED``, to the signed-off layout of release 1.1 in the metal and via
layers alone. It is built from the spare cells of release 1.1: no cell is
added, removed, moved, resized or swapped, fill included, and the clock tree,
the power grid, the pins and the outline stay as released. The RTL, the bench
and the flow of release 1.1 stay as they are, so that ``make`` rebuilds its
layout. The change to the RTL, the model and the bench is
``eco/metal/unconverged.patch``, which ``make`` applies to a copy in
``build/metal/src/``. The pin ECO revision of release 1.2 is built on this
revision (``eco/README.rst``).

Building it
-----------

The targets are in ``eco/metal.mk``, which the ``Makefile`` includes.

============================== ==========================================================
Target                         Result
============================== ==========================================================
``make metal-source``          ``build/metal/src/``: the patched copy of ``rtl/``,
                               ``model/``, ``tb/`` and ``design.json``
``make metal-digest``          release 1.1's rebuilt layout held to
                               ``eco/metal/release-1.1.digest``
``make metal``                 ``build/metal/6_final.odb``, ``.def`` and ``.v``, the spare
                               list and the reports of each step
``make metal-gds``             ``build/metal/6_final.gds``
``make metal-synth``           ``build/metal/1_synth.v``, the netlist for sign-off's
                               ``equiv`` check
``make metal-equivalence``     the metal netlist and ``1_synth.v`` against the patched RTL
``make metal-cut-equivalence`` the metal netlist with the new register and the read-back
                               cut, against release 1.1's RTL, and the same with a
                               deliberate extra change, which must fail
``make metal-masks``           ``build/metal/masks.rpt``, the two layouts compared layer by
                               layer
``make metal-signoff``         ``signoff/alabaster_pcg_metal.toml`` into
                               ``build/signoff/alabaster_pcg_metal``, then
                               ``make metal-own-checks``
============================== ==========================================================

The steps
---------

``make metal`` copies release 1.1's final views into ``build/metal/base/``
and compares that copy with release 1.1 before anything reads it: the
digest of the final DEF as a whole, wires included, and a digest of each GDS
layer (``checks/layout_digest.py``). A difference stops the build, since the
patch reuses every mask of release 1.1 that it does not change. If you rebuild
release 1.1 on purpose, ``make metal-digest-record`` writes the file again.

#. ``eco/metal/patch.tcl`` edits the netlist in the router. The patch is the
   table ``patch_pins`` in ``eco/metal/settings.tcl``. Each tap names the net
   of release 1.1 that carries its signal, and the stage chooses among that
   net and its copies behind buffers the nearest one with at most seven loads,
   because repair built the reset tree and the wide nets to the library's
   fanout limit of eight and no buffer can be added. A tap more than 200 um
   from its gate stops the stage, since it would need a spare buffer. The
   stage then checks the fanout, slew and load of every touched net on the
   placement's estimate and stops on any miss, destroys the wires of those
   nets and writes ``6_1_patch.def`` with the list ``6_1_patch.nets``.
#. ``eco/metal/route.tcl`` reads that DEF in a scratch session, turns every
   other routed net into special wiring shape by shape, and routes the
   patch's nets alone, on Metal2 and Metal3. The router can neither move nor
   reroute a held net, so the neighbours and the clock trunks keep their
   wires.
#. ``eco/metal/splice.py`` takes the new routes from the scratch DEF into the
   patched DEF, after checking that each net has the same pins in both.
#. ``eco/metal/final.tcl`` checks routing, antennas, placement and supplies,
   writes the views and the spare list with a ``use`` column, and reports the
   patch's paths at both corners on the router's extraction
   (``6_final.patch.rpt``). An antenna on a patch net would be mended by
   routing it on other layers, never by a diode, which is a base-layer cell.

The patch
---------

The new register is spare flop ``spare_g29_flop_0``, in group g29 near the
register block. It keeps its clock leaf, its scan input, its scan enable and
its place in chain 6; its data input leaves the tie cell and its reset goes to
a leaf of the core reset tree. The gates come from the same group.

================== ===================================================================
Cell               Function
================== ===================================================================
``nand2_0``        clear term, ``!(status_write & access_write_data[9])``
``nand2_1``        hold term, ``!(unconverged & clear term)``
``inv_0``          converged result, from the sequencer's
                   ``!(converged_seen & !overflow & step_active)``
``o21ai_0``        next state, set at the flush's end unless converged, or held
``flop_0``         ``UNCONVERGED``
``and2_0``         ``STATUS`` read outside a store read-back
``a21oi_0``,       read data bit 9: the old input, or ``UNCONVERGED`` on a
``inv_1``          ``STATUS`` read, where bit 9 was 0
================== ===================================================================

The group's MUX2 would have served the read-back with one gate fewer, but the
wires around its output leave it no access point once every other net is
held, so the read-back uses the AOI21 and an inverter.

Masks
-----

``make metal-masks`` compares release 1.1's GDS with the metal revision's
layer by layer (``checks/mask_xor.py``). The front-end layers, Metal1,
Metal5, the top metals and their vias show no difference. Six masks change:
Metal2 and Metal3 with Via1 and Via2, which carry the new routes and their
connections down to the cells' Metal1 pins, and Metal3's neighbours Via3 and
Metal4, which lose the Metal4 segments of two taps (``_00692_`` and
``u_bridge.access_write_data[9]``). The stage routes every net whose pins
change again as a whole, so those two nets' old Metal4 wires go; a stage that
kept a tap's wires and added only the branch to its new load would leave
Via3 and Metal4 as released.

Equivalence
-----------

The metal netlist is proved equal to the patched RTL by the equivalence
checker. For sign-off's ``equiv`` check, ``build/metal/1_synth.v`` is the
synthesized patched RTL only if ``eco/metal/cones.py`` finds its multiplier
cones equal to release 1.1's synthesis; otherwise it is release 1.1's
synthesized netlist with the same patch (``eco/metal/synth_patch.py``), which
the equivalence checker proves equal to the patched RTL. The taps are found
there by their function over the same registers, since repair renamed and
restructured some nets between synthesis and the routed layout.

``eco/metal/cut.py`` shows that the patch changes nothing else. It takes the
new register out of the metal netlist, feeds its output from a free input,
and ties the read-back's input from it low; the result must equal release
1.1's RTL with that input added and unread. With a deliberate extra change (read
data bit 10 taken from the read-back gate) the same proof must fail.

Sign-off
--------

``signoff/alabaster_pcg_metal.toml`` has the base configuration's settings
with the patched copy's ``design.json`` and the files in ``build/metal/``.
It includes ``signoff/alabaster_pcg_metal.limits.toml`` ahead of the locked
limits: at most 21 nets routed again (the patch's own nets), no cell touched,
and the bench's step, first-beat and iteration cycles of release 1.1. The
``[frozen]`` table compares the final layout with ``build/metal/base/6_final.def``
and keeps the base layers, the clock tree, the ports, the pins and their
order, the outline, and the TopMetal1 straps with their vias.

``make metal-own-checks`` runs the digest, the mask comparison, the three
proofs, the utilization, spare, scan shift, four-state and clock tree checks,
the step latency against release 1.1's final netlist, and
``eco/metal/patch_timing.tcl``, which times the patch on sign-off's
parasitics, one corner a session.
