Run 004: routing, final views and GDS
=====================================

The clocked design of run 003 was routed globally on Metal2 to Metal5, repaired
on its global routes, filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (no
decap cells, which break M1.b), routed in detail, extracted with the platform's
rules and repaired once more on the extracted wires. An antenna diode stands
beside each of the 728 SRAM input pins and gates that the SRAMs drive, since
the SRAM abstract states no antenna values.

Global-route overflow
---------------------

The layer adjustments of the closing notes (0.65 on Metal2, 0.5 on Metal3 and
0.15 above) left 1,865 tracks of overflow, mostly on Metal2. Smaller reserves
brought it down to a few tracks but never to zero, and the few edges always lay
in the gaps between the lane 1 SRAMs and store B and between the two lane
columns. There a TopMetal1 strap crosses the gap every 25.2 um, and its via
stack from the Metal1 rails takes about a third of the upright tracks of its
gcell column. Placement with a lower density, soft blockages over the gaps and a
wider gap between lane 1 and the vector column did not help; the blockages made
it worse. Since detailed routing takes seconds here, no capacity is held back
any more, and the global route ends without overflow.

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow after repair (tracks)
     - Router markers
     - Setup WNS, func, slow, extracted (ns)
   * - 0.65, 0.5, 0.15, 0.15
     - 1,758
     - not routed
     - not routed
   * - 0.4, 0.3, 0.1, 0.1
     - 2 to 13
     - 0
     - 0.565
   * - 0.25, 0.25, 0.05, 0.05
     - 119
     - not routed
     - not routed
   * - 0, 0, 0, 0
     - 0
     - 0
     - 0.735

Result
------

The final run is that of commit fbd7c4d. The global route ends with no
overflow (19% of the tracks used), detailed routing leaves no marker, and the
checks at the end find no antenna violation and no wiring fault.

.. code-block:: none

    Total          2019849        386097           19.12%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2815583 um.
    [INFO RCX-0910] Routed: setup slack 0.735, total 0.000, hold slack 0.023, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Behind the tree (run 003)
     - Global routes
     - Extracted, final
   * - Setup WNS func slow / fast (ns)
     - 0.870 / 2.672
     - 0.456 / 2.892
     - 0.735 / 2.792
   * - Setup WNS shift slow / fast (ns)
     - 2.158 / 5.147
     - 2.356 / 5.242
     - 2.539 / 5.335
   * - Hold WNS func slow / fast (ns)
     - 0.211 / 0.032
     - 0.253 / 0.009
     - 0.271 / 0.053
   * - TNS, every scene (ns)
     - 0
     - 0
     - 0
   * - clk_core insertion, slow, max (ns)
     - 1.718
     - not measured
     - 1.646
   * - clk_core skew with SRAMs, slow (ns)
     - 0.411
     - not measured
     - 0.502

The final design holds 48,733 standard cells (fill aside) of 836,268 um2 with
8 SRAMs of 483,292 um2, 61.58% of the core. The routed clk_core tree
reaches its registers between 1.14 and 1.65 ns at the slow corner (SRAMs 1.14
to 1.18 ns, register mean 1.47 ns), inside the specification's 2.7 ns and
0.6 ns; hclk has 0.04 ns of skew. The routed repair added 110 hold buffers,
most of them on SRAM inputs at the fast corner.

The GDS (``make gds``) merges the DEF with the kit's cell and SRAM layouts in
KLayout. The LEF files are named in full, because the platform's technology
file would look for them beside the DEF and lose the vias; pins land on
datatype 2 and their labels on datatype 25, as the platform's layer map gives.
``doc/layout.png`` comes from this run (``make layout-image``).

ECO budgets
-----------

``make timing-eco-budgets`` times this layout with the ECO revision's stream
budgets (3.65 ns on the west ports, 4.0 ns on the east ports). Setup holds
0.607 ns on the west ports and 0.651 ns on the east ports at the slow corner,
and hold 0.100 ns at the fast corner, so the base layout already meets them
with the pins where they are now. Sign-off's slack check, run with the same
budgets through the mode variable ``STREAM_BUDGET = eco`` (a configuration
copy that is not committed), agrees:

.. code-block:: none

    Startpoint: s_axis_tvalid (input port clocked by clk_core)
    Endpoint: u_input.s_axis_tready$_DFF_PP0_
                                            0.5514   slack (MET)
    Startpoint: m_axis_tready (input port clocked by clk_core)
    Endpoint: u_output.m_axis_tlast$_DFFE_PP0P_
                                            0.6457   slack (MET)

The block's worst setup slack stays 0.450 ns on an internal register path
(``u_regs.host_select`` to ``u_regs.access_read_data``). The ECO revision
will move the output pins to the northern third of the east edge, which this
run does not model.
