Run 068: CI on the new input unit and layouts
=============================================

``bash .ci/run`` ran in a clean clone with an empty HOME, beside the sign-off
runs of run 067.

The first attempt, on commit 3c6964f, stopped at the base's floorplan check
after 627 s::

    -- reach
       FAIL: u_vector.u_store_b.read_data\[63\]$_DFF_P_ lies 205.0 um from group g42, over spare_reach 200 um (6933 design flops, spare flops excluded)
    spares: 48 groups, 962 cells, 15,458.7 um2, worst distance 205.0 um at u_vector.u_store_b.read_data\[63\]$_DFF_P_, 0 used
    spares: FAIL

The spare cover places its groups after global placement so that every flop
lies within the reach less a margin of 10 um, which absorbs the moves of the
later legalization. In the base's layout on the new netlist, the resize
stage's legalization moved this read register of store B 17 um east, from
(2050.1, 851.4) to (2067.4, 850.5) um, past that margin. The base is built by
the same flow as the metal revision, whose worst flop lies 192.8 um from its
group; only the base failed.

Commit f23fee7 gives the base's cover 20 um of the reach in hand
(``SPARE_COVER_MARGIN``, set only when no revision is selected and unexported
for the revisions that the base's make builds). The base then placed 57
groups (1,142 cells, 18,332.7 um2) with its worst flop 184.8 um from a group,
and its placed digest was recorded again. The spare stage of the metal
revision, the grade, the derivative and the low-power revision ran again on
the changed script and wrote the same placements, so no later stage of theirs
ran again and their layouts are those of run 067. A shared margin of 20 um
would have laid out all five revisions again.

The second attempt, on a clone of commit f23fee7, passed in 1,481 s::

    equivalence exit 0
    floorplan targets: PASS
    spares: PASS
    placed digest: PASS
    bench at 7.299 6.666 ns: 0 of 4 sets failed
    proofs: PASS
    1 passed, 0 failed

It took longer than the 20 minutes that CI aims at, with two sign-off runs
on 14 threads beside it; it has not been timed on an idle machine.
