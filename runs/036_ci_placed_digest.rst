Run 036: CI holds the base flow's placed layout to a digest
===========================================================

Release 1.1's base layout is rebuilt by ``make signoff`` and held to
``eco/metal/release-1.1.digest``, but that check comes at the end of a
rebuild of several hours. A speed grade that adds its own settings beside the
base flow can move the base layout through the shared flow scripts, settings
and constraints, and nothing before sign-off would show it. CI already places
the base (``make flow-ci`` builds ``build/flow/3_place.def``), so ``make ci``
now also runs ``make placed-digest``, which holds that DEF to the committed
``flow/3_place.digest`` with ``checks/placed_digest.py``. The digest file is
written by ``make placed-digest-record`` and names that target, the script
and the DEF in its first line.

The existing layout digest needs a GDS and hashes the DEF as one file, so the
placed DEF has a small script of its own, and ``checks/layout_digest.py`` is
unchanged. The new digest holds the die area and, for each part of the DEF
(header, rows, tracks, vias, cells and masters, places of the SRAMs, of the
spare cells and of the other standard cells, pins, power grid, net
connections), the statement count and the sha256 of the sorted statements. A
failure names each part that moved.

Repeatability
-------------

The flow's inputs are those of the release commit f38efcb, whose rebuilt
base passed release 1.1's layout digest in runs 032 and 017. The placed DEF
was built three times from an empty ``build/flow`` (twice with ``make place``,
once inside ``.ci/run``) and the three files are equal byte for byte (sha256
``92209697...``, 165,019 lines). The DEF holds no date and no path, so the
digest covers all of its content, and only the order of statements and their
spacing are left out.

.. code-block:: none

    make placed-digest
    placed digest: checking build/flow/3_place.def
       read in 0.3 s: 46813 components, 249 pins, 46600 nets, 11 parts
       11 of 11 parts as in flow/3_place.digest, die area same
    placed digest: PASS

Seen to fail
------------

Three changes were made in the worktree one at a time, each followed by
``make placed-digest``, which rebuilt the placement from the changed inputs,
and each was reverted with ``git checkout``. A placement density of 0.62
instead of 0.60 in ``flow/settings.tcl`` gave:

.. code-block:: none

    placed digest: checking build/flow/3_place.def
       read in 0.3 s: 46800 components, 249 pins, 46626 nets, 11 parts
       components differs (cell names or masters): 46800 statements, 46813 in the digest file
       placement.spares differs (places of the spare cells): 962 statements, 1022 in the digest file
       placement.cells differs (places of the standard cells): 45830 statements, 45783 in the digest file
       nets differs (net connections): 46626 statements, 46600 in the digest file
       7 of 11 parts as in flow/3_place.digest, die area same
       this DEF's digest is in build/checks/3_place.digest
    placed digest: FAIL (4 differences)
    make: *** [Makefile:254: placed-digest] Error 1

.. list-table:: Changes and the parts that they moved
   :header-rows: 1

   * - Change
     - Rebuild and check
     - Parts that differ
   * - ``place_density`` 0.60 to 0.62
     - 11 s
     - components, spare and standard cell places, nets
   * - ``pin_pitch_side`` 2.52 to 3.00
     - 15 s
     - the same and the pins
   * - ``bus_period`` 12.5 to 12.0 ns in the functional SDC
     - 22 s
     - die area (2,271.84 um wide instead of 2,273.76), rows, tracks, cells,
       spare and standard cell places, pins, power grid, nets

The SDC change also reran synthesis, whose smaller netlist shrank the core.
After the pin pitch was reverted the placement was rebuilt and the check
passed again, with a DEF equal to the first one. After the SDC was reverted
the CI run below rebuilt it from an empty ``build`` and passed, again with an
equal DEF. The script's self-test
(``--self-test``, run by ``make placed-digest`` before the check) passed 15
of 15 cases in about 1 s. Its first version was seen to fail on its own case
of a grown die, which was reported twice, before the die area was taken out
of the parts.

Times
-----

On an empty ``build/flow`` ``make place`` took 19.6 s and 19.8 s, and
``make placed-digest`` takes 2 s with its self-test. The whole ``.ci/run`` at
commit 55b8cf7, from an empty ``build`` and an empty ``HOME``, passed in 176 s
on a loaded machine (load average near 14), against 174 s at e9038cb.

Not covered
-----------

The check stops at placement. Clock trees, repair, routing, fill and the GDS
are not compared in CI, and ``make signoff`` still holds the final layout to
release 1.1's digest. A change to the shared scripts that acts only after
placement (``flow/cts.tcl``, ``flow/cts_repair.tcl``, the routing and final
stages) passes CI and is caught there only. The digest also moves with a new
version of synthesis or of the router, and with the thread count, which the
synthesis stamp records; whether the placement itself depends on the thread
count was not tried. A new digest must be recorded only where the base layout
is meant to change.
