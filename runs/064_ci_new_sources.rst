Run 064: CI on the new sources
===============================

``bash .ci/run`` ran in a clean clone with an empty HOME, while ``make
signoff`` (run 065) built its layouts and started its first sign-off runs on
the same machine.

The first attempt, at commit aab9476, failed at ``make metal-source-digest``::

    release digest: FAIL build/metal/src differs (75 files, 9389c0f80f8df04e; recorded 75, 01032bc5d2fb5eb9)

The metal revision's patched copy includes ``tests/cases``, and the floorplan
check's case generator under ``tests/cases/checks`` had gained the frozen-core
cases after the digest was recorded. Commit b019294 records it again. Make
stops at the first failing target, so the parts after it had not run.

The second attempt ran on a clone whose tree is that of commit b0384aa (the
clone's commit had the same tree and an earlier message) and passed::

    === test: make ci
    ...
    ci exit 0 after 1063 s

Besides release 1.5's parts, CI now places the metal revision and runs its
early sign-off and its floorplan, scan and spare checks (``make metal-ci``).
The base's default mutant draw caught 27 of 30 and 19 of 20 in control
logic; its survivors are 5, 9 and 19 of this draw (``~write`` stuck at 1 in
store A's wrapper, the scalar unit's ``rz_first | rz_next`` and lane 2's
``patch_slot_issue``) and 99 in control logic (the vector unit's
``b_pass_busy``), release 1.5's survivors under new numbers, whose reasons
stand in *Verification*. The low-power revision's draw
caught 26 of 30 and 19 of 20, with the same survivors and 29 (``new_state``
bit 4 on its hold path), as in release 1.5. The low-power
revision's unit proofs passed 5 of 5, and its bench on the placed netlist passed its twelve runs with the cycle counts checked. 1,063 s is
under CI's aim of 20 minutes, with sign-off runs sharing the machine.
