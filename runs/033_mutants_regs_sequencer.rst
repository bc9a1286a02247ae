Run 033: mutants drawn from the register block and the sequencer alone
======================================================================

No mutant of the sign-off's default draw on the patched copy falls on the
logic of ``STATUS`` bit 9 (runs 031 and 032), so the bench's checks of the bit
had been seen to fail only on two altered copies. To draw mutants where the
patch lies, the sign-off command's mutant check ran on the patched copy
(``build/metal/src``, commit f38efcb) with every module but ``pcg_regs``,
``pcg_sequencer`` and the top held free of mutants by ``[[mutants.keep]]``
(the top cannot be kept), with the default draw and with ``--seed`` 2 to 8,
each in 45 to 123 s. The first runs used a configuration under
``build/tmp`` that also kept ``sync_bit`` and the two SRAM wrappers; those
three keep items failed, because synthesis flattens the modules away before
the draw, and the mutant verdicts are not affected by them. The
configuration was then committed without them as
``signoff/alabaster_pcg_metal_mutants.toml``, with ``make
metal-mutants-probe`` running all eight draws on eight cores, and that run
gave the same draws and verdicts as the table below. Its output follows,
with paths shortened and survivor lines left out except three of seed 2.

.. code-block:: none

    make metal-mutants-probe
    === seed 1: PASS mutants 12 of 12 items passed, 65 s
    === seed 2: FAIL mutants 11 of 12 items passed, 91 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivor 2 (all): alabaster_pcg.sv:63: hresetn stuck at 1 at pin rst_n of u_bus_reset
            note: survivor 19 (all): pcg_regs.sv:324: u_regs.access_error is never reset
            note: survivor 103 (control): pcg_sequencer.sv:263: u_sequencer.step_accept inverted as the condition of 'if (step_accept) begin', in the logic of u_sequencer.iteration_limit
    === seed 3: FAIL mutants 11 of 12 items passed, 70 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    === seed 4: PASS mutants 12 of 12 items passed, 45 s
    === seed 5: FAIL mutants 11 of 12 items passed, 84 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    === seed 6: PASS mutants 12 of 12 items passed, 75 s
    === seed 7: PASS mutants 12 of 12 items passed, 83 s
    === seed 8: PASS mutants 12 of 12 items passed, 48 s
    metal mutants probe: 3 of 8 draws under the bars

The two runs agree mutant for mutant in number, draw, change and verdict
(compared from both runs' ``mutants.csv``); only the bench run that caught a
mutant first can differ, since the runs are spread over other cores.

.. list-table:: Draws on the register block and the sequencer
   :header-rows: 1

   * - Seed
     - All, caught of drawn (proved equivalent)
     - Control, caught of drawn (proved equivalent)
     - Mutants on the new bit's lines, caught
   * - default
     - 26 of 30 (3)
     - 16 of 20
     - 2 of 2
   * - 2
     - 23 of 30
     - 16 of 20
     - none drawn
   * - 3
     - 24 of 30
     - 17 of 20
     - 2 of 2
   * - 4
     - 29 of 30 (2)
     - 18 of 20
     - 1 of 1
   * - 5
     - 23 of 30
     - 16 of 20 (1)
     - 2 of 2
   * - 6
     - 26 of 30 (2)
     - 15 of 20
     - 1 of 1
   * - 7
     - 27 of 30 (1)
     - 17 of 20 (1)
     - 1 of 1
   * - 8
     - 27 of 30 (2)
     - 18 of 20 (2)
     - 1 of 1

The new bit's logic is covered: ten mutants fell on the lines that the patch
adds or changes, and every one was caught. They took the set term
(``set_unconverged`` stuck at 0, its flush-end decode inverted, the
convergence term inverted), the write-1-to-clear term stuck at 0 and at 1 in
four forms, the register's lost reset and the ``STATUS`` decode. The runs that
caught them were ``breakdown``, ``late``, ``workload``, ``patch_max``,
``parity``, ``full_scale`` and ``reset_sweep``.

The probe also shows a weakness of release 1.1's bench, which the patched
copy shares. In these two modules 205 of 240 drawn mutants were caught in
all, and 133 of 160 in control logic. Three of the eight draws fall under the
sign-off bar of 85% for the whole draw, none under the control bar. The
survivors fall into four groups:

- Resets whose effect no run shows: the lost resets of ``access_error``,
  ``memory_busy``, ``host_req``, ``input_deadline``, ``set_refused`` and
  ``walk_end``, and the reset pins of ``u_bus_reset``, ``u_bridge`` (bus side)
  and ``u_scalar`` held inactive.
- Sequencer controls: phase decodes (``WARM_RZ``, ``WARM_TEST``,
  ``WARM_PASS``, ``ALPHA_DIVIDE``, ``BETA_DIVIDE``, ``ITERATION_TEST``,
  ``PATCH_LAST``, and ``FLUSH_LAST`` for the overflow flag) that set pass slots,
  pass kinds or divider selects a phase early or late, and the step-accept
  and step-active terms of ``iteration_limit``, ``output_done`` and
  ``phase_count``. Some may change no output, but none was proved so within
  the check's minute.
- Counter ends that the short runs never reach: the 13-bit step cycle count
  saturating at ``13'h1FFF``, bit 8 of the step count, ``remaining`` at zero.
- Read-back paths that the bench does not compare: the zero word returned by
  a response without memory data, the zero word for the missing fourth lane,
  and the lane select of the bank and gather read-back (lane 1's words read
  as lane 0's survived).
- One scan-mode pin, the test enable of a clock gate held at 0, which no
  functional run can show.

These survivors are not answered in release 1.2: release 1.1's bench stays
as it is so that make rebuilds the base, and better tests for the metal
revision's patched bench would need its sign-off again. They are listed in
*Alabaster-PCG verification*, section *Known misses*, as work for the next
change of the bench.
