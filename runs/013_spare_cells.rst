Run 013: spare cells in the base revision
=========================================

Release 1.0 carried no spare cells, so a functional change after the base
layers would have needed every mask again. Commit 20bc96c added a stage after
global placement (``flow/spares.tcl``) that covers the placed flops with
spare groups. It takes every point of a 20 um grid where a group of three
rows (42.2 x 11.3 um) fits outside the SRAM halos and the ECO's part of the
east column, with a cell density under 0.9 around it, and picks points
greedily until each of the 6,929 flops lies within 190 um of one. A last
pass drops any group whose flops all lie within reach of another. The flops
of the groups are stitched with the others, and the floorplan sizes the core
for 50 planned groups.

.. code-block:: none

    spares: 6929 flops, 25 on the ungated hclk net
    spares: a group takes 42.2 x 11.3 um
    spares: 2601 candidate centres on a 20.0 um grid
    spares: 51 groups cover every flop within 190 um
    spares: group g28 takes the hclk flops, 94 um from the centre of the hclk registers
    spares: inserted 1022 cells in 51 groups, 16416.7 um2
    spares: dont_touch on 918 cells and 255 tie nets

The first routed layout (commit 20bc96c) showed two faults. The repair behind
the clock tree shrank 100 of the 104 spare flops to ``sg13g2_sdfrbpq_1``,
because they carried no dont_touch, and sign-off read +0.049 ns of hold at
the fast corner on a scan path of chain 7 where the flow read +0.054 ns.
Commit 55da41f keeps the flops from the tree's repair on, and commit 119d53f
repairs hold to 0.04 ns instead of 0.03 ns, which cost 122 cells and gave
+0.066 ns at sign-off. The spare check first failed on the routed layout,
because scan_en reaches the spares through pairs of inverters that repair
builds; it now follows them (commit 43b242d).

The figures below compare release 1.0 (commit 0362abc, rebuilt by the flow in
a separate folder, which gave run 011's layout again: 49,168 cells, 52.60%)
with commit 119d53f. Slack, skew and insertion come from the sign-off
command's slack check and ``checks/clock_tree.tcl`` on its extraction
(``--only slack,electrical``), the rest from the flow's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With spares (119d53f)
   * - Spare groups, cells, area
     - none
     - 51, 1,022, 16,417 um2
   * - Largest flop-to-group distance, final layout
     - none
     - 191.6 um
   * - Die (um)
     - 2261.76 x 1137.78 (2.573 mm2)
     - 2273.76 x 1145.34 (2.604 mm2)
   * - Cells placed, area (um2)
     - 45,740, 789,335
     - 46,805, 806,365
   * - Placed utilization
     - 50.55%
     - 50.61%
   * - Cells routed, area (um2)
     - 49,168, 840,918
     - 49,807, 854,795
   * - Routed utilization
     - 52.60%
     - 52.51%
   * - Global route overflow
     - 0
     - 0
   * - Setup slack, slow / fast (ns, sign-off)
     - 0.800 / not recorded
     - 0.646 / 2.861
   * - Hold slack, slow / fast (ns, sign-off)
     - 0.314 / 0.055
     - 0.371 / 0.066
   * - Skew, slow / fast (ns)
     - 0.284 / 0.148
     - 0.243 / 0.129
   * - Insertion, slow / fast (ns)
     - 1.825 / 0.820
     - 1.672 / 0.738

Setup lost 0.15 ns against release 1.0. The worst path of the first routed
layout, from ``u_vector.kind[0]`` to ``u_vector.a_write_data[50]``, ends on
a NAND2 that drives 104 fF, which the flow's wire model reads 0.18 ns faster
than sign-off's extraction; the new layout's worst path, from
``u_regs.host_write_data[30]`` to ``u_lane_2.gather_write_data[30]``, keeps
0.646 ns. Both spare checks, the floorplan check (placed 50.61%), the
utilization check, scan shift through all eight chains, the four-state check
and the clock tree check passed on this layout (``make own-checks``, 7 of 7).
The ECO stage ran on it unchanged and moved 67 cells (0.13% of 49,807), with
the frozen check passing. On the global placement before the spare stage the
spare check fails, as it must, with "no spare groups in the design", and its
self-test fails each of its eighteen bad cases.

Not run here: DRC, LVS, power and the rest of the whole sign-off, which run
014 ran on the layout that ``make signoff`` rebuilt from a clean checkout.
