Run 034: the bench at 7.299 ns and at 6.666 ns
==============================================

The 150 MHz speed grade is to be judged by release 1.2's bench, so the bench
must first run at any clk_core period from 6.666 to 7.299 ns (review row R32).
Two things tied it to 7.299 ns. ``tb/run.sh`` passed ``+period_ns=7.299`` to
every run whatever the design description said, and the same-cycle register
sweeps aligned each access 0.5 ns after a clk_core edge. At 7.299 ns that
phase keeps the aligned hclk edge and the next six 0.4 ns clear of a clk_core
edge. At 6.666 ns the first of them lands at 0.5 + 12.5 - 6.666 = 6.334 ns,
0.332 ns before the next clk_core edge, and the aligned phase recurs only as
the two clocks drift past each other. Run by hand at 6.666 ns, the release
1.2 bench still passed ``registers``, but its two sweeps took about 60,000
clk_core cycles instead of 23,000 at 7.299 ns, and every access that they
judged had an hclk edge 0.23 to 0.43 ns from a clk_core edge, which nothing
measured. With the fix below they take about 18,000 cycles at 6.666 ns. The patched bench's sweeps of
``STATUS`` bit 9 waited a fixed 666 hclk cycles, which at 6.666 ns puts the
access about 108 clk_core cycles later against the flush end, outside the 24
positions. Its ``breakdown`` run could not have found the shared cycle.

Fix
---

- ``tb/run.sh`` reads the first clock's period from the design description,
  as the sign-off command does, prints it, and passes it to every run. Each
  run's log already printed the period that it was given.
- Each sweep chooses its window of phases at run time. For the period, the
  bench scans the phases of the aligned hclk edge in 1 ps steps and keeps the
  widest window in which that edge and the six hclk edges from the lead-th
  one after it stay at least 0.402 ns from a clk_core edge (the 2 ps cover
  the 1 ps time grid of the clock edges). The lead is 1 for the register
  sweeps and the access's hclk wait for the sweeps of bit 9. Every aligned
  access measures those seven edges against the clk_core edges of the run,
  fails the run on one under 0.4 ns, and each sweep prints its smallest
  clearance. A period with no window fails the run before any sweep.
- The sweeps of bit 9 wait 1,140.5 clk_core cycles, rounded to whole hclk
  cycles (666 at 7.299 ns, as before, and 608 at 6.666 ns), so that the
  access meets the flush end near position 10 at any period.
- The watchdog counts clk_core cycles: 320,000 for ``resets``, 60,000 for
  ``reset_sweep``, 480,000 for the patched ``breakdown`` and 280,000 for the
  rest, about twice the longest run at either period. The other timed waits
  of the bench were read: reset lengths and recovery limits are in hclk
  periods or follow ``core_period_ns``, and the short offsets that keep an
  event off a clock edge are under 2 ns.
- ``make bench-periods`` writes a design description at each period with
  ``tb/design_at_period.py`` and runs all twelve runs on ``rtl/`` and on the
  patched copy. CI runs it.

Results
-------

``make bench-periods`` inside ``bash .ci/run``, clean checkout of commit
8d92b1c, empty HOME. Each cell gives the verdict, the run time in seconds
and, for a run with sweeps, the smallest clearance in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rtl/``, 7.299 ns
     - ``rtl/``, 6.666 ns
     - patched, 7.299 ns
     - patched, 6.666 ns
   * - ``workload``
     - PASS 0.58
     - PASS 0.61
     - PASS 0.68
     - PASS 0.70
   * - ``patch_max``
     - PASS 0.53
     - PASS 0.51
     - PASS 0.53
     - PASS 0.59
   * - ``full_scale``
     - PASS 0.55
     - PASS 0.54
     - PASS 0.59
     - PASS 0.60
   * - ``parity``
     - PASS 0.48
     - PASS 0.52
     - PASS 0.54
     - PASS 0.61
   * - ``late``
     - PASS 0.63
     - PASS 0.63
     - PASS 0.76
     - PASS 0.70
   * - ``strobes``
     - PASS 0.88
     - PASS 0.88
     - PASS 1.00
     - PASS 0.98
   * - ``breakdown``
     - PASS 0.49
     - PASS 0.47
     - PASS 1.50, 0.413
     - PASS 1.49, 0.419
   * - ``resets``
     - PASS 0.88
     - PASS 0.88
     - PASS 1.07
     - PASS 1.01
   * - ``reset_sweep``
     - PASS 0.11
     - PASS 0.12
     - PASS 0.12
     - PASS 0.14
   * - ``registers``
     - PASS 0.60, 0.402
     - PASS 0.58, 0.406
     - PASS 0.68, 0.402
     - PASS 0.68, 0.406
   * - ``late +seed=7``, random start
     - PASS 0.64
     - PASS 0.64
     - PASS 0.69
     - PASS 0.70
   * - ``reset_sweep +seed=5``
     - PASS 0.11
     - PASS 0.12
     - PASS 0.12
     - PASS 0.17
   * - All twelve
     - 6.5 s
     - 6.5 s
     - 8.3 s
     - 8.4 s

The twelve runs took 5.4 s on ``rtl/`` at 7.299 ns before this release; the
new checks of run 035 add the rest. The sweeps' windows and shared positions:

.. code-block:: none

    7.299 ns  sweeps: aligned hclk edges 0.402 to 0.691 ns after a clk_core edge, edges 1 to 6 after them checked
              ENABLE write in the strobe's cycle at position 7, STROBE_REFUSED clear at position 3
              bit 9 sweeps: edges 0.458 to 1.751 ns, edges 666 to 671 checked; shared cycle at position 10
    6.666 ns  sweeps: aligned hclk edges 5.394 to 6.264 ns after a clk_core edge, edges 1 to 6 after them checked
              ENABLE write in the strobe's cycle at position 8, STROBE_REFUSED clear at position 4
              bit 9 sweeps: edges 3.803 to 5.504 ns, edges 608 to 613 checked; shared cycle at position 11

The shared positions move by one at 6.666 ns because the window lies later
in the clk_core cycle; each sweep finds its own position before it judges
the writes, so the outcome is the same. A scan of every period from 6.666 to
7.299 ns in 3 ps steps found a window at each, the narrowest 0.162 ns wide
(register sweeps, 6.732 ns) and 0.238 ns (bit 9 sweeps, 6.771 ns). By hand,
``registers`` on ``rtl/`` and the patched ``breakdown`` passed at 6.732,
6.771 and 7.0 ns with smallest clearances of 0.402 to 0.731 ns.

The new check was seen to fail. ``registers`` at ``+period_ns=4.4`` has no
window and fails with ``sweeps: no phase keeps 7 hclk edges 0.4 ns clear of
clk_core at 4.400 ns``. A copy of the bench whose window admitted phases
0.2 ns under the rule failed at its first aligned accesses with ``sweeps: an
hclk edge falls 0.390 ns from a clk_core edge, under the 0.4 ns rule``.

Not run: the gate-level runs and the four-state simulator at 6.666 ns. The
sign-off command runs the bench at the design description's period only,
which is 7.299 ns for both released revisions (runs 037 and 025).
