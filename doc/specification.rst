Alabaster-PCG specification
===========================

Alabaster-PCG solves the nodal equations ``G v = i`` of a converter and
microgrid model of up to 128 nodes once in every 50 us simulation step of the
hardware-in-the-loop chip. It runs preconditioned conjugate gradients with a
Jacobi preconditioner, warm-started from the previous step's voltages, in
24-bit fixed point with 48-bit accumulation. The block is hardened flat in
IHP SG13G2 as one level, ``alabaster_pcg``, on a 137 MHz core clock
(``clk_core``) with an AHB-Lite slave on the 80 MHz fabric clock (``hclk``).
The chip carries one solver. A speed grade of the same function runs the
core clock at 150 MHz (section *Speed grade at 150 MHz*).

What you see at the ports and registers is given in *Alabaster-PCG interface*.
This document gives the function, the number formats, the storage layout, the
step schedule, the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Input unit
     - ``pcg_input``
     - Input stream sink with a skid buffer, step strobe, packet check,
       switch-state register and patch start
   * - Product lane (x LANES)
     - ``pcg_lane``
     - Matrix bank, gather copy, 18 x 24 multiplier, patch walk
   * - Reduction
     - ``pcg_reduce``
     - Segmented adder tree over the lanes, row accumulator, q rounding,
       diagonal reciprocal, p.q dot product
   * - Vector unit
     - ``pcg_vector``
     - Stores A and B, the vector passes, r.z dot product
   * - Scalar unit
     - ``pcg_scalar``
     - Serial divider for alpha and beta, convergence test
   * - Sequencer
     - ``pcg_sequencer``
     - Fixed step and iteration schedule, guards, first-beat time
   * - Output unit
     - ``pcg_output``
     - Output stream source with a prefetch buffer
   * - Bus interface
     - ``pcg_ahb``, ``pcg_bridge``, ``pcg_regs``
     - AHB-Lite slave on hclk, request and acknowledge bridge into clk_core,
       registers and memory access
   * - Wrappers
     - ``sram_256x32``, ``sram_256x64``, ``clock_gate``, ``sync_bit``,
       ``reset_sync``
     - Kit macros and cells

``LANES`` is the top's sizing parameter, 3 or 4. It is set from the first
synthesis to come nearest 30,000 cells (see the run records). At four lanes the
block has ten SRAMs, at three lanes eight.

Number formats
--------------

All values are two's-complement integers. The model loader chooses the units,
so the hardware never needs to know them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Matrix coefficient ``a``, patch delta
     - 18-bit signed
   * - Vectors ``x``, ``b``, ``q``, ``r``, ``z``, ``p``
     - 24-bit signed
   * - Row sum, dot products ``pq`` and ``rz``
     - 48-bit signed
   * - Inverse diagonal
     - 18-bit mantissa ``y`` and 5-bit exponent ``e``
   * - Step lengths alpha and beta
     - 24-bit unsigned mantissa ``m`` and signed exponent ``k``,
       value ``m * 2^k``

The following functions are used below. ``sat(v)`` clips ``v`` to the 24-bit
range ``[-2^23, 2^23 - 1]``. ``rnd(v, s)`` for ``s >= 1`` is
``floor((v + 2^(s-1)) / 2^s)``, that is a right shift that rounds half up, and
``rnd(v, 0) = v``. ``scale(m, k, v)`` is ``sat(floor(m * v * 2^k + 1/2))``,
exactly; for ``k >= 0`` it is ``sat(m * v * 2^k)``. Because ``|m * v| < 2^46``,
a right shift of 47 or more gives 0, and a left shift of 24 or more saturates
every non-zero product. Every use of ``sat`` that changes its argument sets the
step's overflow flag.

The solver scales the matrix by ``2^-QSHIFT`` (``QSHIFT`` 0 to 15, from the
control register), so it solves ``(A * 2^-QSHIFT) x = b``.

- Product: ``q_i = sat(rnd(sum_j a_ij x_j, QSHIFT))``, the sum taken modulo
  2^48. A row of distinct columns cannot leave 48 bits, since each product is
  at most 2^40 in size.
- Inverse diagonal of row ``i`` with ``d = a_ii``, computed by table seed and one
  Newton-Raphson step. ``e`` is the index of the leading one of ``d`` (0 to 16),
  ``n = d * 2^(16 - e)`` (17 bits, ``2^16 <= n < 2^17``), ``t = n[15:10]``
  (6 bits), ``y0 = floor(2^15 / (129 + 2t) + 1/2)`` (129 to 254),
  ``u = 2^25 - n * y0``, ``y = floor(y0 * u / 2^16)``. The pair ``(y, e)``
  represents ``2^QSHIFT / d ~ y * 2^(QSHIFT - e - 16)``. A diagonal that is not
  positive gives ``y = 0``, ``e = 0`` and sets the model-error status bit.
- Preconditioner: ``z_i = sat(rnd(r_i * y_i, 16 + e_i - QSHIFT))``. The shift
  is 1 to 32.
- Dot products: ``pq = sum_i floor(p_i * q_i / 2^7)`` and
  ``rz = sum_i floor(r_i * z_i / 2^7)``, over all 128 nodes. A term is at most
  ``2^39`` in size, so 128 terms cannot leave 48 bits. Every ``r_i z_i`` is zero
  or positive, so ``rz >= 0``.
- Division (alpha = rz / pq, beta = rz_new / rz_old), for positive 48-bit
  ``num`` and ``den``: ``ln`` and ``ld`` are the indices of their leading ones,
  ``N = num * 2^(46 - ln)`` and ``D = den * 2^(46 - ld)``, and
  ``m = floor(N * 2^22 / D)`` (``2^21 <= m < 2^23``, found by a restoring
  radix-2 division of 23 quotient bits), ``k = ln - ld - 22``. ``k`` is
  clipped to ``[-48, 24]``, which changes no result of ``scale``.
- The unit step for pass R0 is ``m = 2^22``, ``k = -22``, so that
  ``scale(m, k, v) = v``. A suppressed update uses ``m = 0``.

Storage
-------

Matrix packing
~~~~~~~~~~~~~~

The matrix, with the diagonal first in each row and the other entries in any
order, is packed densely in row order across the lanes. Entry ``n`` of the
sequence sits in lane ``n mod LANES`` of slot ``n / LANES`` (integer division).
The last entry of each row carries the row-end flag. A slot may hold the end
of one row and the start of the next, but at most one row end. Where two row
ends would share a slot, the loader pads the later row with zero entries
(coefficient 0, column 0) placed just before its last entry, so the row still
starts with its diagonal. A row whose only entry is its diagonal is padded
with a zero entry after the diagonal, and that entry carries the row end.
Slots after the last row hold zero entries without a row end. A model fits
when its entries, padding included, take at most 192 slots of ``LANES``
entries: 768 stored entries at four lanes and 576 at three, with 128 rows.
The capacity counts the padding, so a model of exactly 768 nonzeros (576 at
three lanes) fits only if it needs none.

The solver always handles 128 rows. A model of fewer nodes is padded by the
loader with rows whose only entry is a diagonal of 1, and sources of 0. The
sparsity pattern must hold every position that some switch changes, with a
zero coefficient where the switch leaves it empty.

Patch lists
~~~~~~~~~~~

A switch closing adds a fixed delta to a set of coefficients, and opening
subtracts it. Each such coefficient has one patch entry, stored in the lane
whose bank holds the coefficient's slot. A lane has 64 patch words, so the
block holds at most ``64 x LANES`` entries. A switch between two nodes changes
four coefficients (two diagonals, two off-diagonals), a switch to ground one.
The supported count is therefore 64 two-node switches at four lanes and 48 at
three lanes (all 64 switch bits are usable at three lanes if some switches go
to ground), provided the loader places the rows so that no lane's list
overflows. The model loader checks both fits and refuses a load that does not
fit.

Memory layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Memory
     - Words
     - Content
   * - Matrix bank (each lane, 256 x 32)
     - 0 to 191
     - Slots: coefficient [17:0], column [24:18], row end [25], [31:26] zero
   * -
     - 192 to 255
     - Patch entries: switch [31:26], slot [25:18] (255 marks an empty
       entry), delta [17:0]
   * - Gather copy (each lane, 256 x 32)
     - 0 to 127
     - Search direction ``p``, node ``i`` in word ``i``
   * -
     - 128 to 255
     - Solution ``x``, node ``i`` in word ``128 + i``
   * - Store A (256 x 64)
     - 0 / 64 / 128 / 192 + k
     - ``x``, ``b``, ``r``, inverse diagonal of nodes 2k and 2k+1
   * - Store B (256 x 64)
     - 0 / 64 / 128 / 192 + k
     - ``q``, inverse diagonal, ``p`` of even iterations, ``p`` of odd
       iterations

In a 64-bit store word node 2k sits in [31:0] and node 2k+1 in [63:32]. A
24-bit value is stored sign-extended to 32 bits, in the stores and in the
gather copies. An inverse diagonal is stored as ``y`` in [17:0] and ``e`` in
[22:18], with [31:23] zero. The residual and a copy of the inverse diagonal
are in store A, and ``p`` in store B, so that no pass touches either
single-port store more than twice for each pair of nodes.

Step schedule
-------------

Cycle numbers count clk_core rising edges from the edge at which the step
strobe is sampled (edge 0). ``L`` is the edge at which the input packet's last
beat is accepted at the port, and ``F`` the programmed first-beat time. Every
phase has a fixed length, so the schedule depends only on ``L``, ``F``, the
iteration limit and the data. Which packet a step takes, and when a packet is
dropped, is given in *Alabaster-PCG interface*, section *Input packet*.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Phase
     - Cycles
     - Work
   * - Packet
     - 65 or more
     - Beat 0 to the new switch state, beats 1 to 64 to ``b`` in store A
   * - Patch walk
     - ``T_PATCH`` = 328
     - Every lane walks its 64 patch words, 5 cycles each, and applies the
       entries of changed switches
   * - Warm product ``q = A x0``
     - ``T_SPMV`` = 224
     - 192 slots; writes ``q`` and both inverse-diagonal copies
   * - Pass R0
     - ``T_PASS`` = 160
     - ``r = b - q``, ``z``, ``rz``
   * - Pass P0
     - ``T_PASS`` = 160
     - ``p0 = z`` to store B and the gathers
   * - Iteration k: product ``q = A p_k``, deferred update
     - ``T_SPMV`` = 224
     - ``pq``; ``x += alpha p`` if an update is pending
   * - Divide
     - ``T_DIV`` = 32
     - ``alpha = rz / pq``
   * - Pass 1
     - ``T_PASS`` = 160
     - ``r -= alpha q``, ``z``, ``rz_new``
   * - Test and divide
     - ``T_DIV`` = 32
     - convergence test, ``beta = rz_new / rz``
   * - Pass 2
     - ``T_PASS`` = 160
     - ``p_(k+1) = z + beta p_k`` to store B and the gathers
   * - Flush
     - ``T_FLUSH`` = 160
     - ``x += alpha p`` if pending, ``x`` to the gathers
   * - Output
     - 64 or more
     - 64 beats, the first at edge ``F``

An iteration takes ``T_ITER = 224 + 32 + 160 + 32 + 160 = 608`` cycles, against
the specification's limit of ``460 + 768 / LANES`` (652 at four lanes, 716 at
three). The warm start takes ``T_WARM = 224 + 160 + 160 = 544`` cycles.

The output unit reads store A from ``D = F - 8`` on (``PREFETCH = 8``), so every
phase that uses store A ends by ``D``. The sequencer applies these rules.

1. The patch walk starts after a good packet, and the warm start is due at
   ``W = L + T_PATCH``.
2. The warm start begins at ``W`` only if ``W + T_WARM + T_FLUSH <= D``.
   Otherwise the solve is skipped and the late-input bit is set.
3. If ``rz <= THRESH`` after pass R0, the solve has converged and the flush
   starts at ``W + 384``.
4. Iteration ``k`` (``k = 0, 1, ...``) is due at ``I_k = W + 544 + 608 k``. It
   starts only if ``k < ITER_LIMIT`` and ``I_k + T_ITER + T_FLUSH <= D``;
   otherwise the flush starts at ``I_k``.
5. If ``pq <= 0`` the solve ends with the breakdown bit set and the flush
   starts at ``I_k + 256``.
6. If ``rz_new <= THRESH`` after pass 1 the solve has converged and the flush
   starts at ``I_k + 448``.
7. The first beat leaves at ``F`` whether or not a solve ran.

With a prompt packet (``L = 66``) and ``F = 6400``, ``W = 394``, ``D = 6392``,
iterations 0 to 7 start and the flush ends at 5,962, so a step fits eight
iterations. The last beat then leaves at about 6,463, inside the 6,850-cycle
step.

Solve
~~~~~

The model's ``solve`` is the schedule above with this arithmetic. ``pending``
is cleared at the strobe. ``alpha`` is kept with the store-B slot ``s`` of the
``p`` that it belongs to.

.. code-block:: none

   q = A x                      (warm product; inverse diagonals)
   r = sat(b - q); z; rz        (pass R0)
   if rz <= THRESH: converged, flush
   p0 = z  -> slot 0            (pass P0)
   for k = 0, 1, ...  (while rule 4 allows)
       q = A p_k                (product; pq)
       if pending: x = sat(x + scale(alpha, p_s)); pending = 0
       if pq <= 0: breakdown, flush
       alpha = div(rz, pq); s = k mod 2; pending = 1
       r = sat(r - scale(alpha, q)); z; rz_new      (pass 1)
       if rz_new <= THRESH: converged, flush
       beta = div(rz_new, rz); rz = rz_new
       p_(k+1) = sat(z + scale(beta, p_k)) -> slot (k+1) mod 2   (pass 2)
   flush: if pending: x = sat(x + scale(alpha, p_s)); pending = 0
          gathers x = x

Suppressing the update while no alpha is pending covers iteration 0 (where
alpha and store B still hold the previous step's values), a solve that ends on
breakdown after the product already applied the last update, and a solve that
is cut short by rule 4 before any alpha exists. A solve that saturated any
value reports no convergence.

A solve that ran and reports no convergence sets the sticky status bit
``UNCONVERGED`` (``STATUS`` bit 9) at the edge that ends its flush. That
covers a solve ended by rule 4, whether by the iteration limit or for want of
room before the first beat, a breakdown (rule 5) and a solve that saturated a
value. A skipped solve (rule 2, a late or malformed packet, or a model error)
does not set it. The bit came with release 1.2. It is the change of
``eco/metal/unconverged.patch``, which the metal revision and every revision
after it carry, and the base design in ``rtl/`` reads 0 at bit 9, as release
1.1 did. *Alabaster-PCG interface*, section *Registers*, gives its clear and
reset rules.

Patch walk
~~~~~~~~~~

The changed mask is the packet's switch state XOR the switch-state register.
Each lane visits its patch words 192 to 255 in order, one every 5 cycles (read
the entry, wait, read the slot, wait, write the slot). An entry applies when
its switch is in the changed mask and its slot is not 255; the slot's
coefficient then becomes ``(a + delta) mod 2^18`` if the switch closes and
``(a - delta) mod 2^18`` if it opens, and the column and row-end bits are
kept. The loader keeps every coefficient in range in every reachable switch
state. The switch-state register takes the packet's state at the edge after
``W``.

Product datapath
~~~~~~~~~~~~~~~~

Each lane reads its bank at one slot a cycle, reads its gather copy at the
slot's column (``p`` region in an iteration, ``x`` region in the warm
product), and forms the 42-bit product. The tree is segmented: in a slot with
a row end in lane ``l``, it gives the sum of lanes 0 to ``l``, which closes the
row with the accumulator, and the sum of the rest, which opens the next row.
So the accumulator takes one addition a cycle and emits at most one ``q`` a
cycle. The row's first entry (its diagonal) supplies ``p_i`` for ``pq``, and in
the warm product the diagonal for the reciprocal. The reduction checks that
there are exactly 128 row ends, that every row's first entry has column ``i``,
and that every diagonal is positive; a failure sets the model-error bit and
the solve is skipped after the warm product.

Vector passes
~~~~~~~~~~~~~

A pass handles a node pair every two cycles. On the even cycle it reads the
first operand from store A and the second from store B; on the odd cycle it
reads the inverse diagonal (from store B in R0 and pass 1, from store A in P0
and pass 2) or writes a result pair. The deferred update during an iteration's
product uses store B on even cycles only; the product's ``q`` words are written
on the odd cycles.

.. list-table::
   :header-rows: 1

   * - Pass
     - Store A
     - Store B
     - Gathers
   * - R0
     - read b, write r
     - read q, inverse diagonal
     -
   * - P0
     - read r, inverse diagonal
     - write p (slot 0)
     - write p
   * - 1
     - read r, write r
     - read q, inverse diagonal
     -
   * - 2
     - read r, inverse diagonal
     - read p_k, write p_(k+1)
     - write p
   * - Update (in a product)
     - read x, write x
     - read p_s
     -
   * - Flush
     - read x, write x
     - read p_s
     - write x

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty hold / setup
   * - ``clk_core``
     - ``clk_core``
     - 7.299 ns
     - 40 ns
     - 0.05 / 0.22 ns
   * - ``hclk``
     - ``hclk``
     - 12.5 ns
     - 40 ns
     - 0.38 / 0.38 ns

The clocks are asynchronous. Every AHB access crosses by a four-phase request
and acknowledge handshake whose address and data are held stable while the
request is high. Each domain has its own active-low reset (``rst_core_n``,
``hresetn``), asserted asynchronously. ``rst_core_n`` is released synchronously
inside the block, through ``reset_sync``. The AHB slave takes ``hresetn``
straight from the port, so that it can accept a transfer in the first cycle
after the reset, and ``hresetn`` must therefore be released synchronously to
``hclk``, as AHB-Lite requires. The bridge's hclk synchronizers are released
through ``reset_sync``, and the hclk side sees the core's reset through a
two-stage synchronizer. The bridge's response data and error registers have no
reset, so that the hclk side can still take an answer that the core gave
before a core reset. The reset rules that you see at the ports are given in
*Alabaster-PCG interface*, section *Resets*.

``hresetn`` has the AHB input delay of 5.6 ns against ``hclk``, so its release
at the AHB slave's 38 asynchronously reset registers is timed by recovery and
removal at both corners. Its path into the bus reset synchronizer, and every
path from ``rst_core_n``, are bounded like a crossing instead and have no
removal check. The bound is one core period for ``rst_core_n``, and one core
period past the 5.6 ns input delay for ``hresetn``, whose delay counts from
the edge of ``hclk``.

In mode ``shift`` both clock ports run at 25 MHz. There are eight scan chains,
``scan_in[6:0]`` to ``scan_out[6:0]`` on clk_core registers and chain 7 on hclk
registers, so no chain crosses a domain. ``scan_mode`` makes the clock gates
transparent and takes the resets straight from their ports. Clock gates
(``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the lanes, the vector unit's
pass registers, the divider and the bus registers. SRAM clocks are not gated;
their ``A_MEN`` pins serve that purpose.

Clock-tree targets are an insertion delay of at most 3.0 ns (2.7 ns at three
lanes) and a skew of at most 0.6 ns over every register and SRAM clock pin, on
the sign-off extraction at the slow and fast corners. The skew is split
between the registers, which may spread by about 0.4 ns, and an SRAM lead of
at most what remains (about 0.15 ns). The SRAMs are sinks of the register
tree with no branch of their own, so their lead is only what the tree gives
them, and delay cells on the SRAM inputs take their hold of up to 1.05 ns at
the slow corner. Port budgets count from the mean clock arrival at the core
registers, so the stream-port registers must clock within 300 ps of that mean.

Memories
--------

All memories are single-port kit macros, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
(416.6 x 118.8 um) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.5 x 118.8 um).
At the slow corner a read takes 5.15 ns of the 7.30 ns period, so every output
bit goes straight into a register inside the wrapper, with no logic between.
A read therefore returns its data two cycles after the address is presented.
Inputs have up to 1.05 ns of hold at the slow corner. ``A_DLY`` is tied to 1,
the BIST pins are tied off, and ``A_BM`` is all ones because every write is a
whole word.

Floorplan
---------

.. code-block:: none

    north +--------------------------------------------------------------+
          | bank0 (R0)   | bank1 (R0)   |  store A (R0)          | east  |
          |  lane 0      |  lane 1      |  vector channel        | column|
          | gather0 (MX) | gather1 (MX) |  store B (MX)          |       |
    west  | input  -->  reduction, sequencer  -->  scalar, regs   | output| east
          | gather2 (R0) | gather3 (R0) |                        |       |
          |  lane 2      |  lane 3      |  bus interface         |       |
          | bank2 (MX)   | bank3 (MX)   |                        |       |
    south +--------------------------------------------------------------+
                                          clocks, resets, AHB, scan

Data flows from west to east. Each lane's bank and gather copy face each
other across the lane's channel, with their pins (on the macro's bottom edge
in R0) towards it, so that the column index runs about 150 um from bank output
to gather address. The north lane channels line up with the vector channel
between stores A and B, so the ``p`` broadcast follows one horizontal channel.
The reduction sits between the four lanes. The south edge east of the lanes
is free of macros for the AHB, clock, reset and scan pins, and a column about
150 um wide along the east edge stays free so that the ECO revision can move
the output pins to the northern third of that edge.

The outline is a rectangle twice as wide as tall. Its utilization is counted
on the routed block as the standard-cell area without fill and decap cells,
plus the SRAM area, over the core area. Scan flops, clock trees and timing
repair grow the cell area well beyond the synthesized netlist's, so the core is
sized for the routed area. From synthesis (run 001) to the routed block (run
006) the cell area grew by a factor of 1.283, and the core takes 52.5% of the
routed block. The floorplan stage applies that factor to the synthesized area
of its netlist. The core that this sizing gave at the RTL freeze (run 013) is
frozen as ``core_frozen`` in ``flow/settings.tcl``, and the floorplan stage
takes it whatever the netlist, so a change of the logic leaves the outline and
the pins where the top level has them. At three lanes the eight SRAMs take
483,292 um2 (six of 49,488 um2 and two of 93,181 um2). At four lanes the ten
SRAMs take 582,269 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, synthesized (run 001)
     - 653,982 um2
   * - Cell area, placed (run 002)
     - 788,767 um2
   * - Cell area, routed (run 006)
     - 838,888 um2
   * - Routed block, cells and SRAMs
     - 1,322,180 um2
   * - Planned spare cells, 50 groups
     - 16,097 um2
   * - Core area at 52.5%, with the spares
     - 2,549,099 um2
   * - Core, on whole rows (3.78 um) and sites (0.48 um), run 013, frozen
     - 2,254.56 x 1,130.22 um
   * - Die, with margins of 9.6 and 7.56 um, run 013
     - 2,273.76 x 1,145.34 um, 2.60 mm2

The die area must stay between 2.47 and 2.63 mm2 from RTL freeze on.

The three-lane revisions share this outline. The ECO may touch up to 3%
of the base revision's standard cells (about 1,480 cells and 25,000 um2), which
adds about one point of utilization. The base is therefore sized near 52.5%,
and both revisions must lie between 52% and 54% on their routed layouts.

The placed block, before the clock trees and their repair, holds less cell
area. From run 002 to run 006 the trees and repair grew the cells by a factor
of 1.064, two points on this core, so the base is placed near 50.5% and must
lie between 50% and 51% at placement. Below 50% it would route under 52%, and
above 51% it would leave the ECO less than its point below 54%.

Spare cells
~~~~~~~~~~~

The base revision carries groups of spare cells so that a later functional
change can be made in the metal and via layers alone. A group serves a change
of the usual size in this block, such as a status or control bit with its set,
clear and read-back logic, a compare or count bit in the sequencer, or a select
on one datapath bit. Each group contains the cells below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instance
     - Connection
   * - ``sg13g2_sdfrbpq_2``
     - 2
     - ``spare_gNN_flop_K``
     - D tied low, RESET_B tied high, CLK on an ungated leaf of the clk_core tree, in a scan chain
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``
     - 2 each
     - ``spare_gNN_nand2_K`` and so on
     - inputs tied low, output open
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_buf_4``, ``sg13g2_mux2_2``,
       ``sg13g2_xnor2_1``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - ``spare_gNN_and2_0`` and so on
     - inputs tied low, output open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - ``spare_gNN_tielo_K``, ``spare_gNN_tiehi_K``
     - nets ``spare_gNN_low_K`` and ``spare_gNN_high_K``, at most eight pins each

The group nearest the ungated hclk registers of the bus interface also holds
two ``sg13g2_sdfrbpq_2`` on the ungated hclk tree (``spare_gNN_bus_flop_K``),
on chain 7, so that a change on the bus side needs no edit of either clock
tree.

A patch may have to cross up to 200 um to reach its group, which is about
45 fF at the slow corner with the pins it drives. At that load the one-times
NAND2, NOR2 and AOI21 switch with output slews of 0.43 to 0.61 ns, and the
two-times sizes with 0.25 to 0.33 ns, so every gate is the two-times size and
the buffer the four-times size. XNOR2 and OAI21 come in one size only (0.61
and 0.71 ns).

Groups are placed by a cover of the placed flops, not by unit, because the
units are not compact regions. After global placement the flow takes every
point of a 20 um grid where a group fits outside the SRAM halos, outside any
fence region (which takes its own cells only) and outside the part of the east
column north of two thirds of the die height, where the ECO revision moves the
output stream pins and their buffers, and chooses the
points greedily until every flop lies within 190 um Manhattan distance of one,
which leaves 10 um for legalization. Every flop must lie within 200 um of a
group's centre.

The spares count as standard cells in utilization, in the cell count and in
the ECO revision's 3%. The core is sized for 50 planned groups, which adds
16,097 um2 to the routed block before the 52.5%. The flop clock pins are sinks
of the clock trees and count in their skew and insertion.

.. list-table::
   :header-rows: 1

   * - Figure (run 014)
     - Value
   * - Groups
     - 51
   * - Spare cells
     - 1,022, of which 104 flops
   * - Spare cell area
     - 16,417 um2
   * - Largest flop-to-group distance, final layout
     - 191.6 um (``u_output.fill[0]``)
   * - Die
     - 2,273.76 x 1,145.34 um, 2.604 mm2
   * - Routed utilization, base and ECO revision
     - 52.51% and 52.51%

Every revision places its own groups by this cover, and every spare is tied.
A metal-only change of a revision starts from its spare list.

The power grid uses Metal1 rails, Metal5 horizontal stripes and TopMetal1
vertical stripes, with the block's supply pins on TopMetal1. Each SRAM's
Metal4 supply pins are crossed by Metal5 stripes. Signals use Metal1 to
Metal5, and TopMetal2 is left to the top level. Static IR drop is at most 3%
per rail.

Metal revision
--------------

The metal revision is the base design with ``UNCONVERGED``. Make applies
``eco/metal/unconverged.patch`` to a copy of ``rtl/``, the model and the bench
in ``build/metal/src`` (``make metal-source``), and ``make METAL=1`` runs the
base's flow, stages and settings on that copy in ``build/metal``. The
floorplan takes the frozen core, and the pins follow the base's rules, so the
revision has the base's ports, pin shapes, pin places, pin order and outline.
Its placement, spare groups, clock trees and routing are its own. Its limits
hold the bench's iteration, first beat and step to the base's 608, 6,400 and
6,463 cycles. The pin ECO revision is built on it.

Releases 1.2 to 1.5 made the bit from spare cells of release 1.1, eight cells
of group g29 routed in the metal and via layers. The stages stay in
``eco/metal`` and run at commit d209da1.

Speed grade at 150 MHz
----------------------

Release 1.3 adds a second implementation of the function, closed at 150 MHz,
as the level ``alabaster_pcg_150``. The RTL, the bench and every
cycle count are those of the metal revision (``rtl/`` with
``eco/metal/unconverged.patch``), so a step of 6,463 cycles takes 43.1 us and
the simulation step can shrink to 45 us (6,750 cycles at 6.666 ns). The grade
is a drop-in for the base revision: its ports, pin shapes, pin places, pin
order and outline are the base's, and its placement, spare cells, clock
trees, routing and hand-off views are its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty hold / setup
   * - ``clk_core``
     - ``clk_core``
     - 6.666 ns
     - 40 ns
     - 0.05 / 0.22 ns
   * - ``hclk``
     - ``hclk``
     - 12.5 ns
     - 40 ns
     - 0.38 / 0.38 ns

The grade's functional constraints (``constraints/alabaster_pcg_150_func.sdc``)
set the core period to 6.666 ns and then read the base's, which take the
period from that setting (7.299 ns when nothing sets it). clk_core is so
defined once, with the base's uncertainty and every port delay that names it.
Shift mode is the base's. Every figure that follows the core period is
derived again, and the base's constraints derive the crossing bound and the
scan ports' functional budget from the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - 137 MHz
     - 150 MHz
     - Rule
   * - Register to register, less setup uncertainty
     - 7.079 ns
     - 6.446 ns
     - period less 0.22 ns, with 5% OCV on clock and data
   * - SRAM read path, after the 5.15 ns read at slow
     - 2.149 ns
     - 1.516 ns
     - period less the read; uncertainty, setup and the lead come out of it
   * - Stream ports, inside share (west / east)
     - 4.40 / 4.00 ns
     - 3.77 / 3.37 ns
     - period less the outside budget of 2.9 / 3.3 ns
   * - Crossings and ``rst_core_n``
     - 7.299 ns
     - 6.666 ns
     - one core period, ``set_max_delay -ignore_clock_latency``
   * - ``hresetn`` into the bus reset synchronizer
     - 12.899 ns
     - 12.266 ns
     - one core period past the 5.6 ns AHB input delay
   * - Scan ports in functional mode
     - 1.80 ns
     - 1.65 ns
     - a quarter of the period, rounded down to 50 ps
   * - AHB ports
     - 5.6 ns
     - 5.6 ns
     - on hclk, unchanged
   * - Step, at most
     - 6,850 cycles, 50 us
     - 6,750 cycles, 45 us
     - step cycles times the period

The clock tree targets are the base's: insertion at most 2.7 ns at three
lanes and skew at most 0.6 ns over every register and SRAM clock pin, and the
stream-port registers within 300 ps of the mean arrival. The SRAMs are sinks
of the register tree as in the base. What a read path gains from the tree is
the arrival of the registers on that SRAM's read data less the SRAM's own
arrival, not the SRAM's lead on the mean of all registers. The clock tree
check reports that lead and the read paths' setup slack for each SRAM on
sign-off's parasitics, with the delay cells on the SRAM's inputs; the grade
holds each read path to a non-negative setup slack at the slow corner, and
its figures are in the README.

Floorplan and flow
~~~~~~~~~~~~~~~~~~

``make GRADE=150`` builds the grade in ``build/grade150``. ``flow/settings.tcl``,
``flow/common.tcl`` and ``flow/floorplan.tcl`` are the base's, which the
metal revision shares. Every other stage script has one line that reads a
variant's settings where make names them (``LAYOUT_SETTINGS``), which the base
and the metal revision do not. Make runs the grade's tree stage without them,
as release 1.3 built the grade's tree. The base's functional constraints take
the core period from a variable that the grade sets (see above). The grade
adds:

* its own floorplan script (``flow/grade_150/floorplan.tcl``), which takes the
  outline, rows, tracks, pins, SRAM places and power grid from the base's
  floorplan DEF (``build/flow/2_1_floorplan.def``) onto the grade's netlist,
  so that these are the base's by construction;
* its settings (``flow/grade_150/settings.tcl``), which every later stage but
  the clock tree reads after the shared ones. They give every estimate and
  extraction the wire load that sign-off extracts at the slow corner: the
  vias' resistance as sign-off sets it (22 ohm contacts, 20 ohm Via1 to Via4,
  4 ohm TopVia1) and the platform's extraction rules with every capacitance
  times 1.12. With the platform's own values the final repair read the worst
  paths up to 0.57 ns faster than sign-off (run 042). Because the final repair
  reads fast-corner hold on the same heavier wires, the grade's hold margin is
  0.07 ns;
* scan chains that end on a resettable flop which no unknown value reaches
  within three register stages after reset, so that ``scan_out`` is known
  after reset (run 041);
* its own spare groups, placed by the base's cover of its own placed flops.

No region, net weight or timing exception is added. The cross-core nets of
the register block and the vector unit are buffered by repair once it reads
their extracted load (run 043).

Four-lane derivative
--------------------

Release 1.4 adds the level ``alabaster_pcg_lanes4``: the metal revision's
function with four product lanes and ten SRAMs, closed at 137 MHz in an
outline, pin placement, layout, spare cells and hand-off views of its own. It
holds 192 slots of four entries, 768 stored nonzeros with padding included
(see *Matrix packing*), and patch lists for 64 two-node switches, against 576
and 48 at three lanes. The registers, status bits and every cycle count are
the metal revision's (``UNCONVERGED`` included): the product runs all 192
slots at any lane count, so an iteration takes 608 cycles against the limit of
460 + 768 / 4 = 652, the first beat leaves at cycle 6,400 and a step ends at
6,463. The ``LANES`` register reads 4. It is not a drop-in for the three-lane
block, whose outline and pins differ.

Its source is a copy of its own: make applies ``eco/metal/unconverged.patch``
to a fresh copy of ``rtl/``, the model and the bench in
``build/lanes4/src`` and sets the top's ``LANES`` default to 4 there, since
the bench overrides no parameter. ``rtl/``, the patch and the metal
revision's patched copy stay as they are.

Clocks, modes, port budgets and constraints are the base's
(``constraints/alabaster_pcg_func.sdc`` and ``_shift.sdc``).

Size and outline
~~~~~~~~~~~~~~~~

The core is sized from the derivative's own first placement (run 047) for
52.5% of the routed block, as the base is, so that a pin ECO's 3% of cells
(about one point) still fits under 54%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesized
     - 43,673, 704,769 um2
   * - Cells, first placement, spares included
     - 50,504, 869,074 um2
   * - Routed cells expected, at the base's 1.060 from placement to routing
     - 921,218 um2
   * - SRAMs, four lanes
     - ten, 582,269 um2 (eight of 49,488 um2 and two of 93,181 um2)
   * - Core at 52.5%, on whole rows and sites
     - 2,390.40 x 1,198.26 um (2,864,321 um2, 1.995:1)
   * - Die, with margins of 9.6 and 7.56 um
     - 2,409.60 x 1,213.38 um, 2.924 mm2

The die area must lie between 2.75 and 3.06 mm2. The routed block must lie
between 52% and 54% and the placed block between 50% and 51%, as in the base.

Floorplan
~~~~~~~~~

The drawing of section *Floorplan* applies as drawn: banks 0 and 1 and store
A along the north edge with gathers 0 and 1 and store B below them, lanes 2
and 3 mirrored about the horizontal axis on the south side, the tree,
sequencer and input unit in the middle row between the four lanes, and the
output unit at the east end. Metal3 and Metal5 run east to west and Metal2
and Metal4 north to south, and no signal crosses an SRAM strip. Each lane's
bank and gather face its channel with their pins; the gathers turn their
pinless edges to the middle row, so each lane's bus, the ``p`` broadcast to
the south gathers and the host accesses reach the lanes through the gaps
between the macro columns.

The floorplan script gives every cell a unit (registers by their path, other
gates by the nearest register along the nets), grows each unit's area by the
routed-to-synthesized ratio and counts the nets between units. A lane channel
holds its lane's cells at 70% density beside a 416.6 um bank and carries the
nets that leave the lane on half of the Metal3 and Metal5 tracks, each net
over half the channel. A gap carries the nets that pass it to the middle row
on 45% of the Metal2 and Metal4 tracks, with a 20 um halo on either side.
Each lane's nets to the tree, input unit and sequencer split between the two
gaps beside its column; the vector unit's split between the vector gap and
the free east column.

.. list-table::
   :header-rows: 1

   * - Channel or gap
     - Holds
     - Needs
     - Set
   * - Lane channel, north (lanes 0, 1)
     - 62,083 and 62,095 um2 routed, 569 and 531 nets
     - 212.9 um for cells, 119.5 um for nets
     - 219.24 um
   * - Lane channel, south (lanes 2, 3)
     - 62,135 and 63,591 um2, 522 and 768 nets
     - 218.0 um for cells, 161.3 um for nets
     - 219.24 um
   * - Middle row
     - tree, input unit and sequencer, 251,665 um2
     - 340.5 um over the lane columns
     - 278.12 um, the rest east of the lanes
   * - Vector channel
     - vector unit, 273,980 um2
     - 498.9 um beside store A
     - 219.24 um, the rest under store B
   * - West gap
     - 83 nets
     - 84.48 um
     - 84.96 um
   * - Lane gap
     - 181 nets
     - 136.80 um
     - 137.76 um
   * - Vector gap
     - 304 nets
     - 202.56 um
     - 202.56 um
   * - East column
     - output pins, free of macros
     - 150 um
     - 347.36 um

Each gap is then widened by whole sites until both halo edges of the macro
column east of it lie clear of the TopMetal1 straps. A halo edge inside a
strap cuts the strap short, and a strap cut to about 2 um leaves room for only
one cut in the via that joins it to the rails, under the kit's minimum cut
count for the wide Metal5 wire beneath it. The figures are those of the
layout of run 066.

The heights add up to 4 x 118.8 um of SRAM, 2 x 219.24 um of lane channel and
278.12 um of middle row, 1,191.7 um of the core's 1,198.26 um. The derivation
kept every orientation of the drawing.

Three groups of registers are placed by the floorplan script against the data
flow, each fenced in a region of its own found by query. The ``p``
broadcast's 33 registers (``u_vector.gather_*``) sit at the middle of the four
gathers, under the lane gap, in the band that the lane bus regions leave
between them, since a cell in two overlapping regions is placed illegally. Each lane's 93 bus registers (``lane_*``) sit where
the lane gap opens into the middle row, under the north gathers for lanes 0
and 1 and over the south gathers for lanes 2 and 3. The output unit's skid
buffer (288 registers, ``u_output.buffer*``) sits east of the stores, centred
halfway between the middle and the northern third of the east edge, because
the placer otherwise put some of its flops deep in the east column's northern
third, out of reach of any spare group.

The pins are placed by the base's rules (``flow/pins.tcl``): the input stream
and step strobe at the middle of the west edge, the output stream from the
middle of the east edge northwards, and the AHB, clock, reset and scan pins
on the south edge east of the lanes. The spare groups follow the base's cover
of the placed flops (53 groups in run 063).

Clocking
~~~~~~~~

The clocks and the tree's structure are the base's. Ten SRAM clock pins join
the register tree. Insertion must be at most 3.0 ns at four lanes and skew at
most 0.6 ns over every register and SRAM clock pin, spare flops included, at
the slow and fast corners, and the stream-port registers must clock within
300 ps of the mean arrival. As in the 150 MHz grade, the clock tree check
reports for each SRAM its read path's setup slack at slow on sign-off's
parasitics, the lead of its read registers over its clock pin and the delay
cells on its inputs. On the signed-off layout (run 049, slow corner) the
registers spread 0.249 ns and insertion reaches 1.875 ns:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin
     - Read registers
     - Lead
     - Read-path setup slack
     - Delay cells on its inputs
   * - lane 0 bank / gather
     - 1.654 / 1.655 ns
     - 1.749 / 1.758 ns
     - 0.095 / 0.103 ns
     - +1.345 / +0.947 ns
     - 74 / 58
   * - lane 1 bank / gather
     - 1.684 / 1.684 ns
     - 1.764 / 1.762 ns
     - 0.080 / 0.077 ns
     - +1.212 / +0.856 ns
     - 82 / 76
   * - lane 2 bank / gather
     - 1.626 / 1.626 ns
     - 1.759 / 1.756 ns
     - 0.133 / 0.130 ns
     - +1.340 / +0.997 ns
     - 73 / 67
   * - lane 3 bank / gather
     - 1.652 / 1.652 ns
     - 1.742 / 1.741 ns
     - 0.090 / 0.089 ns
     - +1.252 / +1.226 ns
     - 81 / 76
   * - store A / store B
     - 1.669 / 1.653 ns
     - 1.767 / 1.762 ns
     - 0.097 / 0.109 ns
     - +1.142 / +1.140 ns
     - 143 / 128

The 858 delay cells take the SRAM inputs' hold, up to 1.05 ns at slow. At the
fast corner the leads are 0.019 to 0.044 ns, insertion 0.862 ns and skew
0.156 ns.

Flow
~~~~

``make LANES=4`` builds the derivative in ``build/lanes4``. It adds its floorplan script
(``flow/lanes4/floorplan.tcl``) and its settings
(``flow/lanes4/settings.tcl``), which every later stage, the clock tree stage
included, reads after the shared ones. They give every estimate and
extraction the via resistance and slow-corner capacitance that were
calibrated against sign-off's extraction for the 150 MHz grade, and a hold
margin of 0.07 ns. The scan chains end on flops that no unknown value reaches
within three register stages after reset, as in the grade.

Low-power revision
------------------

Release 1.5 adds the level ``alabaster_pcg_lp``: the metal revision's function
at 137 MHz with the registers that the schedule leaves idle behind clock
gates. It is a drop-in for the base revision, with the base's ports, pin
shapes, pin places, pin order and outline, the locked bench and its cycle
counts (iteration 608, first beat 6,400, step 6,463) and every timing and
physical target of the base. Its goal is at most 44.5 mW on the bench's
workload at the typical corner, 15% below the 52.41 mW that the metal revision
drew in run 054. The period, the uncertainties, scan and the resets are the
metal revision's.

Source
~~~~~~

The revision's change is ``lowpower/clock_gating.patch``. Make applies it to
a fresh copy of ``rtl/``, the model and the bench in ``build/lowpower/src``,
after the metal revision's locked patch (``make lowpower-source``). Neither
patch may apply with fuzz. The model and the bench are the metal revision's,
because the function does not change.

Clock gates
~~~~~~~~~~~

Each new gate is a ``clock_gate`` instance, and ``scan_mode`` on its test
input makes it transparent, so the reduction, the input unit and the output
unit take ``scan_mode`` as a port in this revision, as the lanes, the vector
unit and the scalar unit already do.
The enables follow the stage valids, not the registers' load conditions,
since the reduction writes most of its registers in every cycle. A register
that the gate stops keeps its last value while its stage is empty, so every
consumer reads it only under its valid (see *Alabaster-PCG
microarchitecture*, section *Datapath ports*). The share is the part of the
workload's cycles in which the enable is high, from sign-off's activity in
run 057.

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 26 8

   * - Unit
     - Gate
     - Registers behind it (flops)
     - Clock stops
     - Share
   * - Reduction
     - ``u_tree_clock_gate``
     - lane inputs, tree pairs, open and closed row, accumulator (928, of
       which 92 are the fourth lane's constant inputs)
     - when no lane output is valid, the input, tree and accumulate stages
       are empty and ``spmv_start`` is low: outside the products and during
       the patch walk
     - 18.6%
   * - Reduction
     - ``u_row_clock_gate``
     - ``q`` rounding and saturation, the reciprocal pipeline, the row
       pipeline, ``row_index``, ``row_q``, ``row_dinv`` (614)
     - when no closed row is valid and the six row stages are empty
     - 18.7%
   * - Reduction
     - ``u_pq_clock_gate``
     - ``pq_low``, ``pq_high``, ``pq_term``, ``pq`` (169)
     - when no row of an iteration's product is in stage 2, no ``p q`` term is
       valid and ``spmv_start`` is low, so through the whole warm product
     - 16.3%
   * - Vector unit
     - ``u_sample_gate``
     - pass slots, ``m``, ``k``, shift, ``row_q`` and ``row_dinv`` words
       (220)
     - in every cycle without ``pass_start``, ``spmv_start`` or
       ``row_valid``
     - 12.4%
   * - Vector unit
     - ``u_broadcast_gate``
     - scaled value delay line, ``gather_addr``, ``gather_data`` (200)
     - between passes, and in R0, pass 1 and the update
     - 15.9%
   * - Vector unit
     - ``u_precondition_gate``
     - inverse diagonal and the ``z`` pipeline (391)
     - between passes, and in the update and the flush
     - 28.8%
   * - Vector unit
     - ``u_rz_gate``
     - ``rz_low``, ``rz_high``, ``rz_term``, ``rz`` (169)
     - between passes, and in P0, pass 2, the update and the flush
     - 14.6%
   * - Vector unit
     - ``u_store_gate``
     - store A and B address and write data (144)
     - when no pass is busy, no ``q`` or inverse-diagonal write is pending,
       no gather or host access is requested and neither store was enabled
       in the cycle before
     - 52.0%
   * - Input unit
     - ``u_packet_gate``
     - ``b_data``, ``b_index`` (70)
     - while no step packet's beat is accepted
     - 0.7%
   * - Input unit
     - ``u_patch_gate``
     - ``new_state``, ``switch_state`` (128)
     - except when the packet's state is loaded, the walk ends or the host
       writes the switch state
     - 0.02%
   * - Output unit
     - ``u_skid_gate``
     - the six-entry skid buffer and the output beat (336)
     - while no read of store A is issued or in flight and the stream has no
       beat left to load
     - 0.7%
   * - Register block
     - ``u_host_gate``
     - the core-side host request: write, address, data, select (77)
     - while the solver runs and in every cycle without a memory access
     - 1.3%

The twelve gates stop 3,446 flops. The metal revision's gates (each lane, the
vector unit's pass registers, the divider and the bus registers) stay as
they are.

Beside each gate the RTL asserts its intent: the enable is low in the phases
of the table (``*_stops``) and high at every load (``*_loads``, ``*_at_load``
and the like). A failed assertion fails a bench run, so every run of the
locked bench checks the power intent, which no port shows.
``lowpower/widened_enables.py`` widens each gate's enable by one term and
narrows it by one, and each edit trips its own assertion (run 058).

Correctness
~~~~~~~~~~~

From reset the revision gives the metal revision's outputs in every cycle,
with ``m_axis_tdata`` and ``hrdata`` compared where *Alabaster-PCG interface*
makes them valid. The locked bench checks that in its twelve runs on the
revision's RTL and netlist, with the metal revision's cycle counts. Each
changed unit is also proved against the metal revision's unit (in
``build/metal/src``) as a miter on its outputs,
each data output qualified by the valid under which its consumer reads it,
with ``scan_mode`` low and the gate modelled by its latch
(``lowpower/proofs``, ``make lowpower-proofs``). A proof that does not decide
is listed in ``lowpower/proofs/undecided.txt`` with its depth and never
counts as a pass. Run 058 gives the verdicts.

A register with a synchronous clear needs a clock edge in the cycle of the
clear, so every clear term is in its gate's enable (``spmv_start`` in the
reduction's tree and ``p q`` gates, for example).

Clocking
~~~~~~~~

The tree is built as in the base, with the ``buf_8`` and ``buf_16`` trunk
and 400 um hops. Each new gate is a sink of the register tree and drives a
subtree of its own registers. A gate's enable must set up at the gate's own
clock pin, which is earlier than its registers' by its subtree's insertion,
so every enable is made of register outputs (stage valids and the
sequencer's pulses) with little logic after them. After the tree
stage each leaf driver is sized down to its load (``flow/low_power/leaf_sizing.tcl``)
where the slew on its net stays within the tree's aim of 92.5 ps and no sink
arrives later than the latest sink of its clock did before sizing. In run 056,
479 of 933 leaf drivers became ``buf_4`` and 19 ``buf_2`` (4,687 um2). The
rest stayed, because their load or the arrival bound kept them.

On sign-off's parasitics of run 057 (``checks/clock_tree.tcl``), over every
register and SRAM clock pin, spare flops included, clk_core's insertion is
1.958 ns at slow and 0.846 ns at fast (the base 1.672 and 0.738 ns), against
the limit of 2.7 ns, and its skew is 0.275 and 0.128 ns against 0.6 ns. A
gated branch carries one more cell than the base's, and the insertion at slow
rose by 0.29 ns. The stream-port registers lie within 89 ps of the mean arrival at slow (52 ps at
fast), and hclk's 104 registers spread 29 ps. Each SRAM's lead, read-path
setup slack and input delay cells at slow:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin
     - Read registers
     - Lead
     - Read-path setup slack
     - Delay cells on its inputs
   * - lane 0 bank / gather
     - 1.722 / 1.722 ns
     - 1.860 / 1.885 ns
     - 0.138 / 0.163 ns
     - +1.363 / +0.839 ns
     - 79 / 80
   * - lane 1 bank / gather
     - 1.683 / 1.683 ns
     - 1.873 / 1.863 ns
     - 0.190 / 0.180 ns
     - +1.396 / +0.794 ns
     - 81 / 74
   * - lane 2 bank / gather
     - 1.742 / 1.742 ns
     - 1.913 / 1.889 ns
     - 0.171 / 0.147 ns
     - +0.760 / +0.767 ns
     - 44 / 38
   * - store A / store B
     - 1.696 / 1.696 ns
     - 1.902 / 1.885 ns
     - 0.206 / 0.189 ns
     - +0.765 / +0.645 ns
     - 132 / 141

The SRAMs take 669 delay cells, 45 more than the base's 624. The flow's hold
repair places them as in the base, so they were counted again, not reduced.
At fast the leads are 0.061 to 0.089 ns.

Area
~~~~

The outline is the base's, so the band of 52% to 54% routed leaves little to
remove. The gates cost less area than the load multiplexers that they
replace (40,362 synthesized cells and 653,015 um2 in run 056, against the
metal revision's 40,400). The leaf sizing estimates the routed utilization
from the area after the tree by the base's growth from the tree to routing
(1.024) and stops before 52%. In run 056 the revision reached 50.43% at
placement, 51.61% after the tree, 51.43% after the leaf sizing and 52.63%
routed (50,804 cells, 857,745 um2).

Flow
~~~~

``make POWER=low`` builds the revision in ``build/lowpower``. Its floorplan
script (``flow/low_power/floorplan.tcl``) takes the base's outline, rows,
tracks, pins, SRAM places and power grid from the base's floorplan DEF, and
its settings (``flow/low_power/settings.tcl``), read by every stage after the
shared ones, give every estimate and extraction the via resistance and
slow-corner capacitance calibrated for the 150 MHz grade, a hold margin of
0.07 ns and the leaf sizing. The revision places its own spare groups by the
base's cover. The constraints are the base's, since every gate's enable is an
ordinary register-to-gate path.

``scan_mode`` now reaches every clock gate's test pin, and its tree is held
by case analysis, so no timing repair sees it. The first layout's setup
repair left one of its buffers at ``buf_1`` with six test pins at 2.58 ns of
transition, over the 2.507 ns limit (run 056). The revision's settings
therefore keep the setup repair off the ``scan_mode`` and ``scan_en`` trees
and repair their slew afterwards with 20% in hand.

Power
~~~~~

Sign-off's power check on the bench's workload at the typical corner, split
by ``flow/power_breakdown.tcl`` into kinds and units (``make power-table``),
gave before (metal revision, run 054) and after (run 057), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Metal revision
     - Low-power revision
   * - Vector unit
     - 14.259
     - 10.651
   * - Reduction
     - 12.933
     - 3.587
   * - Three lanes
     - 8.453
     - 8.146
   * - Top level (clock trunk, SRAM input delays, repair)
     - 7.582
     - 5.971
   * - Output unit
     - 2.656
     - 0.351
   * - Scalar unit
     - 2.064
     - 1.962
   * - Input unit
     - 1.779
     - 0.370
   * - Sequencer
     - 1.444
     - 1.350
   * - Register block, core side
     - 0.935
     - 0.318
   * - Bridge, AHB slave, reset synchronizers
     - 0.304
     - 0.236
   * - Total
     - 52.408
     - 32.942

.. list-table::
   :header-rows: 1

   * - Kind
     - Metal revision
     - Low-power revision
   * - Clock buffers and gates
     - 15.262
     - 7.891
   * - Register clock pins
     - 24.649
     - 12.934
   * - Register data
     - 4.758
     - 4.466
   * - Logic
     - 3.683
     - 3.593
   * - SRAMs
     - 4.057
     - 4.057

The gates halve the power of the register clock pins and of the clock nets,
which together drew 39.9 mW of the metal revision's 52.4 mW. Data, logic and
the SRAMs barely change, since the gates stop clocks and not data. The lanes
and the scalar unit were already gated by phase in the metal revision. The
revision's 32.94 mW lies 11.56 mW under the goal. Judged after the tree by the
workload's activity on the stage's netlist and placement parasitics (``make
POWER=low power-estimate STAGE=cts``), the layout read 32.53 mW, 1.2% under
sign-off's figure of the routed layout.
