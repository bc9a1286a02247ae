Run 010: the vector unit's registers in the paired proof
========================================================

Since run 005 the configuration listed 215 vector-unit registers under
``[[retimed]]``, although nothing in the flow moves registers. A copy of the
configuration without that entry was run against the synthesized and final
netlists of the flow before this fix (``signoff run ... --only rtl``):

.. code-block:: none

    FAIL  rtl          5 of 6 items passed, 98 s
            fail registers: 215 of 6972 registers' next states differ from the RTL: u_vector.a_address[0], ...

The check's ``points.txt`` lists every bit of ``a_address``, ``a_enable``,
``a_write``, ``a_write_data``, their store-B twins, ``gather_we``,
``node_valid``, ``overflow``, the three row flags and ``rz``:

.. code-block:: none

    differs registers u_vector.node_valid[0]
    differs registers u_vector.node_valid[1]
    differs registers u_vector.node_valid[13]
    differs registers u_vector.a_enable
    differs registers u_vector.rz[0]

Cause
-----

``node_valid`` was declared as the unpacked array ``logic node_valid [14]``
and reset as a whole. Synthesis names each bit by its element, so the netlist
has ``node_valid[1]`` loading ``node_valid[0]``:

.. code-block:: none

    sg13g2_dfrbpq_1 \u_vector.node_valid[1]$_DFF_PP0_  (
      .Q(\u_vector.node_valid[1] ),
      .CLK(clk_core),
      .D(\u_vector.node_valid[0] ),

The check reads the RTL with Yosys and its slang front end, which packs such an
array into a vector with element 0 in the high bit. Read that way, the same
stage is written as follows:

.. code-block:: none

    if (!rst_n) node_valid[1] <= 1'h0;
    else node_valid[1] <= node_valid[2];

Paired by name, every stage of ``node_valid`` therefore met the wrong stage of
the RTL, and so did every register whose next state reads ``node_valid[12]``
or ``node_valid[13]``: the store ports through ``result_write``, the row flags
through ``row_dinv_a_write``, ``gather_we``, ``overflow`` and ``rz``. Those are
exactly the 215 registers. The netlist itself was right, and the equivalence
checker, which does not pair registers by name, proved it equal to the RTL.

Synthesis can also name array bits the way Yosys does. That was tried on the
same RTL and made the paired proof worse, because it also joins rows of other
arrays that only constant indexes reach:

.. code-block:: none

    FAIL  rtl          5 of 6 items passed, 123 s
            fail registers: 31 of 6919 registers' next states differ from the RTL: u_vector.operand_pair_delay[0], ...
            note: 54 registers of the RTL have no partner: u_vector.operand_pair_delay[1][4], ...

Fix
---

``node_valid`` becomes the packed vector ``logic [13:0] node_valid`` in
``rtl/pcg_vector.sv``, with no other change. Both readers then give bit k to
element k. Synthesis keeps the same 6,929 register names as before, so a
frozen comparison of names is not affected. The RTL of commit 28f321a with
this one line changed went through the whole flow (synthesis, layout and
``make equivalence``) in a build folder of its own, and both sign-off checks
ran on it, with the ``[[retimed]]`` entry removed (commit e5d6eca):

.. code-block:: none

    PASS  rtl          7 of 7 items passed, 247 s
            note: not a full proof: 438 of 22407 compare points rest on 20000 random cycles (u_lane_0.partial_high[10], ...)
    PASS  equiv        6 of 6 items passed, 33 s

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (unpacked)
     - After (packed)
   * - rtl check
     - FAIL
     - PASS
   * - Registers that differ
     - 215
     - 0
   * - Registers proved
     - not reported
     - 6,534 of 6,972
   * - Compare points left undecided
     - 439
     - 438
   * - Differences in 64 random runs
     - not run
     - 0
   * - equiv check
     - not run
     - PASS
   * - Synthesized cells
     - 40,320
     - 40,400
   * - Setup slack slow / fast (ns)
     - not rebuilt
     - 0.810 / 2.781
   * - Hold slack slow / fast (ns)
     - not rebuilt
     - 0.268 / 0.058

What stays open
---------------

The rtl check still rests 438 compare points on random cycles. They are the
products of the lane multipliers (``partial_high``, ``partial_low``), of the
reduction (``pq_high``, ``pq_low``, ``recip_y``, ``recip_ny``) and of the
vector unit (``scale_*``, ``z_*``, ``rz_*``). Synthesis builds each product as
a tree of its own choosing, and the check's proof does not match that tree to
the RTL's product, so these points rest on the random runs. The check passes
with this note, so no row in ``signoff/pending`` applies. The equivalence
checker's proof above covers those registers.

``u_reduce.row_pipe_valid`` has the same form as ``node_valid`` (an unpacked
array of flags reset as a whole), and the check reads it in reverse order too.
It is proved today, but declaring it as a packed vector would remove that
dependence. No whole sign-off, gate-level simulation or bench run was made on
this build.
