Run 046: the four-lane derivative's function checks
===================================================

The derivative's RTL, model and bench are the metal revision's patched copy
with the top's ``LANES`` default set to 4 (run 047 shows the one-line diff).
The bench reads ``LANES`` from the register block and takes the cases of
``tests/cases/lanes4``. The sign-off command's function checks were run on
that copy at commit c425763, with 4 threads. The later commits up to
15cf5c3 change none of its inputs (RTL, patch, model, bench, test cases, the
copy's recipe and the sign-off configuration with its limits).

.. code-block:: none

    make lanes4-source
    signoff run signoff/alabaster_pcg_lanes4.toml --only design,bench,coverage,mutants -j 4 --out build/signoff-lanes4-function

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 232 s
    figures: bench_lanes=4 bench_iteration_cycles=608 bench_first_beat_cycles=6400 bench_step_cycles=6463 bench_cycles=68113
    SIGNOFF PARTIAL alabaster_pcg_lanes4 (not signed off): 4 passed; not run: lock, gatesim, size, equiv, ...

The copy was already current, so ``make lanes4-source`` rebuilt nothing. The
command took 3 minutes 52 seconds. All twelve runs passed at 7.299 ns on
clk_core, the workload and ``full_scale`` runs with the four-lane cases. Every
step gave the three-lane timing of 608 cycles an iteration, the first beat at
6,400 cycles and the step at 6,463. The runs left the same eight branches
unreached as in the grade's run 044 at three lanes, and both mutant draws
passed their bars of 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision, three lanes (run 037)
     - Derivative, four lanes
   * - Lanes, iteration, first beat, step (cycles)
     - 3, 608, 6,400, 6,463
     - 4, 608, 6,400, 6,463
   * - Coverage, lines / branches
     - 99.5% / 98.5%
     - 99.5% (1,288 of 1,294) / 98.5% (511 of 519)
   * - Mutants over all modules
     - 27 of 30 (survivors 6, 9, 20)
     - 27 of 30 (survivors 6, 9, 22)
   * - Mutants in control logic
     - 19 of 20 (survivor 99)
     - 18 of 20 (survivors 98, 111)
   * - Replaced and redrawn
     - 27 and 105 proved equivalent, 98 set aside
     - 104 proved equivalent, 97 set aside

Mutant 104 (``beta_k`` loaded at every divider clock of a beta division) and
mutant 97 (``u_regs.issue`` stuck at 1 in the logic of ``host_address``,
set aside by the RAM rule) are the three-lane draw's 105 and 98. The draw over
all modules holds the same three survivors as at three lanes. The control
draw differs from the three-lane one in two mutants, and one of the two new
ones, 111, survives.

Survivors
---------

The command's proof of each survivor reached its limit of eight time frames.
Its RAM rule found that mutants 6 and 111 change more than the RAM's pins, and
it did not decide 9, 22 and 98 within its time. So none of the reasons below
was proved.

Each reason was worked out from the RTL and then traced in the runs. The
command's own mutant bench was rebuilt in the build folder with one added
file, which is not part of the project. That file puts the unmutated RTL
beside the drawn design on the same inputs and compares every output at each
falling edge of its clock. It also gives the unmutated RTL shadow registers
that mark the first cycle in which a survivor would change a value that is
used. The twelve runs were repeated for each survivor and without a mutant,
from zero register and memory contents instead of the sign-off's random ones.
Without a mutant no output differed, and a caught mutant (0) failed nine of
the twelve runs there as well.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Mutant
     - Draw
     - Why no port shows it, and what the trace showed
   * - Store A's read enable high during writes
     - all 6 (three lanes: default 6)
     - The write becomes a write-through. Every reader samples only in its
       own read's data cycle, so only ``hrdata`` after a bus write changes,
       which AHB-Lite leaves undefined. In the trace every other output was
       equal in all twelve runs, and ``hrdata`` differed in 7,713 hclk
       cycles, all in write data phases
   * - The scalar unit takes ``rz`` in every cycle but the capture pulse
     - all 9 (three lanes: default 9)
     - ``rz`` is final before the cycle ahead of the pulse and held, so the
       same value is taken one cycle earlier. The convergence test reads it
       only in the cycle after the pulse. In the trace ``rz`` was never
       different in the cycle before any of 450 pulses, and no output
       differed
   * - Lane 2's patch slot register loads in every cycle but the slot read
     - all 22 (three lanes: default 20)
     - The entry stays on the bank's read data for two more cycles, so the
       register is reloaded with the same slot before the write uses it.
       Host accesses cannot come between, because the register block reaches
       the memories only while no step is active. In the trace a shadow
       loaded as the mutant loads it held the same slot at each of lane 2's
       9,792 patch writes (273 of them applied), and no output differed
   * - Store B's pass accesses left out of its busy flag
     - control 98 (three lanes: default 99)
     - Pass reads fall on even cycles and ``q`` writes on odd ones. Inverse
       diagonal rows come only from the warm product, whose last row is
       written before pass R0 reads store B. The passes that write store B
       (P0 and pass 2) never run beside a product. In the trace no row write
       was held by a store B pass access in any run, the last warm row came
       at least 17 cycles before the next pass read, rows and pass writes
       were at least 34 cycles apart, and no output differed
   * - Lane 0's bank read enable high during writes
     - control 111 (new)
     - As for store A. A patch write shows on the bank's read data one cycle
       after the walk has taken the next entry, and products and the register
       block take their words three cycles after their own reads. In the
       trace every other output was equal, and ``hrdata`` differed in 27,902
       hclk cycles in write data phases and once in each ``reset_sweep`` run,
       in an idle bus cycle of the ``hresetn`` sweep

The schedule that these reasons rest on (the sequencer's phases and the vector
unit's passes) has no ``LANES`` parameter, so it is the three-lane one. That
it holds for every input is reasoned from the RTL, and the trace covers only
the twelve runs. Mutant 111 has the reason of store B's read enable (second
draw 13) in *Alabaster-PCG verification*, section *Coverage and mutants*. The
bench is locked, so all five stay listed with their reasons.

Not run: the second draw (``--seed 2``), because the default draw met both
bars. The gate-level runs, the four-state runs and the layout checks are not
part of this run; the derivative's whole sign-off and own checks (run 049)
hold them.
