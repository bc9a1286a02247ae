Metal revision
==============

The metal revision of ``alabaster_pcg`` is the base design with the sticky
``STATUS`` bit 9, ``UNCONVERGED``. The change to the RTL, the model and the
bench is ``eco/metal/unconverged.patch``, which ``make`` applies to a copy in
``build/metal/src/``; ``rtl/`` stays the base design. The revision is laid
out by the base's own flow, stages and settings from that copy, in
``build/metal/``, on the base's frozen outline and with the base's pins, so it
is a drop-in for the base. The pin ECO revision is built on it
(*ECO revision*).

Building it
-----------

The targets are in ``eco/metal.mk``, which the ``Makefile`` includes. Each
layout target runs the flow target of the same name with ``METAL=1``, which
selects the patched copy's ``design.json`` and ``build/metal/``.

============================== ==========================================================
Target                         Result
============================== ==========================================================
``make metal-source``          ``build/metal/src/``: the patched copy of ``rtl/``,
                               ``model/``, ``tb/`` and ``design.json``
``make metal-place``           the flow through placement
``make metal``                 ``build/metal/6_final.odb``, ``.def`` and ``.v``, the spare
                               list and the reports of each stage
``make metal-gds``             ``build/metal/6_final.gds``
``make metal-equivalence``     the placed netlist against the patched RTL
``make metal-ci``              what CI runs of the revision: the flow through placement,
                               sign-off's early run, the floorplan, scan and spare checks
``make metal-signoff``         ``signoff/alabaster_pcg_metal.toml`` into
                               ``build/signoff/alabaster_pcg_metal``, then
                               ``make metal-own-checks``
============================== ==========================================================

Sign-off
--------

``signoff/alabaster_pcg_metal.toml`` has the base configuration's settings
with the patched copy's ``design.json`` and the files in ``build/metal/``.
It includes ``signoff/alabaster_pcg_metal.limits.toml`` ahead of the locked
limits, which holds the bench's step, first-beat and iteration cycles to the
base's. The ``[frozen]`` table compares the final layout with the base's,
``build/flow/6_final.def``, and keeps the ports, the pins and their order and
the outline.

``make metal-own-checks`` runs the floorplan, utilization, spare, scan shift,
four-state and clock tree checks, the step latency against the base's final
netlist (``checks/eco_latency.py``) and the equivalence of the placed netlist
with the patched RTL.

Spare-cell stages of releases 1.2 to 1.5
----------------------------------------

Releases 1.2 to 1.5 made the same bit in the metal and via layers of release
1.1's base layout, from its spare cells. The stages that did so stay in this
folder and are no longer part of the build or of CI: ``patch.tcl``,
``route.tcl``, ``splice.py``, ``final.tcl``, ``patch_timing.tcl``,
``image.tcl``, ``cones.py``, ``synth_patch.py``, ``cut.py``, their settings in
``settings.tcl`` and the digest of release 1.1's layout in
``release-1.1.digest``. ``settings.tcl`` names the nets and the spare group
g29 of release 1.1's netlist, which a base with another netlist does not
have. To run them, check out commit d209da1, where ``make metal`` builds the
metal revision with them; *Metal revision* of that commit describes the
stages.
