Run 060: CI with the low-power revision
=======================================

``bash .ci/run`` ran in a clean clone of commit c57f8dc with an empty HOME,
under ``/var/cache`` with no lock beside it, and exited 0 after 989 s
(16.5 minutes, against the aim of 20). The sign-off queue of run 057 ran on
the same machine meanwhile, with two sign-off runs in their DRC decks, and
one build at a time of the widened-enable check beside them, so the time is
that of a loaded machine.

``make ci`` now ends with the revision's parts: its source copy, sign-off's
lock, design, bench, coverage and mutant checks on its RTL, the flow through
placement on the base's floorplan with its timing, the bench's twelve runs on
the placed netlist, the early sign-off run, the floorplan, scan and spare
checks, and the unit proofs. The digest guards of release 1.1's placed base
and of the metal revision's patched copy passed as before.

.. code-block:: none

    PASS  mutants      2 of 2 items passed, 165 s
    SIGNOFF PARTIAL alabaster_pcg_lp (not signed off): 4 passed; not applicable: lock; ...
    netlist bench: 15 passed, 0 failed
    SIGNOFF PARTIAL alabaster_pcg_lp (not signed off): 3 passed; not applicable: lock, placement; ...
    floorplan targets: PASS
    spares: 45 groups, 902 cells, 14,500.7 um2, worst distance 196.2 um at u_vector.u_store_a.read_data\[63\]$_DFF_P_, 0 used
    proofs: 5 passed, 0 failed, 0 undecided (listed)
    === test: passed
    ci exit 0 after 989 s

The mutant draw in CI gave the same survivors as sign-off's (6, 9, 20, 29 and
98). CI took 461 s at release 1.4 (run 051); the revision adds about nine
minutes, most of it its mutants, its flow and its proofs.
