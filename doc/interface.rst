Alabaster-PCG interface
=======================

This document gives what you see at the ports and registers of
``alabaster_pcg``, enough to drive and check the block. The function, number
formats and schedule are in *Alabaster-PCG specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 12 32

   * - Edge
     - Port
     - Dir
     - Clock
     - Use
   * - west
     - ``step_strobe``
     - in
     - clk_core
     - Start of a 50 us step
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - clk_core
     - Input packet
   * - west
     - ``s_axis_tready``
     - out
     - clk_core
     - From a register
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - clk_core
     - Node voltages, from registers
   * - east
     - ``m_axis_tready``
     - in
     - clk_core
     -
   * - south
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - hclk
     - AHB-Lite slave
   * - south
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     -
   * - south
     - ``clk_core``, ``hclk``
     - in
     -
     - Clocks, asynchronous to each other
   * - south
     - ``rst_core_n``, ``hresetn``
     - in
     -
     - Active-low resets, asynchronous assertion. ``rst_core_n`` is released
       synchronously inside the block; ``hresetn`` must be released
       synchronously to ``hclk``, as AHB-Lite requires
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     - both
     - Chains 0 to 6 on clk_core, chain 7 on hclk
   * - south
     - ``scan_out[7:0]``
     - out
     - both
     -

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers. Every
input is taken as driven by an ``sg13g2_buf_4`` and every output as loading
6 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, base revision
     - ECO revision
   * - west stream, ``step_strobe``
     - clk_core
     - 2.9 ns
     - 3.65 ns
   * - east stream
     - clk_core
     - 3.3 ns
     - 4.0 ns
   * - AHB
     - hclk
     - 5.6 ns
     - 5.6 ns
   * - scan, mode shift
     - chain's clock at 40 ns
     - 10 ns
     - 10 ns
   * - scan, mode func
     - chain's clock
     - 1.8 ns
     - 1.8 ns

Step strobe
-----------

A strobe is a clk_core cycle in which ``step_strobe`` is sampled high after it
was sampled low in the cycle before (the register holding the previous sample
is reset to 0). Its edge is edge 0 of a step. A strobe starts a step when the
solver is enabled, the model is valid and no step is in progress. Otherwise
the strobe starts nothing and its packet is discarded; a strobe that meets a
step in progress also sets ``STROBE_REFUSED``. A step is in progress from its
strobe up to and including the edge at which its last output beat is
accepted, or its patch walk ends (edge ``W`` of the schedule), whichever is
later.

Input packet
------------

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - Switch states, switch ``k`` in bit ``k`` (1 is closed)
   * - 1 to 64
     - Beat ``1 + k``: source of node ``2k`` in [23:0], of node ``2k+1`` in
       [55:32]; other bits are ignored
   * - 64
     - ``s_axis_tlast`` high on this beat only

Packets are taken in the order of their strobes. The packet of a step is
accepted from its strobe on. A packet that arrives before its strobe waits
(``s_axis_tready`` low) unless it is to be discarded. With no discard pending,
the first beat of a step's packet can be accepted at edge 2 at the earliest,
and ``s_axis_tready`` then stays high until the packet's ``tlast`` is accepted
or edge ``D``. A packet presented without gaps from edge 2 therefore ends at
``L = 66``. The one exception is a strobe that ends the drop of a malformed
packet's further beats (below): a beat without ``tlast`` accepted at its edge
0 is already the first beat of its packet, so such a packet presented from
edge 0 ends at ``L = 64``.

- **Discard.** Every strobe that starts no step adds one to a discard count.
  While the count is not zero, the input unit accepts and drops the next
  packet, then lowers the count. The packet ends at its ``tlast``, or at its
  beat 64 if that beat has no ``tlast``. The count saturates at 255, so at
  most 255 strobes may wait for their packets.
- **Late packet.** If a step's packet has not ended by edge ``D = F - 8``, the
  step sets ``LATE_INPUT`` and streams the stored solution. A packet that had
  begun is dropped from where it stands, through its ``tlast`` or its beat 64,
  counted from its first beat. One that had not begun is counted as a
  discard. This holds whatever the input unit is dropping at edge ``D``: a
  step whose own packet has not ended sets ``LATE_INPUT`` even while a
  discard, the rest of a packet cut by a core reset or the further beats of a
  malformed packet are still being dropped. If the packet ends in time but
  the warm start no longer fits (rule 2 of the schedule), the packet is good,
  its switch changes are applied, ``LATE_INPUT`` is set and the solve is
  skipped.
- **Malformed packet.** A ``tlast`` before beat 64 ends the packet there, and
  so does a beat 64 without ``tlast``. A step's malformed packet sets
  ``PACKET_ERROR``, applies no switch change, and the step streams the stored
  solution. After a beat 64 without ``tlast``, whether the packet was a
  step's, a discard, the rest of a late packet or the rest that a core reset
  cut, the beats that follow are its further beats. The input unit accepts
  and drops them, gaps included, through the next ``tlast`` or up to the next
  strobe that wants a packet, whichever comes first, and sets no status bit.
  That strobe's edge decides: a beat accepted before it, or a ``tlast``
  accepted at its edge, is a further beat, and any other beat accepted at it
  or later belongs to the strobe's own packet. The further beats must
  therefore end by that edge. Beats that go on past it are taken as that
  strobe's packet, and if that strobe starts a step, the step ends its packet
  early with ``PACKET_ERROR``. A packet whose beat 64 lacks ``tlast`` has
  ended for the rule of edge ``D``, so the drop of its further beats sets no
  ``LATE_INPUT``.
- **After a core reset**, a beat that is presented (``s_axis_tvalid`` high) at
  the first edge at which the core samples the stream begins the rest of a
  packet that the reset cut. The input unit accepts it and drops beats through
  the next ``tlast``, gaps included, or through the rest's beat 64, counted
  from that first beat. It sets no status bit. If ``s_axis_tvalid`` is low at
  that edge, nothing is dropped, and every packet waits for its strobe. A beat
  accepted at the edge of the first strobe after a core reset therefore
  belongs to that rest; with no rest being dropped, no beat is accepted before
  edge 2 of that strobe. If a core reset cuts a packet, its next beat must be
  presented by that first edge. AXI4-Stream already keeps a beat that was
  presented before the reset valid until it is taken. A core reset forgets
  the strobes sampled before it, so the packet of such a strobe must not be
  presented after the reset, other than the rest of a packet that the reset
  cut. Reset the upstream's stream with ``rst_core_n`` to meet this.
- **Packet taken ahead.** The rest dropped after a core reset, or the further
  beats of a malformed packet, can turn out to be a whole packet: 65 beats
  with ``tlast`` on the last. That packet is a packet that waited for its
  strobe at the reset, or the next packet presented before its strobe, and it
  counts as the packet of the next strobe, or of a step whose packet had not
  begun. A strobe that starts no step then adds no discard, and a step whose
  packet it was takes no other packet, sets ``LATE_INPUT`` at edge ``D``,
  streams the stored solution and adds no discard. Every later strobe takes
  its own packet. Further beats that are exactly one whole packet cannot be
  told apart from this and are treated the same way. A strobe whose packet
  was taken ahead wants none, so it leaves the drop of further beats running.

A malformed packet thus costs its own step and at most one more: the next
step loses its packet only when that packet is presented before its strobe
and is taken ahead, or when the further beats go on past the strobe.

``s_axis_tready`` is low during any core reset, whenever no packet is due, and
from edge ``D`` until the output unit has read its last word from store A,
which happens once 57 or more, and fewer than all 64, of the step's output
beats have been accepted.

Output
------

64 beats, beat ``k`` with ``x(2k)`` in [31:0] and ``x(2k+1)`` in [63:32], each
sign-extended from 24 bits. ``m_axis_tlast`` is high on beat 63. The first beat
is valid at edge ``F`` of every step, whether or not the solve ran or
converged; later beats follow as ``m_axis_tready`` allows. A step whose solve
was skipped streams the solution stored at its start.

Registers
---------

The AHB window is 64 KB. Only 32-bit transfers (``hsize = 2``) to aligned
addresses are supported; any other transfer, and any address not listed,
receives an ERROR response. All registers reside in the clk_core domain.
Configuration registers may be written at any time and are sampled at each
strobe.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``ENABLE`` (0); [11:8] ``QSHIFT`` (0); [16] ``LOAD_DONE``, write 1
       to clear ``MODEL_INVALID``, reads 0
   * - 0x0004
     - ``FIRST_BEAT``
     - RW
     - [12:0] first-beat time ``F`` in clk_core cycles (6400); a write below 64
       stores 64
   * - 0x0008
     - ``ITER_LIMIT``
     - RW
     - [3:0] most iterations in a step (8)
   * - 0x000C
     - ``THRESH_LO``
     - RW
     - [31:0] convergence threshold, bits 31 to 0 (0); the 48-bit threshold
       is compared with ``rz`` as a signed number. The threshold must not be
       negative.
   * - 0x0010
     - ``THRESH_HI``
     - RW
     - [15:0] threshold bits 47 to 32 (0)
   * - 0x0014
     - ``SWITCH_LO``
     - R; W stopped
     - [31:0] switch-state register, switches 0 to 31 (0)
   * - 0x0018
     - ``SWITCH_HI``
     - R; W stopped
     - [31:0] switches 32 to 63 (0)
   * - 0x001C
     - ``STATUS``
     - R, W1C
     - see below; bit 9 from release 1.2
   * - 0x0020
     - ``STEP_INFO``
     - R
     - [3:0] iterations started in the last step; [8] converged; [9] solve
       skipped (late or malformed packet, no room for the warm start, or a
       model error); [31:16] steps started, modulo 2^16 (all 0)
   * - 0x0024
     - ``CYCLES``
     - R
     - [15:0] length of the last complete iteration; [31:16] edge at which
       the step's flush ended, 0 for a step without a solve (0)
   * - 0x0028
     - ``LANES``
     - R
     - [2:0] lane count
   * - 0x1000 + 0x400 l + 4 w
     - bank ``l``
     - RW, stopped
     - word ``w`` of lane ``l``'s matrix bank
   * - 0x2000 + 0x400 l + 4 w
     - gather ``l``
     - RW, stopped
     - word ``w`` of lane ``l``'s gather copy
   * - 0x3000 + 8 w (+ 4)
     - store A
     - RW, stopped
     - word ``w``, bits [31:0] (at +4, bits [63:32])
   * - 0x3800 + 8 w (+ 4)
     - store B
     - RW, stopped
     - as store A

"Stopped" means ``ENABLE`` is 0 and no step is in progress. A memory access or
a switch-state write while the solver is not stopped receives an ERROR
response and has no effect. Lanes beyond ``LANES`` are not mapped. Bits that
the table does not list read 0 and ignore writes.

A strobe that starts a step clears ``STEP_INFO[9:0]`` and ``CYCLES[31:16]`` and
counts the step in ``STEP_INFO[31:16]``; [3:0] counts iterations as they start,
[9] is set when the solve is skipped, and [8] and ``CYCLES[31:16]`` take the
result at the flush end.

A 64-bit store word is written in two transfers, low half first: the low half
is held, and the write of the high half writes the whole word. A read of
either half reads the word. One held low half serves every word of both
stores, so a high-half write takes the last low half written to either store.
``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set by
   * - 0
     - ``MODEL_INVALID``
     - read only
     - core reset; cleared by ``LOAD_DONE``
   * - 1
     - ``BUSY``
     - read only
     - a step in progress
   * - 2
     - ``LATE_INPUT``
     - sticky
     - a late packet, or a warm start that no longer fits
   * - 3
     - ``STROBE_REFUSED``
     - sticky
     - a strobe during a step
   * - 4
     - ``PACKET_ERROR``
     - sticky
     - an early or missing ``tlast``
   * - 5
     - ``BREAKDOWN``
     - sticky
     - ``pq <= 0``
   * - 6
     - ``OVERFLOW``
     - sticky
     - a saturated value in a solve, set at its flush end; a step skipped for
       a model error leaves it
   * - 7
     - ``MODEL_ERROR``
     - sticky
     - a diagonal that is not positive, a first entry off the diagonal, or a
       row count other than 128
   * - 8
     - ``DISCARD_PENDING``
     - read only
     - a counted discard not yet dropped, or a packet being dropped (the rest
       of a late or malformed packet, or of a packet that a core reset cut)
   * - 9
     - ``UNCONVERGED``
     - sticky
     - a solve that ran and ended without converging: iteration limit, no
       room for another iteration before the first beat, breakdown or
       overflow (release 1.2)

Writing 1 to a sticky bit clears it; if hardware sets the bit in the same
cycle, it stays set. Every sticky bit is 0 after a core reset and keeps its
value through an AHB reset.

``UNCONVERGED`` is a change of release 1.2, made in the metal layers of the
base revision. Release 1.1 reads 0 at bit 9. Because ``STEP_INFO`` shows only
the last step, the bit lets you find a step that streamed an unconverged
solution when you read ``STATUS`` only once in many steps. It is set at the
edge that ends the step's flush, the edge at which ``STEP_INFO`` bit 8 and
``CYCLES[31:16]`` take the step's result, and ``STEP_INFO`` bit 8 then
reads 0.
A step whose solve was skipped (late or malformed packet, no room for the
warm start, or a model error) leaves the bit as it was, and its own sticky bit
gives the reason.

Loading a model
~~~~~~~~~~~~~~~

With ``ENABLE`` at 0, write every lane's bank (slots and patch words), the
solution ``x`` into store A words 0 to 63 and into words 128 to 255 of every
gather copy, and the switch-state register with the state that the banks
hold. Then write ``CTRL`` with ``LOAD_DONE``, the step settings and ``ENABLE``.
After a core reset every memory must be loaded again in full: the reset can
interrupt a patch walk or cut a write in progress, so no memory content is
kept.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Memory access or switch-state write while a step runs or the solver
       is enabled
     - ERROR response, no effect
   * - Write of ``ENABLE`` in the same clk_core cycle as a strobe
     - The strobe sees the old value
   * - Configuration write during a step
     - Takes effect at the next strobe
   * - Strobe during a step
     - Refused, ``STROBE_REFUSED`` set, its packet discarded
   * - Packet before its strobe
     - Waits with ``s_axis_tready`` low, unless a discard is pending
   * - Output backpressure across the next strobe
     - The step is still in progress, so that strobe is refused and its
       packet discarded; the strobe after it starts a step that uses its own
       packet
   * - Strobe while stopped or with the model invalid
     - Starts nothing; its packet is discarded
   * - Sticky-bit clear and hardware set in one cycle
     - The bit stays set
   * - ``UNCONVERGED`` clear in the cycle that ends an unconverged flush
       (release 1.2)
     - The bit stays set

Resets
------

Each reset is asserted asynchronously. ``rst_core_n`` is released
synchronously inside the block; ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires. Both clocks must run during a reset. Each must
be held low for at least four hclk cycles (50 ns in functional operation),
which lets the other domain's synchronizer see it.

- ``rst_core_n`` alone returns every clk_core register to its reset value
  (registers, step state, discard count), sets ``MODEL_INVALID`` and leaves
  every memory's content undefined. ``s_axis_tready`` and ``m_axis_tvalid`` are
  low during the reset. The core leaves reset at the second ``clk_core`` edge
  after ``rst_core_n`` rises (the third if it rises close to an edge), and
  samples ``step_strobe`` and the input stream from the edge after that. An
  AHB access that is pending when the reset asserts ends with an ERROR
  response, except a read that the core had already answered, which may
  complete OKAY with the data read; a write that meets the reset may or may not
  have taken effect. An
  access whose address phase comes while ``rst_core_n`` is low ends with an
  ERROR response, one whose address phase comes three or more hclk cycles
  after the core leaves reset is performed, and one in between may get either.
  After the reset the core acts on a request only once it has seen the
  request low, so no access is performed twice.
- ``hresetn`` alone returns the AHB slave and the hclk half of the handshake to
  idle; the core's registers and any step keep going. A write that meets the
  reset is performed once or not at all. The first access after the reset
  waits until the core's half of the handshake is idle.
- After either reset, an access in the first cycle is accepted and completes
  normally once the handshake is idle (for a core reset, after the ERROR window
  above).

AHB timing
~~~~~~~~~~

Every access inserts wait states while it crosses into clk_core and back,
about eight hclk cycles. An ERROR response follows the two-cycle AHB-Lite form.
