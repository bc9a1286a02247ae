Verification
============

The block is verified against *Alabaster-PCG specification* and
*Alabaster-PCG interface* by a bit-exact reference model, a self-checking
top-level testbench written from those documents, the sign-off command's
function checks, and the project's own checks in ``checks/``.

RTL freeze
----------

The RTL is frozen at commit df7a26f, the last commit that changes ``rtl/``.
The routed timing, the sign-off runs, the bench and the review called for no
later change. A later RTL change needs a reason from a report, a review or a
failing test, and a run record.

Reference model
---------------

``model/pcg_model.py`` is the executable form of the specification: number
formats, the reciprocal and the divider, the loader with its fit checks, the
memory images, the solve with its fixed schedule, and the input rules that
decide each step's output and status. ``model/make_cases.py`` writes the test
cases into ``tests/cases/lanes3`` and ``tests/cases/lanes4``. Each case holds
the AHB load list, the step plan with expected outputs and status, and a short
description. ``python3 model/test_model.py`` runs the model's own checks,
among them the two refused loads (too many slots, one lane's patch list over
64 words) and a comparison of the fixed-point solve with a floating-point
one.

Testbench
---------

``tb/alabaster_pcg_tb.sv`` loads the model over AHB as software would, reads
``LANES`` to pick the case folder, and checks every output beat, the
first-beat edge, the ``tlast`` edge of each packet where the case gives it,
``STEP_INFO``, ``STATUS`` and ``CYCLES``. Two checker modules hold the ports to
the AHB-Lite and AXI4-Stream rules in every run. ``tb/run.sh`` runs the list in
``design.json`` in Verilator, and ``tools/bench_four_state.sh`` runs it in the
team's four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``workload``
     - Ten back-to-back steps 6,850 cycles apart with switch changes, 576
       stored entries in rows of 2 to 8 (R1, R15); prints the step figures
   * - ``patch_max``
     - 48 two-node switches changing in one step and back (R2)
   * - ``full_scale``
     - Saturation and large residuals (R3, R13)
   * - ``parity``
     - Steps after even and odd iteration counts (R4)
   * - ``late``
     - Late packet, packet at the first-beat time, warm start that no longer
       fits, ``F = 64`` (R5)
   * - ``strobes``
     - Backpressure across a strobe, early and missing ``tlast`` (R6, R11,
       R12)
   * - ``breakdown``
     - ``pq <= 0`` after an iteration, warm start without room for an
       iteration (R9)
   * - ``resets``
     - Each reset alone in mid-traffic, a core reset in mid-step with refused
       strobes and a reload (R7, R10, R12), accesses in the first cycle after
       each reset, resets at their minimum length alone and together
   * - ``reset_sweep`` (two hclk phases)
     - A core or bus reset in each cycle of an AHB transfer (R14)
   * - ``registers``
     - Every register's reset value, fields, ERROR cases, AHB bursts
   * - ``late`` with a random start state
     - Random initial register values before reset

The workload run gives the figures that the specification's step goals read:
three lanes, 608 cycles an iteration (limit 716), the first beat at 6,400
cycles and the step at 6,463 cycles (limit 6,850).

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and
draws mutants of the RTL. At commit bbabcc1 (run in build/mutants/so) the runs reached 99.5% of lines
and 98.1% of branches. The default draw caught 27 of 30 mutants and 19 of 20
in control logic. A second draw (``--seed 2``) caught 25 of 30, one under the
bar, and 18 of 20.

Survivors of the default draw, each traced at the ports over all twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - Store A's read enable high during writes
     - The write becomes a write-through; every reader samples only in its
       own read's data cycle, so only ``hrdata`` during a write's data phase
       changes, which AHB-Lite leaves undefined
   * - The scalar unit takes ``rz`` in every cycle but the capture pulse
     - ``rz`` is final six cycles before the pulse and held, so the same
       value is taken one cycle earlier
   * - Lane 2's patch entry register loads except at the slot read
     - The entry stays on the bank's read data for two more cycles, so the
       register is reloaded with the same word before it is used
   * - Store B's pass accesses left out of its busy flag
     - The fixed schedule never overlaps them with row writes

The seven survivors of the second draw show identical port traces in every
run but one, which is the store-B twin of the first row above. They remain
listed as a weakness of the bench against that draw.

Known misses
------------

- In four-state simulation ``patch_max`` streams unknown values in its first
  step: that step converges at the warm start, and the flush multiplies store
  B words that were never written by a zero step length, which four-state
  arithmetic keeps unknown. The two-state run of the same test passes. The
  miss stays in ``tools/bench_four_state.sh`` as a failing run.
- Not driven from the ports: an ``ENABLE`` write in the same clk_core cycle
  as a strobe, and a sticky-bit clear in the same cycle as a hardware set.
  Their outcomes are stated in the interface and follow from the RTL's
  priority, but no run places them.

Project checks
--------------

``checks/README.rst`` lists the project's own checks: the floorplan and scan
targets, the scan shift through every chain, the unknown-value check of the
control outputs after reset, the clock insertion and skew measurement, and
utilization.
