Run 058: the low-power revision's unit proofs, power-intent assertions and mutants
==================================================================================

The revision changes five units, so its function is checked at their ports
and at the block's. Commit 818db84 adds the unit proofs and the check of the
RTL's power-intent assertions; commit 26a64b6 adds the bench on the placed
netlist.

Unit proofs
-----------

Each changed unit is a miter against release 1.2's unit
(``lowpower/proofs``): both copies take the same inputs, clock and reset with
``scan_mode`` low, each gate is its latch (``clock_gate_formal.sv``) under a
free clock that toggles at every solver step (``multiclock on``), and the
inputs change only at a rising edge. Every control output is compared in
every cycle and every data output under the valid that its consumer reads it
by. Invariants that the two copies' registers are equal, each under its
stage's valid, carry the induction; all are asserted and none assumed.
``make lowpower-proofs`` ran all five in 67 s::

    proofs: edge_input PASS
    proofs: edge_output PASS
    proofs: edge_regs PASS
    proofs: reduce_prove PASS
    proofs: vector PASS
    proofs: 5 passed, 0 failed, 0 undecided (listed)
    proofs: PASS

.. list-table::
   :header-rows: 1

   * - Unit
     - Outputs compared
     - Engine, depth
     - Verdict, time
   * - Reduction
     - ``row_valid``, ``model_error``, ``overflow`` always; ``row_index``
       and ``row_q`` under ``row_valid``; ``row_dinv`` under ``row_valid`` in
       a warm product; ``pq`` from the first ``spmv_start``
     - k-induction on z3, 2 steps
     - PASS, 12 to 16 s
   * - Vector unit
     - ``gather_we``, ``overflow``, the stores' enables and write flags always;
       ``gather_addr`` and ``gather_data`` under ``gather_we``; ``rz`` from its
       first clear; store addresses while enabled and write data while
       written
     - k-induction on z3, 3 steps
     - PASS, 50 to 57 s
   * - Input unit
     - every control output and ``switch_state`` always; ``b_index`` and
       ``b_data`` under ``b_we``; ``patch_changed`` and ``patch_state`` from
       ``patch_start`` to ``walk_end``
     - k-induction on z3, 4 steps
     - PASS, about 4 s
   * - Output unit
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``x_re`` and the done flags always;
       ``m_axis_tdata`` under ``m_axis_tvalid``; ``x_index`` under ``x_re``
     - k-induction on z3, 4 steps
     - PASS, about 11 s
   * - Register block
     - every control output always; the read data under ``access_done``; the
       host request's fields under ``host_req``
     - k-induction on z3, 4 steps
     - PASS, about 5 s

Each miter failed on a wrong revision, a patch marked as a deliberate test
bug in ``lowpower/proofs/faults``::

    edge_wrong_outputs   DONE (FAIL)  m_axis_tdata differs at step 17 (skid gate without its arrive term)
    reduce_wrong_bmc     DONE (FAIL)  model_error and the stage invariants differ from step 5 (tree gate without the lane valids)
    vector_wrong         DONE (FAIL)  store A address and write data differ at step 7 (store gate without b_we)

What the proofs leave out:

- The multipliers' products are taken as equal whenever their operand
  registers are equal: the vector unit's six multipliers are cut and the
  reduction's are constrained by an assumption on their captured products.
  z3 did not decide two copies of a 24 x 13 multiplier, so without that step
  the reduction's induction and pdr, and the vector unit's induction, did not
  end (``lowpower/proofs/long``: the reduction's pdr stopped at frame 27 with
  27 of 29 properties proved after 1,500 s, the vector unit's uncut induction
  at step 4 after 900 s). The assumption holds for any multiplier that is a
  function of its operands, but it was not proved.
- Only three lanes are proved, the revision's setting.
- The vector unit's proof holds the reset low for two edges and then high, so
  a reset in mid-run is not covered there (the other four proofs allow it).
  The store addresses and write data are compared only while the port is
  enabled, because the revision's store registers keep their power-up value
  until the first store clock, which the macro ignores while ``A_MEN`` is low.
- The input unit's proof assumes that ``walk_end`` comes only while a walk is
  open, as the sequencer drives it. Its ``patch_changed`` window was proved
  by the induction but never reached by a cover run (it needs a 65-beat
  packet).
- The low half of a store write's host data is compared only once a low half
  has been written since power-up.
- The RTL's own assertions are not read by the proofs; the bench checks them.

Power-intent assertions
-----------------------

``lowpower/widened_enables.py`` makes a copy of the revision's source for each
edit, changes one gate's enable by one term, runs the bench run that reaches
the gate's stop phase soonest, and requires the gate's named assertion to
fail.

The first run of the check (3,037 s, commit 818db84's script less one
change) saw all twelve widened enables trip their own stop assertion and
eleven of twelve narrowed ones trip their load assertion. The twelfth, the
store gate without its ``b_we`` term, broke two of the gate's assertions in
the same cycle, and Verilator stops a run at its first failed assertion, so
only ``store_clock_stops_on_host_port`` was printed and the expected
``store_clock_on_access`` was not seen. The check now passes
``+verilator+error+limit+100`` to its edited copies' runs so that every
failed assertion is printed, and the expected name is still required. The
second run (3,216 s, one Verilator build of about two minutes for each edit)
passed::

    widened   u_reduce.u_tree_clock_gate      edit: OR in closed_valid  run: +test=workload  expected: tree_clock_stops  seen: yes
    widened   u_reduce.u_row_clock_gate       edit: OR in row_valid  run: +test=parity  expected: row_clock_stops  seen: yes
    widened   u_reduce.u_pq_clock_gate        edit: drop ~warm from row_pipe_valid[2] & ~warm  run: +test=workload  expected: pq_clock_stops  seen: yes
    widened   u_vector.u_sample_gate          edit: OR in pass_wait  run: +test=workload  expected: sample_clock_stops  seen: yes
    widened   u_vector.u_broadcast_gate       edit: drop writes_gathers  run: +test=workload  expected: broadcast_clock_stops_in_other_passes  seen: yes
    widened   u_vector.u_precondition_gate    edit: drop uses_dinv  run: +test=patch_max  expected: precondition_clock_stops_in_update_and_flush  seen: yes
    widened   u_vector.u_rz_gate              edit: drop sums_rz  run: +test=workload  expected: rz_clock_stops_in_other_passes  seen: yes
    widened   u_vector.u_store_gate           edit: OR in pass_start  run: +test=workload  expected: store_clock_stops  seen: yes
    widened   u_input.u_packet_gate           edit: drop beat_role == STEP  run: +test=workload  expected: packet_clock_stopped  seen: yes
    widened   u_input.u_patch_gate            edit: OR in b_we  run: +test=workload  expected: patch_clock_only_at_load  seen: yes
    widened   u_output.u_skid_gate            edit: OR in output_start  run: +test=workload  expected: skid_clock_stopped  seen: yes
    widened   u_regs.u_host_gate              edit: OR in hold_low  run: +test=resets  expected: host_clock_stopped  seen: yes
    narrowed enables: PASS (12 of 12 tripped their load assertion)
    12 of 12 widened enables tripped their stop assertion
    widened enables: PASS

With the runs going on past the assertions, the bench's own data checks also
failed on eight of the twelve narrowed enables. On the sample, broadcast,
preconditioner and host gates narrowed by one term they did not, so there
only the assertions show the change. The gates with two stop assertions (broadcast,
preconditioner, ``rz``) were widened in their in-pass phase, so their
``*_stops_between_passes`` assertions were not seen to fail. A copy with the
host gate's enable line changed made the check report the line as found
0 times and fail.

Mutants and the netlist bench
-----------------------------

Sign-off's mutant check on the revision (run 057) caught 26 of 30 mutants
and 19 of 20 in control logic, at the bar of 26 and 14. Mutants 27 and 104
were proved equivalent. The survivors::

    note: survivor 6 (all): sram_256x64.sv:21: '~write' stuck at 1, in the logic of u_vector.u_store_a.macro_data
    note: survivor 9 (all): pcg_scalar.sv:53: 'rz_first | rz_next' inverted, in the logic of u_scalar.taken
    note: survivor 20 (all): pcg_lane.sv:154: u_lane_2.patch_slot_issue inverted as the condition of 'if (patch_slot_issue) begin'
    note: survivor 29 (all): pcg_input.sv:284: u_input.new_state[4] stuck at 0 in 'new_state <= b_data;' (Yosys's $mux, pin A, bit 4 of 64)
    note: survivor 98 (control): pcg_vector.sv:791: 'b_pass_read | b_pass_write' stuck at 0 in 'b_pass_read | b_pass_write | b_dinv_read'

Four are release 1.2's survivors in the same RTL (store A's read enable, the
scalar unit's ``rz`` take, lane 2's patch entry register and store B's busy
flag). Survivor 29 is new: it clears a bit of ``new_state`` on the register's
hold path, which the patch gate opens only at the walk's end or at a host
write of the switch state while the solver is stopped, and in both cases the
next packet loads ``new_state`` before a walk reads it. The verification
notes give each reason. None was proved by the command, and the bench is
locked, so all five stay listed.

``make lowpower-netlist-bench`` ran the twelve runs on the placed netlist in
the simulator in 19 s, four at a time, and read the workload's figures::

    PASS workload first_beat_cycles 6400 (expected 6400)
    PASS workload iteration_cycles 608 (expected 608)
    PASS workload step_cycles 6463 (expected 6463)
    netlist bench: 15 passed, 0 failed

With an expected iteration of 607 the same check failed (``FAIL workload
iteration_cycles 608 (expected 607)``).
