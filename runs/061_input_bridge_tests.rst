Run 061: input unit and bridge tests before and after the mend
===============================================================

Three faults reached the ports. After a core reset the input unit dropped
every beat before the first strobe, so a packet that waited for its strobe
was lost and the stream stayed a packet behind. A packet without ``tlast`` on
beat 64 was dropped through the next ``tlast``, which took the next strobe's
packet, and the late-step discard that followed made every later step late.
A core reset cleared the bridge's response registers while the hclk side,
whose synchronized acknowledge still showed the answer, could take them.
Commit 55829ff mends the input unit and dcbcacd the bridge; both commits add
the tests below.

The new tests:

- ``resets`` run, ``packet_ahead_after_resets``: both resets at their
  minimum length, the model loaded, and the first step's packet presented
  299 edges ahead of its strobe. It must wait, be taken from edge 2 through
  ``L = 66`` and be solved.
- ``resets`` run, ``reload_with_packets_ahead``: a core reset while a packet
  waits for its strobe, strobes every 1,500 edges with their packets 299
  edges ahead while the model is loaded again, and the first step after the
  load must solve its own packet.
- ``strobes`` case, steps 7 to 12: a 65-beat packet with no ``tlast`` at
  all, then three steps strobed after it with their packets from edge 0,
  which must solve their own packets, then a packet with ``tlast`` on beat
  69 and a clean step.
- ``strobes`` run, ``next_packet_behind_missing_tlast``: a packet joined
  without a gap behind one without ``tlast``. The next step is lost with
  ``LATE_INPUT``, the step after it takes its own packet at ``L = 66``, and
  ``DISCARD_PENDING`` is clear.
- ``response_held_for_bus``: the response registers hold while the
  synchronized acknowledge is high, asserted at every hclk edge of every run.

``late_behind_reset_drop`` in the ``resets`` run had presented its dropped
packet long after the core reset, which the old rule dropped and the new one
keeps waiting. It now cuts a real packet at a core reset: the first beat
waits at the reset and crosses once the core leaves it, and the other 71
beats come across ``D``. Its checks are unchanged.

The bench ran with the sources of each column (``tb/run.sh``, 7.299 ns).
The old input unit and bridge are those of commit a4e42c2, the old bridge
with the new assertion added.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
   * - old input unit, old bridge
     - 8 of 12. ``resets`` and both ``reset_sweep`` runs stop at
       ``response_held_for_bus`` at the first core reset that meets an
       answered read (446 ns in ``reset_sweep``); ``strobes`` fails at step
       8 (``beat 0: tdata fffd0a8afffef358, expected fffd0c4cffff2a9d``),
       which went late behind step 7's missing ``tlast``
   * - old input unit, new bridge
     - ``resets``: ``packet_ahead_after_resets`` streams the stored solution
       (``step 0 beat 0: tdata fffc944bfffe00cf, expected fffc2ed6fffddd04``);
       with that task left out, ``reload_with_packets_ahead`` fails the same
       way at its step 0. ``strobes`` with steps 0 to 6 only:
       ``step 2002: tlast accepted at edge 64, expected 66`` and
       ``DISCARD_PENDING`` left set
   * - new input unit, new bridge (``rtl/``)
     - 12 of 12
   * - metal revision's patched copy
     - 12 of 12
   * - low-power revision's copy
     - 12 of 12

The ``tlast`` on beat 69 passes on the old input unit as well, since the old
rule dropped those five beats too. The model's checks pass (17 of 17 on
``rtl/``'s model, 23 of 23 on the patched copy's).
