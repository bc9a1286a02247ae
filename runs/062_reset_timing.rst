Run 062: timing of hresetn's release at the AHB slave
======================================================

The AHB slave takes ``hresetn`` straight from the port, so that it accepts a
transfer in the first cycle after the reset, and relies on AHB-Lite's rule
that ``HRESETn`` rises in step with ``hclk``. Its release is therefore a
synchronous input of the slave's 38 asynchronously reset registers, with
recovery and removal checks. The constraints bounded both reset ports by one
core period with ``-ignore_clock_latency`` and no input delay, and dropped
their hold checks, so neither the block's timing nor the hand-off constraints
checked that release.

Commit cb23b77 gives ``hresetn`` the AHB input delay of 5.6 ns against
``hclk``, keeps a crossing bound and no removal check only on its path into
the bus reset synchronizer (the bound counts from ``hclk``'s edge, so it is
the core period plus the 5.6 ns), and leaves ``rst_core_n`` as it was, since it
reaches only its own synchronizer in functional mode. ``make reset-timing``
(``flow/reset_timing.tcl``) reports the paths from ``hresetn`` into ``u_ahb``
at each corner, each in a run of its own, and fails when a check is missing
or negative.

On the layout of commit a4e42c2, worst slack in ns::

    old constraints, both corners:
    reset timing: slow corner, hresetn to u_ahb: recovery unconstrained; removal unconstrained
    new constraints:
    reset timing: slow corner, ... recovery 38 checks, worst slack 4.466 at u_ahb.hrdata[6]; removal 38 checks, worst slack 0.052 at u_ahb.hrdata[3]
    reset timing: fast corner, ... recovery 38 checks, worst slack 5.669 at u_ahb.hrdata[6]; removal 38 checks, worst slack -0.213 at u_ahb.hrdata[3]

The old layouts missed removal at the fast corner by 0.206 to 0.268 ns, and
the grade at the slow corner by 0.082 ns, because no stage had repaired
against the check. The layouts of run 063, built with the new constraints,
meet both checks at both corners:

.. list-table::
   :header-rows: 1

   * - Layout (run 063)
     - Recovery slow / fast
     - Removal slow / fast
   * - metal
     - 4.350 / 5.613
     - 0.766 / 0.097
   * - ECO
     - 4.350 / 5.613
     - 0.766 / 0.097
   * - 150 MHz grade
     - 4.726 / 5.768
     - 0.893 / 0.139
   * - four lanes
     - 4.235 / 5.564
     - 0.766 / 0.090
   * - low power
     - 4.579 / 5.708
     - 0.899 / 0.151

Sign-off's configurations give ``hresetn`` the AHB budget in their port
tables, since its ``sdc`` check fails a port delay without one. The
exceptions that sign-off records change with the constraints; run 064
records them again.
