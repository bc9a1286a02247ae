Run 066: further beats up to the next strobe, and the layouts on the new input unit
===================================================================================

Two faults of the input unit of commit 608f10a put every later step one packet
behind after a packet without ``tlast`` on beat 64. The drop of the further
beats ended in the first idle cycle, so further beats that came after a gap
waited as a packet of their own and the next step took them. A discard
(``DROP_COUNTED``) and the rest of a late packet had no end at beat 64, so a
discard without ``tlast`` ran through the next step's packet, that step was
late, and its late-step discard took the packet after it.

Commit d1cb690 ends every packet and drop at a beat 64 without ``tlast``
(``missing``). The further beats are dropped through their ``tlast``, gaps
included, or up to the next strobe that wants a packet (``tail_cut``). A tail
beat accepted at that strobe's own edge is the first beat of the strobe's
packet (``reopen``): its switch states are loaded from ``b_data`` at the next
edge, and the packet goes on from beat 1, so a packet presented from edge 0
behind such a drop ends at ``L = 64``. *Alabaster-PCG interface*, section
*Input packet*, states the rules (commit c6c9b20).

Tests
-----

Both new tests are in the ``resets`` run (``steps_behind_unended_packet``),
each followed by three steps of the ``reload`` case with packets presented
from the strobe's own edge. The old input unit ran with the new bench and
cases; the second test ran alone there, since the first one stops the run at
twelve failed checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Input unit of 608f10a
     - Input unit of d1cb690
   * - Step's packet: 65 beats without ``tlast``, two further beats, seven
       idle edges, three more through ``tlast`` on beat 69
     - ``its last further beat was not taken at edge 78``, then ``step 0
       beat 0: tdata fffc944bfffe00cf, expected fffc2ed6fffddd04`` and ten
       more beats wrong
     - passes; the three steps solve their own packets
   * - Discard at ``CTRL.ENABLE`` 0: 65 beats without ``tlast``, no further
       beats
     - ``step 0 beat 0: tdata fffc944bfffe00cf, expected
       fffc2ed6fffddd04`` and eleven more beats wrong (the stored solution)
     - passes; step 0's packet is taken from edge 0, so its flush ends at
       edge 4,744 where a packet from edge 2 gives 4,746, and the three steps
       solve their own packets
   * - ``strobes`` case step 8, behind step 7's 65 beats without ``tlast``
     - ``CYCLES[31:16] 1706, expected flush end at edge 1704`` and ``tlast
       accepted at edge 66, expected 64``
     - passes

With the new input unit all twelve runs pass on ``rtl/``, on the low-power
revision's copy, and on ``rtl/`` and the metal revision's copy at 7.299 and
6.666 ns (``make bench-periods``: 0 of 4 sets failed). The ``resets`` run now
takes about 324,000 clk_core cycles, and its watchdog is 650,000. The model's
own checks pass (17 of 17), and the low-power revision's unit proofs pass 5 of
5 once the input unit's miter compares ``tail_beat`` and ``reopen_state``
(its first attempt failed induction at the check that a step packet's switch
states were loaded, since a reopened packet loads them by ``reopen_state``).
The low-power patch clocks ``b_data`` for tail beats, since a reopen loads
``new_state`` from it.

Layouts
-------

Every layout was built again (``make gds``, then ``make metal-gds eco-gds
grade-gds lanes4-gds lowpower-gds``, 8 threads).

The ECO stage stopped::

    eco: 1519 cells added or resized by repair
    Error: eco.tcl, 152 eco: 1587 cells touched, over the 1512 allowed

The repair after the pin move had flagged ten nets ahead of reset pins that
the new routes beside them could flip, buffered nine of them and shifted
1,564 cells, most by about one site (median 0.96 um), to make room. No limit
asks for that repair. Commit 1ad8796 opens the repair only to the moved
buffers' nets and the cells on them (134 nets, 136 cells); the stage then
moved the 67 port buffers and nothing else (0.13%), with the east ports at
+0.733 ns setup and +0.479 ns hold at slow.

The four-lane derivative's route ended with markers::

    Violations left: 7 Minimum Cut on TopVia1.
      1 at ( 626.17 90.51 ) - ( 626.59 90.93 ): pins or wires hemmed in by obstructions or supply wires

The new synthesis gave the lane gap 181 nets (191 before), so the gap came to
136.80 um and lane 1's macro column moved west. Its halo edge at x 627.52 um
cut the TopMetal1 strap centred at 627.0 um to about 2 um, the rail vias
under it kept one cut (``via5_6_1960_440_1_1``), and where a Metal5 strap
crosses, the wide Metal5 wire needs two. Commit 225c642 widens each gap by
whole sites until both halo edges of the column east of it clear the straps:
84.96, 137.76 and 202.56 um. The next layout routed without markers, but
sign-off's placement check failed::

    fail legal: check_placement: region placement (2): u_lane_2.lane_valid$_DFF_PP0_, u_lane_2.lane_value[21]$_DFF_P_

The narrower gap made the ``p`` broadcast's region, centred in the middle row
at half the gap's width, one row taller, and its lowest row overlapped lane 2's
bus region, where the two flops stood. The broadcast region now fills the
band that the lane bus regions leave (574.56 to 635.04 um), widened to 70.08
um for its registers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup slow / fast
     - Hold slow / fast
     - Global route overflow
   * - Base
     - +0.678 / +2.839
     - +0.326 / +0.066
     -
   * - Metal revision
     - +0.515 / +2.790
     - +0.309 / +0.066
     - 1 track
   * - ECO revision
     - +0.515 / +2.057
     - +0.309 / +0.066
     - as the metal revision
   * - 150 MHz grade
     - +0.368 / +2.035
     - +0.360 / +0.094
     - 3 tracks
   * - Four-lane derivative
     - +0.651 / +2.763
     - +0.367 / +0.091
     - 9 tracks
   * - Low-power revision
     - +0.533 / +2.670
     - +0.302 / +0.086
     - 2 tracks

These are the flow's own figures on the final layouts. The detailed router
left no marker on any of them. Sign-off's figures are those of run 067.

Record rows
-----------

The main figures moved with the new layouts, so each revision's rows of
``runs/signoff.csv`` were written again by sign-off runs with ``--record``
and the checks bench, size, placement, routing, slack, exceptions,
constrained, power and goals, each in a work tree of its own with the shared
build, and the rows of each revision taken into the project's file. The
ECO's ``eco_touched_share`` row, which the frozen check measures, stays at
0.001345; the new share, 67 of 50,415 cells, is 0.001329.

Reset timing
------------

``make reset-timing`` on each new final layout (the ECO's with
``RESET_TIMING_DEF=build/eco/6_final.def``) times the release of ``hresetn``
at the AHB slave's 38 registers, each corner in a run of its own. Worst
removal slack, slow / fast (ns); recovery keeps 3.780 ns or more at slow and
5.362 ns or more at fast everywhere:

.. list-table::
   :header-rows: 1

   * - Layout
     - Removal slow
     - Removal fast
   * - Metal revision and ECO revision
     - +0.781
     - +0.096
   * - 150 MHz grade
     - +0.933
     - +0.152
   * - Four-lane derivative
     - +0.910
     - +0.146
   * - Low-power revision
     - +0.953
     - +0.170
