Run 055: the four-lane derivative's second mutant draw
======================================================

Release 1.4 left the derivative's second draw unrun, because its default
draw met both bars. It was run once at commit c007a04, whose derivative
source equals release 1.4's (the copy in ``build/lanes4/src``):
``signoff run signoff/alabaster_pcg_lanes4.toml --only mutants --seed 2 -j 4``,
163 s::

    FAIL  mutants      1 of 2 items passed, 163 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 25 of 30
     - 26
     - 4, 8, 13, 22, 24
   * - Control logic
     - 18 of 20 (mutant 103 proved equivalent and redrawn)
     - 14
     - 97, 108

The survivors are the three-lane second draw's, one for one: ``input_deadline``
and ``pq_term_valid`` without their resets (4, 97), the register block's
response gate on the inverted clock (8), store B's write bit stuck at 0 in
its data mask (13), ``pass_write_slot`` set at the warm phase's ``rz_first``
pulse (22), ``rz_first`` also pulsed 16 cycles early (24) and the bridge's
error flag loaded in every cycle but the response (108, numbered 106 in the
three-lane draw). Each is listed in *Alabaster-PCG verification*, section
*Coverage and mutants*, with the reason that no port shows it. The fourth
lane adds no survivor, but the draw is one under the bar for the whole
design, as it is on the base, metal and pin ECO configurations, so it is
listed as a miss. The bench is locked and none of the reasons was proved, so
nothing was changed.
