Verification
============

The block is verified against *Alabaster-PCG specification* and
*Alabaster-PCG interface* by a bit-exact reference model, a self-checking
top-level testbench written from those documents, the sign-off command's
function checks, and the project's own checks in ``checks/``.

RTL freeze
----------

The RTL was frozen at commit df7a26f. Commit 92e45ab makes the vector unit
take its store-B operand as zero in a pass whose step is zero, because the
four-state run of ``patch_max`` streamed unknown values (see *Four-state
runs*). Two-state results are the same as before. Commit dafe2d2 declares the
vector unit's ``node_valid`` pipeline as a packed vector, because the sign-off
command's rtl check read the unpacked array's elements in the reverse order
and paired 215 registers with the wrong stage (run 010); synthesis gives the
same registers either way. Commit 55829ff changes the input unit's drops after
a core reset and after a missing ``tlast``, and commit dcbcacd takes the core
reset off the bridge's response registers, for the faults of *Design review*,
rows R43 to R45. Their tests are in *Input rules and the bridge after a core
reset*. Any further RTL change needs a reason from a report, a review or a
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
``STEP_INFO``, ``STATUS`` and ``CYCLES``. In every step with room for a solve
it lowers ``ITER_LIMIT`` and moves the threshold after the strobe and restores
both after the output, so the step must keep the settings of its strobe. In
the first iteration of a run it reads ``CYCLES[15:0]``, which must still be 0.
Two checker modules hold the ports to the AHB-Lite and AXI4-Stream rules in
every run. ``tb/run.sh`` runs the list in
``design.json`` in Verilator at the period of the description's first clock,
as the sign-off command does, and ``tools/bench_four_state.sh`` runs it in the
team's four-state simulator. The sign-off bench takes twelve runs at most, and
all twelve are in use, so later checks are added to existing runs.

The bench runs at any clk_core period from 6.666 to 7.299 ns, so that the
150 MHz speed grade can be judged by it. Every wait that depends on the core
clock counts clk_core cycles, and the watchdog stops a run at about twice the
clk_core cycles of its longest pass. ``make bench-periods`` writes a design
description at 7.299 ns and one at 6.666 ns and runs all twelve runs on
``rtl/`` and on the patched copy at each. CI runs it, and in run 034 the four
sets passed in 6.5 s, 6.5 s, 8.3 s and 8.4 s of run time.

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
       fits, ``F = 64`` (R5); a patch walk that outlasts the output with the
       next strobe at the edge after ``W``, an odd ``L`` and an output held
       back for 8,250 cycles
   * - ``strobes``
     - Backpressure across a strobe, early and missing ``tlast`` (R6, R11,
       R12), a packet without any ``tlast`` and one with ``tlast`` on beat 69
       (R44); 254 more steps at ``F = 64``, so that ``STEP_INFO`` counts past
       255; a packet joined without a gap behind one without ``tlast`` (R44)
   * - ``breakdown``
     - ``pq <= 0`` after an iteration, warm start without room for an
       iteration (R9), an overflow first raised in pass R0
   * - ``resets``
     - Each reset alone in mid-traffic, a core reset in mid-step with refused
       strobes and a reload (R7, R10, R12), accesses in the first cycle after
       each reset, resets at their minimum length alone and together; a late
       step behind the rest of a packet that a core reset cut, a packet ahead
       of its strobe after both resets, and a core reset while a packet waits
       for its strobe (R43); the bridge's response registers held for the bus
       side at each core reset (R45); a step's packet and a discard without
       ``tlast`` on beat 64, each before three steps (R47, R48)
   * - ``reset_sweep`` (two hclk phases)
     - A core or bus reset in each cycle of an AHB transfer (R14, R45);
       ``hresetn`` at 56 points an eighth of an hclk cycle apart across a
       gather read or write, then an access in the first cycle after it
   * - ``registers``
     - Every register's reset value, fields, ERROR cases, AHB bursts; one word
       of every lane's bank and gather copy read back in both lane orders and
       the absent fourth lane refused; an ``ENABLE`` write swept across a
       strobe and a ``STROBE_REFUSED`` clear swept across its set (see below)
   * - ``late`` with a random start state
     - Random initial register values before reset

The workload run gives the figures that the specification's step goals read:
three lanes, 608 cycles an iteration (limit 716), the first beat at 6,400
cycles and the step at 6,463 cycles (limit 6,850).

Input rules and the bridge after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input unit's rules after a core reset and after a missing ``tlast`` are
those of *Alabaster-PCG interface*, section *Input packet*. The model accepts
a 65-beat packet without ``tlast``, as a step's packet or as a discard, keeps
the drop of its further beats open up to the next strobe, and refuses a
packet presented before that strobe. The ``strobes`` cases of both lane
counts take steps 7 to 12 from it. The bridge's hclk side asserts
``response_held_for_bus``: the response data and error registers hold while
its synchronized acknowledge is high. The table gives each check's result on
the RTL before commits 55829ff and dcbcacd and after them. After them all
twelve runs pass on ``rtl/``, on the metal revision's patched copy and on the
low-power revision's copy.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Check
     - Run
     - Before
     - After
   * - ``packet_ahead_after_resets``: both resets at their minimum length,
       the model loaded, the first packet presented 299 edges ahead of its
       strobe
     - ``resets``
     - Packet dropped, step 0's output wrong
     - Packet taken from edge 2 through 66 and solved
   * - ``reload_with_packets_ahead``: a core reset while a packet waits for
       its strobe, then strobes every 1,500 edges with packets 299 edges
       ahead during the reload
     - ``resets``
     - Step 0's output wrong
     - The first step after the load solves its own packet
   * - ``late_behind_reset_drop``: a core reset cuts a packet whose first
       beat waits at the reset, and the rest comes later, across ``D`` of
       the next step
     - ``resets``
     - Not run in this form
     - The rest is dropped and the step is late, with the checks as before
   * - Case steps 7 to 12: 65 beats without ``tlast`` (``F = 1800``), three
       steps strobed after it with packets from edge 0 (``F = 2000``),
       ``tlast`` on beat 69, a clean step
     - ``strobes``
     - Step 8's output wrong
     - Steps 8 to 10 solve their own packets
   * - ``next_packet_behind_missing_tlast``: a packet joined without a gap
       behind one without ``tlast``
     - ``strobes``
     - ``tlast`` at edge 64, where 66 was expected, and a discard left
       pending
     - The next step is lost with ``LATE_INPUT`` and no discard, the step
       after it takes its packet at ``L = 66``, ``DISCARD_PENDING`` clear
   * - ``response_held_for_bus``
     - ``resets``, both ``reset_sweep``
     - Fails at the first core reset that meets an answered read
     - Holds

The drop of a malformed packet's further beats now ends at the next strobe
rather than at the first idle cycle, and a discard or a late packet's rest
ends at beat 64 like a step's packet. The next table gives the checks that
this changed, run with the input unit of commit 608f10a and with the current one
(run 066). All twelve runs pass with the current input unit on ``rtl/``, on
the metal revision's patched copy and on the low-power revision's copy.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Check
     - Run
     - Input unit of 608f10a
     - Current input unit
   * - ``steps_behind_unended_packet``, step's packet: 65 beats without
       ``tlast``, two further beats, seven idle edges and three more through
       a ``tlast`` on beat 69, then three steps of the ``reload`` case with
       packets from edge 0
     - ``resets``
     - The last further beats wait, the first ``reload`` step takes them as
       its packet and streams a wrong output
     - All further beats dropped by edge 78, the three steps solve their
       own packets
   * - ``steps_behind_unended_packet``, discard: a strobe at ``CTRL.ENABLE``
       0 and its 65-beat packet without ``tlast``, then the same three steps
     - ``resets``
     - The discard runs through the first step's packet, and the first
       step's output is wrong
     - The strobe of the first step ends the drop, its packet is taken from
       edge 0 (``L = 64``), and the three steps solve their own packets
   * - Case step 8 behind the 65-beat packet without ``tlast`` of step 7
     - ``strobes``
     - ``tlast`` at edge 66 and the flush at 1,706, where the model gives 64
       and 1,704
     - Taken from edge 0, ``L = 64``, output as the model's

In the sign-off runs of run 069 the twelve runs reached 99.10% of lines and
97.70% of branches on the metal revision, the grade and the four-lane
derivative, as on the last two in run 067, against 99.5% and 98.5% before.
Four of the twelve points left are in the new input unit.
No run ends a drop of further beats at a strobe with no beat at the
strobe's edge 0 or 1, so the branches of ``tail_cut`` without a transfer
(``pcg_input.sv`` lines 224, 240 and 300) are not reached. The beat index is
still held one past beat 64 (line 299), which no input reaches any more,
because every packet and drop now ends at its beat 64, so that hold is dead
logic. Both stay as
they are in this release, which was laid out and signed off with them. The
default draws caught 27 of 30 mutants on all three, and 19 of 20 (metal,
grade) and 18 of 20 (four lanes) in control logic. Their survivors are the
ones in the table
under *Coverage and mutants*, under new numbers: store A's read enable high
during writes (5), ``rz`` taken in every cycle but the capture pulse (9),
lane 2's patch entry register (20 or 22), store B's pass accesses left out of
its busy flag (98 or 99) and, on the derivative, ``beta_k`` loaded at every
divider clock (104), which the command proved equivalent on the grade. No
mutant of these draws fell on the input unit's new logic.

Writes that meet a hardware event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface states two outcomes for a register write that lands in the
clk_core cycle of a hardware event: a strobe sees the old ``ENABLE``, and a
sticky bit cleared in the cycle that sets it stays set. The ``registers`` run
places both. Every access of the two sweeps starts at an hclk edge inside a
window of phases after a clk_core edge, so it reaches the core registers a
fixed number of cycles later, and the strobe is moved one clk_core cycle at a
time over 24 positions. The window is chosen at run time for the period: it is
the widest one in which the aligned hclk edge and the next six stay at least
0.4 ns clear of a clk_core edge (0.402 to 0.691 ns after the edge at 7.299 ns,
5.394 to 6.264 ns at 6.666 ns). Each access measures those seven edges against
the clock, the run fails on one under 0.4 ns, and each sweep prints its
smallest clearance.
A first pass reads ``STATUS`` at each position. The first position whose read
no longer sees the event (``BUSY`` after the strobe, ``STROBE_REFUSED`` after
the refused strobe) is the one where the access and the event share a cycle. A
second pass writes at each position and checks the outcome: no step for a
strobe at or before the write's cycle and a step for each later one, and
``STROBE_REFUSED`` set after a clear at or before its set and cleared after a
later one. The run prints the shared position as a probe line and fails if no
position reaches it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Sweep
     - Shared cycle, 7.299 / 6.666 ns
     - Outcome over 24 positions
   * - ``ENABLE`` write against a strobe
     - position 7 / 8
     - 17 (16) strobes started a step; the strobe in the write's cycle did not
   * - ``STROBE_REFUSED`` clear against its set
     - position 3 / 4
     - The bit stayed set at 22 (21) positions, the shared one included

The figures are the same in Verilator and in the four-state simulator. The
refused strobes and late steps of the sweeps leave 144 discards, and 116
strobes while stopped then take the count past its limit. The run sends 255
packets and checks that ``DISCARD_PENDING`` is still set after 254 of them and
falls with the last.
Altered copies of the RTL, kept outside the project, were run to see these
checks fail. A register block in which the clear wins over the set failed at
position 3 of the clear sweep, one in which a strobe sees an ``ENABLE`` written
in its own cycle failed at position 7 of the ``ENABLE`` sweep, and an input
unit whose discard count wraps failed the drop check after 254 packets.

Beat log
~~~~~~~~

With ``+beat_log`` the bench prints every accepted output beat on a line of its
own behind the tag ``beat_log:``, so that two runs can be compared cycle by
cycle, for example the RTL against a netlist.

.. code-block:: none

   beat_log: step 0 first_beat 31066
   beat_log: step 0 beat 0 cycle 31066 data ffff83dcffffb755
   ...
   beat_log: step 0 end 31129

``step`` counts output packets from 0, and ``cycle`` counts clk_core edges
from the last release of ``rst_core_n``, on the bench's own edge counter. The
bench writes no file, as the sign-off bench must not, so take the lines out of
the run's output with ``sed -n 's/^beat_log: //p'``.
The workload run gave the same 660 lines on the RTL and on the synthesized
netlist in the four-state simulator.

UNCONVERGED (release 1.2)
-------------------------

Release 1.2 added the sticky ``STATUS`` bit 9, ``UNCONVERGED``. ``rtl/`` holds
the base design without it, and ``eco/metal/unconverged.patch`` holds the
change to the RTL, the model and the testbench. ``make metal-source``
(``eco/metal_source.mk``) copies ``rtl/``, ``model/``, ``tb/``,
``tests/cases`` and ``design.json`` into ``build/metal/src``, applies the
patch and points the copy's design description at the copied files, so that a
sign-off configuration at the repository root can name
``build/metal/src/design.json``. ``make metal-model-test`` and ``make
metal-bench`` run the model's checks and the testbench on the copy.

The model gives each step the ``STATUS`` bits that it sets, with bit 9 for a
solve that ran and did not converge, and its checks cover the iteration
limit, the first-beat deadline, a breakdown, an overflow, a converged solve
and every kind of skipped solve. A further check shows that the bit follows
from the flags in every generated case, which is how the testbench derives it.

The sign-off bench already has its twelve runs, so the checks of bit 9 are
added to the existing runs. Every ``STATUS`` read of every run judges bit 9
against the steps so far. The bit of a step in progress is expected at 0
before the flush end that the case gives for ``CYCLES`` and at 1 after it.
After each step's checks the bench clears bit 9 whenever a later step is
planned, so that the next step is seen from 0. Each step prints the bit and
the reason its solve ended, and each run prints how many steps of each
reason it judged. The ``breakdown`` run then goes on with steps of ``b = 0``
on the model that the case left. These solves end before their first
iteration, so every step streams the stored solution and the bench knows its
output.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Run
     - Result
   * - Iteration limit
     - ``breakdown``, ``resets`` (``ITER_LIMIT`` 6), ``workload``
     - Set; an ``ITER_LIMIT`` of 0 sets it with no iteration
   * - First-beat deadline
     - ``parity``, ``breakdown``
     - Set after 3, 4 and 5 iterations and with no room for iteration 0
   * - Breakdown
     - ``breakdown``, step 1
     - Set, together with ``BREAKDOWN``
   * - Overflow
     - ``full_scale``, steps 1 to 4
     - Set, together with ``OVERFLOW``
   * - Converged solve
     - ``patch_max``, ``workload``, ``breakdown``
     - Stays 0, at the warm start and after seven iterations
   * - Skipped solve
     - ``late``, ``strobes``, ``registers``, ``breakdown``
     - Stays 0 for a late or malformed packet, no room for the warm start and
       a model error
   * - Write of 0 and of 1 to bit 9
     - ``breakdown``
     - A write of 0 keeps the bit, a write of 1 clears it
   * - Clear in the cycle of the set
     - ``breakdown``
     - The bit stays set (sweep below)
   * - Core reset
     - ``breakdown``, ``resets``
     - 0 after the reset, with the bit set before it
   * - AHB reset
     - ``breakdown``
     - Kept through ``hresetn``

The sweeps use the method of the ``STATUS`` clear sweep above. The access
starts about 1,140.5 clk_core cycles after an aligned hclk edge, rounded to
whole hclk cycles (666 at 7.299 ns, 608 at 6.666 ns), and its window keeps the
aligned edge and the six hclk edges from the access on 0.4 ns clear. The
strobe of a step
of ``b = 0`` moves one clk_core cycle at a time over 24 positions, which
moves the flush end with it. Reads of ``STATUS`` and of ``CYCLES`` in steps
that end unconverged, and of ``STEP_INFO`` in steps that converge at the warm
start (their strobes moved by the 160 cycles that they end earlier), find the
cycle in which each register takes the step's result. A fourth pass writes 1
to bit 9 at each position.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Sweep
     - Shared cycle
     - Outcome over 24 positions
   * - ``STATUS`` bit 9, ``CYCLES[31:16]``, ``STEP_INFO`` bit 8 read
     - position 10 (11 at 6.666 ns)
     - All three take the step's result at the same edge
   * - ``UNCONVERGED`` clear against its set
     - position 10 (11 at 6.666 ns)
     - The bit stayed set at 15 (14) positions, the shared one included

Run 030 ran the sign-off command on the patched copy, with the base
configuration's settings and ``design`` pointed at the copy. With
``--only design,bench`` all twelve runs passed, and with ``--only
coverage,mutants`` the runs reached 99.5% of lines and 98.3% of branches. The
default draw caught 27 of 30 mutants and 19 of 20 in control logic. Mutant 27
was proved equivalent, mutant 105 (a survivor on the release 1.1 sources) was
proved equivalent this time, and mutant 98 was set aside by the RAM rule, and
all three were redrawn. The survivors are the ones listed below for the
release 1.1 sources (default 6, 9 and 99, and lane 2's patch entry register,
now number 20). No mutant of that draw fell on the new logic.

Two altered copies of the patched RTL, kept outside the project, were run to
see the new checks fail. The release 1.1 RTL under the patched testbench
failed the ``breakdown`` and ``resets`` runs at the first ``STATUS`` read
after an unconverged step, and a register block in which the clear of bit 9
wins over its set failed at position 10 of the clear sweep. The four-state simulator, the gate-level runs and the second draw were
not run on the copy.

Run 033 drew mutants from the register block and the sequencer alone (every
other module kept free of mutants), with the default draw and seeds 2 to 8
(``make metal-mutants-probe``), so that some fall on the new logic. Ten did, on the set term, the
write-1-to-clear term, the register's reset and the ``STATUS`` decode, and the
bench caught all ten. The same draws show gaps of release 1.1's bench in those
two modules, listed under *Known misses*.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and
draws mutants of the RTL. The default draw
(``signoff run signoff/alabaster_pcg.toml --only mutants -j 4``) ran at commit
503c8fa, and the second draw and the bench and coverage checks
(``--only bench,coverage``) at commit 4570cfe, which has the same RTL, bench,
test cases and sign-off configuration. Every bench run passed, and together they
reached 99.5% of lines and 98.3% of branches. The default draw caught 27 of
30 mutants and 18 of 20 in control logic. One more mutant of the 30 was proved
equivalent and one more of the 20 was set aside by the command's RAM rule, and
both were redrawn. A second draw (``--seed 2``) on the same sources caught 25
of 30, one under the bar, and 18 of 20.

In release 1.2.1, with the checks of run 035, the default draw of the base
configuration still caught 27 of 30 and 19 of 20, and the second draw caught
25 of 30 and 18 of 20 on the base, metal and pin ECO configurations alike,
with the same survivors (second 4, 8, 13, 22, 24, 97 and 106), all at commit
3ac754a.

Each survivor of both draws was traced through the RTL and the runs. None
changes what the ports show in a use that the interface allows, so none could
be given a better test. A check of ``hrdata`` after a memory write would catch
store A's and store B's read enables, but it would fix a value that the
interface leaves undefined. Assertions on the SRAM wrappers' ports do not help
either, because the mutants are drawn in a netlist that carries no assertions.
The number in the second column is the mutant's number in the draw's
``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Mutant
     - Draw
     - Why no port shows it
   * - Store A's read enable high during writes
     - default 6
     - The write becomes a write-through. Every reader samples only in its
       own read's data cycle, so only ``hrdata`` after a memory write
       changes, which AHB-Lite leaves undefined for a write
   * - Store B's read enable high during writes
     - second 13
     - As for store A
   * - Lane 0's bank read enable high during writes
     - four lanes 111, control
     - As for store A. A patch write shows on the bank's read data one cycle
       after the walk has taken the next entry, and products and the register
       block take their words three cycles after their own reads
   * - The scalar unit takes ``rz`` in every cycle but the capture pulse
     - default 9
     - ``rz`` is final six cycles before the pulse and held, so the same
       value is taken one cycle earlier
   * - Lane 2's patch entry register loads except at the slot read
     - default 19
     - The entry stays on the bank's read data for two more cycles, so the
       register is reloaded with the same word before it is used
   * - Store B's pass accesses left out of its busy flag
     - default 99, control
     - Pass reads fall on even cycles and ``q`` writes on odd ones, and the
       passes that write store B (P0 and pass 2) never run beside a product
   * - The scalar unit loads ``beta_k`` at every divider clock of a beta
       division, not only at the result step
     - default 105, control
     - An equivalent mutant. ``beta_k`` is read only by the vector unit's
       step register at the start of pass 2, the only pass that selects
       beta. That start follows the beta division of the same iteration at
       a fixed distance (division started at phase 415, pass 2 at phase
       447), and the division always takes the same number of cycles, so
       ``beta_k`` holds its final value four cycles before the read in both
       designs. Before that the mutant holds the iteration's alpha exponent
       for three cycles and then the final one early. A core reset that cuts
       a beta division short also resets the sequencer, which selects beta
       again only after the next beta division has ended. With ``scan_mode``
       high the divider clock runs freely, but outside a division the
       exponent already equals ``beta_k``
   * - ``input_deadline`` in the sequencer without its reset
     - second 4
     - It is loaded from a reset register at every clk_core edge, and a core
       reset spans several clk_core edges, so it is cleared before the reset
       ends
   * - ``pq_term_valid`` in the reduction without its reset
     - second 97, control
     - As for ``input_deadline``
   * - The register block's response clock gate on the inverted clock
     - second 8
     - The response registers load the same values half a cycle early,
       before the bridge samples them. Only timing could show it
   * - ``pass_write_slot`` set to 1 at the warm phase's ``rz_first`` pulse
     - second 22
     - Pass P0 sets it again before any pass reads it, and a flush does not
       use it
   * - ``rz_first`` also pulsed 16 cycles early in the warm phase
     - second 24
     - The early take of a partial ``rz`` is replaced by the real pulse
       before the convergence test reads it
   * - The bridge's error flag loaded in every cycle but the response
     - second 106, control
     - The register block's error flag changes only at a response and is
       held until the next access. After a core reset the value differs only
       once the bus side has already answered with ERROR

The command's proof of mutant 105 reached its limit of eight time frames,
because the distance between the division and its read is set by the
sequencer's 608-cycle schedule. To confirm the argument, a copy of the RTL
kept outside the project carried a shadow of ``beta_k`` loaded as the mutant
loads it and compared the two at every start of pass 2. Over the twelve runs
it saw 286 such reads with no difference, and beta was never selected while
the divider ran.

Four-state runs
---------------

``tools/bench_four_state.sh`` runs every run of ``design.json`` in four states,
from unknown register and memory contents. Before commit 92e45ab ``patch_max``
failed there: its first step converges at the warm start, and the flush
multiplied store-B words that were never written by a zero step length, which
four-state arithmetic keeps unknown, so every beat of that step was unknown.
The two-state run of the same test passed. With the vector unit's change the
run passes in place, and all twelve runs pass in four states.

Spare cells
-----------

The spare cells (see *Alabaster-PCG specification*, section *Floorplan*) are
checked as follows. The figures are those of run 013's base layout, which run
014 rebuilt from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does with the spares
   * - ``checks/spares.py`` on the placed layout (CI) and on every final
       layout (own checks)
     - Counts each group's cells by kind and clock, and fails on a floating
       or wrongly tied input, a tie cell over eight pins, a loaded spare
       output, a spare flop off its clock's ungated tree or SCE tree, a spare
       flop on no chain or on two, a flop more than 200 um from every group, a
       spare in an SRAM halo or the ECO's zone, and a list that disagrees with
       the layout. Its self-test has a good case and eighteen faulty ones.
   * - Floorplan check
     - Holds the core to the sizing with 50 planned groups, the placed
       utilization with the spares to 50% to 51%, and takes the spare flops
       as ordinary chain members (7,033 flops on eight chains).
   * - Scan shift (``checks/scan_shift.py``)
     - Shifts through every chain of the final netlist, spare flops included
       (chain 7 holds the two hclk spares).
   * - Four-state check
     - Unchanged. A spare flop has its reset tied inactive and its D tied
       low, and drives only the next flop's scan input, so no control output
       depends on it.
   * - Clock tree check
     - Counts the spare flops among the registers in skew and insertion:
       6,937 registers on clk_core, 102 more than release 1.0, and 104 on
       hclk, two more.
   * - Sign-off equiv and rtl
     - Pair the 6,929 registers of the synthesized netlist and the RTL and
       name no spare cell. The spare flops have no counterpart and, with
       ``scan_en`` held at 0, reach no output and no other register, and the
       spare gates drive nothing, so neither check has a compare point on
       them. Both passed on the placed layout with spares and in run 014.
   * - Equivalence checker (CI)
     - Proves the placed netlist with the spares equal to the RTL
       (``make equivalence``, exit 0).

Metal revision
--------------

The metal revision (*Metal revision*) is laid out by the base's flow
from the patched copy, so it is checked as a layout of its own. In CI, ``make
metal-ci`` runs its flow through placement with the timing report, sign-off's
early run and the floorplan, scan and spare checks. After its sign-off,
``make metal-own-checks`` runs these eight checks:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - Floorplan check
     - The placed revision against the floorplan and scan targets, with the
       core sized by the base's synthesis
   * - ``checks/utilization.py``
     - Routed utilization in 52% to 54%
   * - ``checks/spares.py``
     - Its own groups within 200 um of every flop, every spare tied and on
       its tree and chain, and the spare list true of the layout
   * - Scan shift
     - Shifts through the eight chains of the final netlist
   * - Four-state check
     - No control output unknown after reset on the final netlist
   * - ``checks/eco_latency.py`` against the base's final netlist
     - The workload gives the same beats, first beats and step ends in the
       same cycles with the same data
   * - Clock tree check
     - Insertion, skew and the stream registers at both corners on
       sign-off's parasitics
   * - Equivalence checker
     - The placed netlist equal to the patched RTL (``make
       metal-equivalence``)

Sign-off's ``frozen`` table holds the ports, pins, pin order and outline to
the base's final layout (``build/flow/6_final.def``), its ``equiv`` and
``rtl`` checks take the revision's own synthesis (``build/metal/1_synth.v``),
and its ``bench`` and ``gatesim`` run the patched bench, with the bit's
checks, on the patched RTL and the netlists. Its limits hold the step, first
beat and iteration to the base's cycles.

In run 069 the metal revision passed all 31 of sign-off's checks that apply
(SIGNOFF PASS), and its own checks passed 8 of 8. The ECO revision's run
passed every check but the DRC decks, which had not ended when the run was
stopped; its own checks passed 8 of 8.

Releases 1.2 to 1.5 checked the spare-cell metal revision with the layout
digest of release 1.1 (``checks/layout_digest.py``), the mask comparison
(``checks/mask_xor.py``), the cut equivalence against release 1.1's RTL, the
patch timing (``eco/metal/patch_timing.tcl``), and a ``frozen`` table and
goals that kept release 1.1's cells, base layers and clock tree and held the
rerouted nets to 21 (runs 031 and 032). Those checks ran up to commit d209da1
and are not run now.

150 MHz grade
-------------

Release 1.3's grade (``alabaster_pcg_150``) has the metal revision's RTL,
model and bench, so its function is checked by the same tests at its own
clock: its design description runs clk_core at 6.666 ns, and the sign-off
command's bench, gatesim, coverage and mutant checks run the twelve bench
runs at that period on the patched RTL, the grade's synthesis and its final
netlist. Its layout is checked as follows (run 044 unless another run is
named).

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - Sign-off ``frozen`` against the base's final layout
     - Ports, pin shapes, pin order and outline as the base's, so the grade
       is a drop-in
   * - Sign-off ``equiv`` and ``rtl``
     - The grade's final netlist against its own synthesis of the patched
       RTL and against the patched RTL
   * - Equivalence checker
     - The grade's placed netlist equal to the patched RTL (``make
       GRADE=150 equivalence``, in the grade's own checks)
   * - Floorplan, utilization and spare checks
     - The placed grade against the floorplan and scan targets, with the
       core sized by the base's synthesis whose outline it keeps; routed
       utilization in 52% to 54%; its own spare groups within 200 um of every
       flop
   * - Scan shift
     - Shifts through the grade's own eight chains
   * - Four-state check at 6.666 ns
     - No control output unknown after reset (``tools/xcheck.sh --period
       6.666``). It failed on run 041's layout, whose chain 1 ended on a flop
       that loads an unreset value every cycle, and passes since the grade's
       chains end on held flops (run 043)
   * - Clock tree check
     - Insertion, skew and the stream registers at both corners on sign-off's
       parasitics, and each SRAM's lead and read-path slack

The grade's placement stage and its early sign-off run, floorplan, scan and
spare checks also run in CI.

Four-lane derivative
--------------------

Release 1.4's derivative (``alabaster_pcg_lanes4``) has the metal revision's
patched RTL, model and bench with the top's ``LANES`` default set to 4, so its
function is checked by the same twelve runs at 7.299 ns. The bench reads
``LANES`` from the register block and takes the four-lane cases of
``tests/cases/lanes4``. In run 046 every run passed with 608 cycles an
iteration, the first beat at 6,400 cycles and the step at 6,463, as at three
lanes. The runs reached 99.5% of lines and 98.5% of branches and left the same
branches unreached as at three lanes. The default draw caught 27 of 30
mutants and 18 of 20 in control logic. Mutant 104 (the three-lane draw's
105) was proved equivalent and mutant 97 was set aside by the RAM rule. The
survivors are those of the three-lane draw, numbered 6, 9, 22 and 98 here, and
one new one in the control draw, 111, which holds lane 0's bank read enable
high during writes; the table above gives its reason. Each survivor was
traced in the twelve runs beside the unmutated RTL, and no output differed
but ``hrdata`` outside read data phases. None was proved by the sign-off
command, and the bench is locked, so all five stay listed. The second draw
(``--seed 2``, run 055) caught 25 of 30, one under the bar, and 18 of 20,
with the three-lane second draw's survivors (4, 8, 13, 22, 24, 97 and 108,
the last numbered 106 at three lanes).

Its layout is checked as the grade's is (run 049): sign-off's ``equiv``,
``rtl`` and ``gatesim`` on its own synthesis and final netlist, the
equivalence checker on its placed netlist (``make LANES=4 equivalence``), the
floorplan check with the derivative's settings, design and derived lane
channel, utilization, spares, scan shift through its eight chains, the
four-state check of its netlist with the four-lane design (``tools/xcheck.sh
--design``), and the clock tree check with the 3.0 ns insertion limit of four
lanes and all ten SRAMs' read paths. Its placement stage, early sign-off run
and floorplan, scan and spare checks also run in CI.

Low-power revision
------------------

Release 1.5's revision (``alabaster_pcg_lp``) changes the RTL, so its checks
start from the ports. Its model and bench are the metal revision's, and from
reset it must give the metal revision's outputs in every cycle, with
``m_axis_tdata`` and ``hrdata`` compared where *Alabaster-PCG interface* makes
them valid.

The sign-off command's bench, coverage and mutant checks run the twelve runs
on the revision's RTL in CI, and ``make lowpower-netlist-bench`` runs them on
the placed netlist in the simulator (``checks/netlist_bench.py``), which also
checks the workload's iteration (608 cycles), first beat (6,400) and step
(6,463). Sign-off's gatesim runs them on the synthesized and the final
netlist from four starts each. In run 057 every run passed with those counts.

Each changed unit is proved against the metal revision's unit as a miter
(``lowpower/proofs``, ``make lowpower-proofs``): both copies get the same
inputs, clock and reset, with ``scan_mode`` low, and every control output is
compared in every cycle and every data output under the valid that its
consumer reads it by. The clock is a free input that toggles at every step
of the solver (``multiclock on``), every gate is its latch
(``clock_gate_formal.sv``), and the inputs change only at a rising edge, as
if registers drove them. Induction is helped by invariants that the two
copies' registers are equal, each of them asserted and none assumed.

The five proofs end as follows in run 058 (k-induction on z3, all in CI):

.. list-table::
   :header-rows: 1

   * - Unit
     - Verdict
     - Depth
   * - Reduction (``reduce.sby``)
     - proved
     - 2 steps
   * - Vector unit (``vector.sby``)
     - proved
     - 3 steps
   * - Input unit, output unit, register block (``edge.sby``)
     - proved
     - 4 steps each

Both the reduction's and the vector unit's proofs take the multipliers'
products as equal whenever their operand registers are equal, because z3
decided neither unit with two copies of its 48-bit product cones. That step
holds for any multiplier that is a function of its operands, but it is not
proved. Run 058 lists what else the proofs leave out: only three lanes, no
reset in mid-run for the vector unit, and the input unit's ``walk_end`` only
while a walk is open.

Each miter was seen to fail once on a wrong revision. The files in
``lowpower/proofs/faults`` apply a patch marked as a deliberate test bug to the
revision's unit (the output unit's skid gate without its ``arrive`` term, for
example) and find a counterexample on the compared outputs. The files in
``lowpower/proofs/long`` hold the longer runs that CI does not make.

``lowpower/widened_enables.py`` shows that the RTL's assertions of the power
intent fail. For each of the twelve gates it widens the enable by one term,
runs the bench run that reaches the gate's stop phase soonest, and requires
the gate's own stop assertion to fail. It also narrows each enable by one
load term and requires a load assertion to fail. Run 058 gives the result.

The default mutant draw caught 26 of 30 mutants and 19 of 20 in control logic
(run 057), at the bar. Mutants 27 and 104 were proved equivalent. The
survivors are the base draw's 6, 9, 19 (numbered 20 here) and 99 (98 here),
whose reasons are in the table above, and one new one, 29, which holds bit 4
of the input unit's ``new_state`` at 0 on its hold path. The revision clocks
``new_state`` only through the patch gate, which opens for a packet's state
load, the walk's end or a host write of the switch state. Only the last two
take the hold path, and after either the walk has ended, so the lanes no
longer read ``patch_changed`` or ``patch_state``, and the next packet loads
``new_state`` again before its walk starts. The register block passes a
host write of the switch state on only while the solver is stopped, with no
step active, so no walk is open then. Release
1.2 clocks the register in every cycle, so the same mutant would clear the
bit the cycle after the load there. The sign-off command did not prove it
within its minute, and the bench is locked, so it stays listed.

Its layout is checked as the derivative's is (run 057): sign-off's ``equiv``,
``rtl`` and ``gatesim``, the equivalence checker on its placed netlist, the
floorplan check sized by the base's synthesis, utilization, spares, the scan
shift through the eight chains with ``scan_mode`` high so that every gate is
transparent, the four-state check of its netlist with its own design, and the
clock tree check with every SRAM's read path. Its placement stage, early
sign-off run, the floorplan, scan and spare checks and the unit proofs run in
CI.

Reset timing
------------

The constraints give ``hresetn`` the AHB input delay, so the release at the
AHB slave's registers is timed by recovery and removal against ``hclk`` in
every timing run of the flow and of sign-off. ``make reset-timing``
(``flow/reset_timing.tcl``) reports those paths alone: it reads the final DEF,
or ``RESET_TIMING_DEF``, with one corner's libraries in each of two runs,
extracts it, reports the worst paths from ``hresetn`` into ``u_ahb`` and fails
when the recovery or removal check against ``hclk`` is missing or has negative
slack. With the constraints before commit cb23b77 it found both checks
missing. You run it by hand, for the run records.

On the final layouts of run 066 the worst slack, in ns, is:

.. list-table::
   :header-rows: 1

   * - Layout
     - Recovery slow / fast
     - Removal slow / fast
   * - metal and ECO
     - 4.741 / 5.784
     - 0.781 / 0.096
   * - 150 MHz grade
     - 4.212 / 5.551
     - 0.933 / 0.152
   * - four lanes
     - 4.536 / 5.694
     - 0.910 / 0.146
   * - low power
     - 3.780 / 5.362
     - 0.953 / 0.170

Known misses
------------

- The low-power revision's default draw caught 26 of 30 mutants, at the bar,
  and 19 of 20 in control logic, with release 1.2's four survivors and a new
  one on the input unit's ``new_state`` hold path, each with its reason
  above and none proved (run 057).
- The low-power revision's reduction and vector unit proofs rest on the
  multipliers' products being equal for equal operands, which the solver was
  not asked to prove (run 058).
- The second draw of mutants is one under the bar on the base, metal and pin
  ECO configurations and on the four-lane derivative (run 055), with the
  survivors listed above.
- Mutants drawn from the register block and the sequencer alone (``make
  metal-mutants-probe``, eight draws) were caught 205 of 240 in all and 133
  of 160 in control logic in run 033, and 210 of 240 and 145 of 160 with the
  checks of release 1.2.1 (run 035). Two draws, seeds 2 and 5, stay under the
  bar for the whole draw (23 and 25 of 30). Run 035 lists every survivor that
  is left with the reason that no port or register shows it: values that a
  unit takes only with its start pulse, extra captures of ``r.z``, cases that
  no input reaches, lost resets of registers that are reloaded before a
  reset ends, are read only after they are reloaded, or act before any
  access can arrive, the bridge's bus side without ``hresetn`` at the
  specified clocks, the scalar unit's reset pin, register block paths that
  only the refused fourth lane or an undefined read would show, and a clock
  gate's test enable. None of these reasons was proved by the sign-off
  command.
- The write sweeps reach the shared cycle through the phase window that the
  bench chooses for the period, in zero-delay simulation. In silicon the
  synchronizers can take a cycle more or less, so the shared cycle is met by
  chance there. The outcome then follows from the register block's
  priorities, which the sweeps check.

Project checks
--------------

*Project checks* lists the project's own checks: the floorplan and scan
targets, the scan shift through every chain, the unknown-value check of the
control outputs after reset, the clock insertion and skew measurement, and
utilization.
