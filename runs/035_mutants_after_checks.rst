Run 035: better tests for the control survivors
===============================================

Run 033 drew mutants from the register block and the sequencer alone and
caught 205 of 240, with three of eight draws under the sign-off bar of 26 of
30. Each survivor was taken in turn: where a port or a register can show the
mutant under the specification, a check was written from *Alabaster-PCG
interface* and *Alabaster-PCG specification* into one of the twelve existing
runs; where none can, the reason was worked out from the RTL and the runs.
Every existing assertion and comparison of the bench stays.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Check
     - Run
     - Catches
   * - ``ITER_LIMIT`` lowered and the threshold moved after each strobe of a
       step with room for a solve, both restored after the output; the step
       must keep its strobe's settings
     - every step run
     - ``step_accept`` inverted or stuck at 1 in the logic of
       ``iteration_limit`` (probe 2-103, 7-97)
   * - ``CYCLES[15:0]`` read in iteration 0 of a run's first iterating step
       must be 0
     - step runs
     - bit 6 of ``iteration_length`` (5-6)
   * - A patch walk that outlasts the output (``F = 200``), the next strobe
       at the edge after ``W``, a packet one edge late (odd ``L = 67``), an
       output held back for 8,250 cycles
     - ``late``, both seeds
     - ``output_done`` and ``step_accept`` in its logic (5-8, 6-20),
       ``walk_end`` in ``step_end`` (5-99), the ``packet_good`` values and
       inversion of ``walk_pending`` (3-100, 4-108, 5-105, 6-99, 8-96), bit 3
       of the step cycle count (3-29), ``remaining`` never reaching zero
       (3-107, 5-93), ``solve_go`` in ``spmv_start`` (2-94)
   * - 254 short steps after the case, ``STEP_INFO[31:16]`` must read 260
     - ``strobes``
     - bit 8 of the step count (3-109)
   * - A step whose only saturation is in pass R0, so ``OVERFLOW`` must come
       from the flush end
     - ``breakdown``
     - the ``FLUSH_LAST`` decode of ``set_overflow`` (3-3)
   * - ``hresetn`` at 56 points, an eighth of an hclk cycle apart, across a
       gather read or write; an access in the first cycle after the reset
       reads another lane's bank word
     - ``reset_sweep``
     - no survivor; it holds the specified outcome (write once or not at all,
       first access completes)
   * - Word 77 of every lane's bank and gather copy with a value of its own,
       read back in both lane orders; the absent fourth lane's word refused
       with ERROR
     - ``registers``
     - no survivor (see the lane select below)

Each new check was seen to fail: each caught mutant fails its run, and a
copy of the bench with one wrong expected value in each of the last two
checks failed ``registers`` and ``reset_sweep``. The late and breakdown cases
are written by ``model/make_cases.py``, and ``test_cases_are_current`` holds
the committed cases to it.

Results
-------

``make metal-mutants-probe`` on the patched copy, commit 3ac754a, which has
the bench of commit 8d92b1c. Before is run 033 at commit f38efcb.

.. list-table::
   :header-rows: 1

   * - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - default
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20
   * - 2
     - 23 of 30
     - 23 of 30
     - 16 of 20
     - 18 of 20
   * - 3
     - 24 of 30
     - 26 of 30
     - 17 of 20
     - 20 of 20
   * - 4
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
   * - 5
     - 23 of 30
     - 25 of 30
     - 16 of 20
     - 19 of 20
   * - 6
     - 26 of 30
     - 27 of 30
     - 15 of 20
     - 16 of 20
   * - 7
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 18 of 20
   * - 8
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20
   * - Sum
     - 205 of 240
     - 210 of 240
     - 133 of 160
     - 145 of 160

Two draws stay under the bar for the whole draw, seeds 2 and 5, against
three before. The sign-off configurations' own draws over every module were
run again at the same commit: the default draw of the base configuration
catches 27 of 30 and 19 of 20 as before, and the second draw (``--seed 2``)
catches 25 of 30 and 18 of 20 on the base, metal and pin ECO configurations
alike, the same five survivors as before (listed in *Alabaster-PCG
verification*). The default draws of the metal and pin ECO configurations
are part of their sign-off runs 037 and 025.

Survivors left
--------------

No check was found for the survivors below. Each reason was worked out from
the RTL and from traced runs; none was proved by the sign-off command, which
left them undecided within its minute.

- Values that a unit takes only with its start pulse: the pass kind, read
  and write slots, step source and step length are taken by the vector unit
  at a pass start, ``spmv_warm`` by the lanes at a product start, and
  ``div_beta`` by the divider at a division start. Every start that uses one
  of them sets it in the same cycle, so a value set early, late or wrong in
  another phase is never used (1-102, 1-107, 2-6, 2-23, 2-102, 3-5, 3-10,
  3-13, 4-93, 5-21, 5-22, 5-25, 6-7, 6-101, 7-17, 7-98, 8-30). Two decode
  mutants of the step source load the unit step where it does no harm: in
  pass P0, which reads no store-B operand (5-96), and at patch phase 223,
  where pass R0 needs it anyway (6-106).
- Extra captures of ``r.z``: the sum of pass R0 and of pass 1 is final before
  its capture and held until the next such pass, and the convergence test
  reads it only at its two test phases, so an extra capture takes the same
  value (1-25, 1-100, 2-9, 2-21, 7-92).
- Cases that no input reaches: ``remaining`` is 0 whenever no step is in
  progress (3-18); with no step in progress nothing assigns the phase count or
  the write slot (6-90, 8-104); the patch phase ends at 327 and never reaches
  839 (7-10); the step cycle count saturating at 8,189 instead of 8,191 is
  read only at the flush end, which is at most 8,183 (1-31).
- Lost resets of registers that are loaded at every clk_core edge from
  registers that are reset (``input_deadline``, ``host_req``,
  ``set_refused``, ``walk_end``: 2-1, 5-26, 6-108, 7-13). The core reset
  reaches them through a synchronizer that holds it for at least two clk_core
  edges, and the clock runs during a reset, so each takes its reset value
  before the reset ends. Only a reset straight from the port in scan mode
  could show them.
- The lost reset of ``access_error`` (2-19, 8-10): it is loaded at every
  response of the register block, and the bridge reads it only with the
  response that loads it.
- The lost reset of ``memory_busy`` (5-14): left set by a reset that cuts a
  memory access, it makes the register block answer once about four cycles
  after the reset. The bridge is idle then and ignores the answer, and no
  access reaches the core sooner than seven cycles after the reset.
- The bridge's bus side without ``hresetn`` (2-2 at ``u_bus_reset``, 8-2 at
  the bridge's pin): a cut access's request stays up and holds the bus side
  busy, as the reset's own hold does. The core acknowledges 62 to 63 ns after
  the request rises, and a difference would need the acknowledge to come
  after the first access following a minimum-length reset had looked at it,
  about 68 to 75 ns. At 80 MHz on hclk and either core period no run can
  show it.
- The scalar unit's reset pin held inactive (4-24): the convergence flag is
  recomputed from a fresh ``r.z`` before it is tested, and a division cut by
  the reset ends long before the next step's first division.
- Register block paths that only the absent fourth lane or an undefined read
  would show: the lane select and the bank or gather select differ only for
  lane 3's range, which the bus slave refuses with ERROR (1-28, 6-13); the
  zero word of a response without register data reaches ``hrdata`` only on
  an ERROR response or a write, where AHB-Lite leaves it undefined (1-23). The
  host request's address, loaded in every cycle instead of at an issue, takes
  the access address, which changes only at a new access (1-92), and its
  write flag, inverted while it holds, toggles only between requests, while
  the memories read it only in the request's cycle (2-98).
- The register block's clock gate with its test enable held low (6-24):
  ``scan_mode`` is held low in functional operation and no functional port or
  register shows it.

Not run: the four-state simulator and the gate-level runs on the new checks
outside the sign-off runs 037 and 025, and the probe at 6.666 ns.
