Alabaster-PCG microarchitecture
===============================

This document gives the unit boundaries inside ``alabaster_pcg``: which unit
owns which memory port, and the signals between the sequencer and the
datapath. Cycle counts refer to clk_core. A "pulse" is high for one cycle.

Hierarchy
---------

.. code-block:: none

   alabaster_pcg
     u_core_reset  reset_sync      (clk_core)
     u_bus_reset   reset_sync      (hclk)
     u_ahb         pcg_ahb         (hclk)
     u_bridge      pcg_bridge      (both)
     u_regs        pcg_regs        (clk_core)
     u_input       pcg_input
     u_sequencer   pcg_sequencer
     u_lane_0..N   pcg_lane        u_bank, u_gather: sram_256x32 (u_macro inside)
     u_reduce      pcg_reduce
     u_vector      pcg_vector      u_store_a, u_store_b: sram_256x64 (u_macro inside)
     u_scalar      pcg_scalar
     u_output      pcg_output

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``sram_256x32``, ``sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data``,
       ``read_data``
     - ``enable`` high for one cycle reads (``write`` low) or writes the word.
       ``read_data`` is a register loaded from the macro's output every cycle,
       so the data of a read issued in cycle ``c`` is on ``read_data`` in
       cycle ``c + 2`` and stays until the next read. ``A_DLY`` is 1,
       ``A_BM`` all ones, BIST pins inactive.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``);
       ``test_enable`` is ``scan_mode``
   * - ``sync_bit``
     - ``clk``, ``rst_n``, ``d``, ``q``; parameter ``RESET_VALUE``
     - Two-stage synchronizer
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``scan_mode``, ``rst_out_n``
     - Asynchronous assertion, release after two edges; in scan mode the
       output is ``rst_n``

Datapath control
----------------

The sequencer starts each phase with a pulse; the datapath finishes within the
phase's fixed length, so no completion signal is needed for the schedule.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - From
     - Meaning
   * - ``step_start``
     - sequencer
     - Pulse at a step's start; clears the step's overflow and model-error
       flags
   * - ``spmv_start``, ``spmv_warm``
     - sequencer
     - Product of 192 slots. Warm: gathers read at ``x`` (words 128 + col),
       reduction computes inverse diagonals and writes ``q`` and both
       inverse-diagonal copies. Otherwise gathers read ``p`` (word col) and
       the reduction forms ``pq``. Done within 224 cycles.
   * - ``pass_start``, ``pass_kind[2:0]``
     - sequencer
     - 0 R0, 1 P0, 2 pass 1, 3 pass 2, 4 update, 5 flush. Done within 160
       cycles (the update within the 224 of its product).
   * - ``pass_read_slot``, ``pass_write_slot``
     - sequencer
     - Store-B ``p`` slot read (0: words 128 to 191, 1: words 192 to 255) and
       written
   * - ``pass_m[23:0]``, ``pass_k[7:0]``
     - sequencer
     - Step length for the pass (signed ``k``), held during the pass
   * - ``qshift[3:0]``
     - sequencer
     - Sampled at the strobe
   * - ``patch_start``, ``patch_changed[63:0]``, ``patch_state[63:0]``
     - input unit
     - Every lane walks its 64 patch words, 5 cycles each, done 320 cycles
       after the pulse
   * - ``div_start``, ``div_beta``
     - sequencer
     - Alpha (``rz / pq``) or beta (``rz_new / rz``), result within 32 cycles
   * - ``rz_first``, ``rz_next``
     - sequencer
     - Pulses at the end of pass R0 and pass 1: the scalar unit takes the
       vector unit's ``rz`` as ``rz`` or ``rz_new``; a beta division then
       makes ``rz_new`` the new ``rz``
   * - ``converged``
     - scalar
     - Taken value ``<= THRESH``
   * - ``pq_bad``
     - scalar
     - ``pq <= 0``
   * - ``alpha_m``, ``alpha_k``, ``beta_m``, ``beta_k``
     - scalar
     - Division results
   * - ``model_error``
     - reduction
     - After a warm product: a row count other than 128, a first entry off
       the diagonal, or a diagonal not positive
   * - ``overflow``
     - reduction, vector
     - A saturation since ``step_start``

Memory ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Users, which never overlap
   * - Matrix bank
     - product reads (slot per cycle), patch walk, host access when stopped
   * - Gather copy
     - product reads (at column), ``gather_we`` / ``gather_addr[7:0]`` /
       ``gather_data[23:0]`` broadcast from the vector unit (P0, pass 2,
       flush), host access when stopped
   * - Store A
     - input unit ``b`` writes (``b_we``, ``b_index[5:0]``, ``b_data[63:0]``
       to word 64 + index), passes, warm-product inverse-diagonal writes,
       output unit reads (``x_re``, ``x_index[5:0]``, data on ``x_data[63:0]``
       two cycles later), host access when stopped
   * - Store B
     - passes on even cycles, product ``q`` and inverse-diagonal writes on the
       remaining cycles, host access when stopped

Host access uses ``host_req``, ``host_write``, ``host_select[3:0]`` (0 to 3
bank of lane 0 to 3, 4 to 7 gather of lane 0 to 3, 8 store A, 9 store B),
``host_address[7:0]``, ``host_write_data[63:0]``; the addressed memory's
``read_data`` is returned two cycles later.

Pipelines
---------

Every SRAM output goes straight into the wrapper's register. Multipliers of
18 x 24 and 24 x 24 bits take two register stages (two partial products, then
their sum), so that no path holds more than one multiplier half or one 48-bit
adder.

Datapath ports
--------------

The lanes, the reduction, the vector unit and the scalar unit connect to the
sequencer, the input and output units and the register block with the signals
below, in addition to the datapath control signals above. Every module also
has ``clk`` (clk_core) and ``rst_n`` (the synchronized core reset), and the
lanes, the vector unit and the scalar unit have ``scan_mode`` for their clock
gates. Cycle ``c`` is the cycle in which a pulse or request is high.

A lane takes the parameter ``INDEX`` (0 to 3), which only sets the values of
``host_select`` that it answers. The reduction takes ``LANES``, and its lane
buses are packed with lane ``n`` at ``[W*n +: W]`` for a field of width ``W``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Direction
     - Meaning
   * - ``spmv_start``, ``spmv_warm``, ``patch_start``, ``patch_changed[63:0]``,
       ``patch_state[63:0]``
     - lane in
     - As under *Datapath control*. ``patch_changed`` and ``patch_state``
       must be held until the walk ends. The walk keeps the pace of one word
       every 5 cycles (entry read in cycle ``c + 1 + 5w``), and the last
       slot write reaches the bank in cycle ``c + 322`` because of the bank's
       input registers.
   * - ``gather_we``, ``gather_addr[7:0]``, ``gather_data[23:0]``
     - lane in
     - Gather broadcast from the vector unit (all lanes), written to the
       gather copy one cycle later, sign-extended to 32 bits
   * - ``host_req``, ``host_write``, ``host_select[3:0]``,
       ``host_address[7:0]``, ``host_write_data[31:0]``
     - lane in
     - Host port, low half of ``host_write_data``. The lane answers
       ``host_select`` = ``INDEX`` (bank) and ``4 + INDEX`` (gather copy).
   * - ``bank_read_data[31:0]``, ``gather_read_data[31:0]``
     - lane out
     - The two wrappers' ``read_data``
   * - ``lane_valid``, ``lane_product[41:0]``, ``lane_coef[17:0]``,
       ``lane_value[23:0]``, ``lane_column[6:0]``, ``lane_row_end``
     - lane out, reduction in
     - One slot per cycle: the product ``a * v``, the coefficient, the
       gathered value, the column and the row-end flag. Slot ``s`` is valid in
       cycle ``c + 8 + s`` after ``spmv_start``.
   * - ``step_start``, ``spmv_start``, ``spmv_warm``, ``qshift[3:0]``
     - reduction in
     - As under *Datapath control*
   * - ``row_valid``, ``row_index[6:0]``, ``row_q[23:0]``,
       ``row_dinv[22:0]``
     - reduction out, vector in
     - Pulse per closed row (rows 0 to 127 only) with ``q`` and the inverse
       diagonal ``{e, y}``; ``row_dinv`` is meaningful in a warm product
       only. A row that ends in slot ``s`` is on ``row_valid`` in cycle
       ``c + 19 + s`` after ``spmv_start``.
   * - ``pq[47:0]``
     - reduction out, scalar in
     - Cleared at ``spmv_start``, final within 224 cycles, held until the
       next product
   * - ``model_error``, ``overflow``
     - reduction out
     - Sticky since ``step_start``
   * - ``step_start``, ``qshift[3:0]``, ``spmv_start``, ``spmv_warm``,
       ``pass_start``, ``pass_kind[2:0]``, ``pass_read_slot``,
       ``pass_write_slot``, ``pass_m[23:0]``, ``pass_k[7:0]``
     - vector in
     - As under *Datapath control*. A pass starts its first read on the next
       even cycle of the vector unit's own cycle parity, 3 or 4 cycles after
       ``pass_start``. Its first write follows 20 or 21 cycles after
       ``pass_start`` and its last by cycle 147.
   * - ``b_we``, ``b_index[5:0]``, ``b_data[63:0]``
     - vector in
     - Write of ``b`` pair ``b_index`` to store A word ``64 + b_index``,
       performed in cycle ``c + 1``
   * - ``x_re``, ``x_index[5:0]``, ``x_data[63:0]``
     - vector in, ``x_data`` out
     - Read of store A word ``x_index``. The word is on ``x_data`` from cycle
       ``c + 3`` until store A's next read, one cycle later than the wrapper
       alone because the address is registered beside the macro.
   * - ``gather_we``, ``gather_addr[7:0]``, ``gather_data[23:0]``
     - vector out
     - Gather broadcast, from registers
   * - ``host_req``, ``host_write``, ``host_select[3:0]``,
       ``host_address[7:0]``, ``host_write_data[63:0]``
     - vector in
     - Host port; store A answers ``host_select`` = 8 and store B 9
   * - ``store_a_read_data[63:0]``, ``store_b_read_data[63:0]``
     - vector out
     - The two wrappers' ``read_data``
   * - ``rz[47:0]``
     - vector out, scalar in
     - Cleared when pass R0 or pass 1 starts, final 150 cycles after
       ``pass_start``, held until the next R0 or pass 1
   * - ``overflow``
     - vector out
     - Sticky since ``step_start``
   * - ``div_start``, ``div_beta``, ``rz_first``, ``rz_next``,
       ``thresh[47:0]``
     - scalar in
     - As under *Datapath control*; ``thresh`` is ``THRESH`` as sampled at
       the strobe, compared as a signed 48-bit value
   * - ``converged``, ``pq_bad``, ``alpha_m[23:0]``, ``alpha_k[7:0]``,
       ``beta_m[23:0]``, ``beta_k[7:0]``
     - scalar out
     - ``converged`` is valid from cycle ``c + 2`` after ``rz_first`` or
       ``rz_next``, ``pq_bad`` two cycles after ``pq`` settles, and the
       division results from cycle ``c + 28`` after ``div_start``. All are
       held until they are next computed.

A host request is a one-cycle pulse with its address and data valid in the
same cycle. The addressed memory is accessed in cycle ``c + 1`` and a read's
word is on that memory's ``read_data`` from cycle ``c + 3`` until the next
read of that memory, so the register block samples it three cycles after the
request.
