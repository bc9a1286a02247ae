Run 063: the five layouts on the new sources
=============================================

The input unit, bridge and constraint changes (runs 061 and 062) reach every
revision, so every layout was built again: the base, the metal revision on
the patched copy, the pin ECO on the metal revision, the 150 MHz grade, the
four-lane derivative and the low-power revision (``make gds``, then ``make
metal-gds eco-gds grade-gds lanes4-gds lowpower-gds``, 8 threads). A full
build of all six takes about eight minutes.

Metal revision
--------------

The spare-cell stages that made the metal revision from release 1.1's
layout stopped at once on the new base::

    Error: patch.tcl, 106 patch: status_write is 385.4 um from spare_g29_nand2_0, beyond 200.0 um without a buffer

Their settings name release 1.1's nets and spare group g29, which a base
with another netlist does not have. Deriving a new spare patch would have
been a new ECO for a revision whose masks change anyway, so the metal
revision is now laid out by the base's own flow from the patched copy
(``make METAL=1``, commit 2700dfa), and the spare-cell stages stay in the
tree and run at commit d209da1.

Its first layout failed the four-state check: ``scan_out[5]`` was unknown in
all 631 samples, because chain 5 ended on a flop that is unknown after reset.
The base and metal flows now end their chains as the grade, four-lane and
low-power flows do (``--held-ends 3``, commit ff13f30), and the check sees no
unknown control output on either netlist.

The new input unit added a few flops, and the floorplan's sizing gave a core
one site wider (2,255.52 um), which would have moved the outline and every
east pin. The core is frozen at 2,254.56 x 1,130.22 um (commit 2700dfa), and
the floorplan check holds it to that size (commit 020de11).

Four-lane derivative
--------------------

The derivative's spare stage stopped::

    Error: spares.tcl, 145 spares: no free place within 190.0 um of the flop at 2243.1,975.2

Seven of the output unit's skid-buffer flops sat at about (2234 to 2275, 960
to 975) um, deep in the east column's northern third, which the spare cover
and the pin ECO keep free. The only place outside it within reach lay at
(2239.6, 797.6) um at a cell density of 1.00. These attempts followed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - groups allowed in the zone for flops that nothing else reaches
     - the spare check failed: group g51 in the ECO zone; reverted
   * - skid buffer fenced just below the zone
     - legalization pushed group g45 into the zone
   * - fence centred halfway between the middle and the northern third
     - a flop 204.7 um from its group: groups placed inside the fence had been
       pushed out of it by legalization, one by about 50 um
   * - the same fence, with fence regions blocked for the cover (commit
       be812a8)
     - 53 groups, worst flop 195.0 um from a group, spare check PASS

A fence around all of the output unit's registers was also tried on the way
and made scan stitching fail (no resettable flop to end the chain at
``u_sequencer.flush_end[7]``), so only the skid buffer is fenced.

Results
-------

The flow's own timing after the final stage, in ns, and the final layouts'
figures:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup slow / fast
     - Hold slow / fast
     - Cells
     - Utilization
     - Spare groups, worst flop
   * - base
     - 0.674 / 2.791
     - 0.335 / 0.068
     - 50,182
     - 52.58%
     - 44, 191.3 um
   * - metal
     - 0.639 / 2.853
     - 0.332 / 0.065
     - 50,361
     - 52.69%
     - 50, 196.2 um
   * - ECO
     - see its stage report
     - see its stage report
     - 67 moved, none added or resized (0.13%)
     - 52.69%
     - the metal revision's
   * - 150 MHz grade
     - 0.279 / 2.134
     - 0.370 / 0.088
     - 51,095
     - 52.88%
     - 47, 192.6 um
   * - four lanes
     - 0.558 / 2.766
     - 0.365 / 0.091
     - 54,407
     - 52.74%
     - 53, 195.0 um
   * - low power
     - 0.509 / 2.742
     - 0.329 / 0.091
     - 50,807
     - 52.62%
     - 48, 192.6 um

Every global route ended with no overflow and every detailed route with no
marker. The ECO stage's port report gives the west ports +0.294 ns and the east
ports +0.566 ns of setup slack at the slow corner against the ECO budgets.
The release of ``hresetn`` meets recovery and removal on every layout (run
062). The project's own checks that need no sign-off parasitics passed on
every revision; the clock tree check reads sign-off's parasitics and runs in
``make signoff`` (run 065).
