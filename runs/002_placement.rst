Run 002: placement after the rounding-bit fix
=============================================

The fix of the q rounding bit's index in ``rtl/pcg_reduce.sv`` changed the
netlist, so ``make flow-ci`` ran again from synthesis at commit df7a26f. The
floorplan is the same as before (core 2068.80 x 1035.72 um, 8 SRAMs, 52.99%
utilization at synthesis), and the placed design was timed at the slow corner
with ideal clocks and placement parasitics.

.. code-block:: none

    mode func, slow corner, ideal clocks, placement parasitics
    setup wns 0.488 tns 0.000
    hold wns -0.654 tns -144.638
    mode shift, slow corner, ideal clocks, placement parasitics
    setup wns 3.640 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - Setup WNS, func, slow (ns)
     - -0.010
     - 0.488
   * - Hold WNS, func, slow (ns)
     - -0.656
     - -0.654
   * - Placed cells
     - not recorded
     - 45,694
   * - Placed cell area (um2)
     - not recorded
     - 788,767

The setup gain comes with the smaller reduction logic of the fixed index. The
hold misses are the SRAM data and address inputs (A_DIN, A_ADDR), whose hold
time is close to 1 ns at the slow corner; they are left to the repair behind
the clock tree (run 003), since ideal clocks say nothing about the SRAMs'
clock arrival.

Sign-off's electrical check later found ``hresetn`` and ``rst_core_n`` meeting
logic with no buffer, because ``buffer_ports`` leaves out the inputs that only
a ``set_max_delay`` times. From commit 731929b the placement stage buffers every
input that still drives logic directly and keeps port buffers through the
later repairs (``set_opt_config -keep_port_buffers``).

Checks of the placement flow
----------------------------

``make flow-ci`` was run once on each of four bad inputs, in a copy of the
project, and failed each time at the step named below.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where it stopped
     - Message
   * - East output delays left out of the stream constraints
     - synthesis (and the placement timing, run alone)
     - ``[SDC-006] 66 port bits have no input or output delay``;
       ``timing: 66 unconstrained endpoints in mode func``
   * - ``set_false_path -hold -to [get_ports no_such_port]``
     - synthesis (and the layout's own reading, run alone)
     - ``[SDC-002] get_ports: nothing is named no_such_port``;
       ``constraints: get_ports no_such_port matches nothing``
   * - Store B turned R180
     - floorplan
     - ``macro check: u_vector.u_store_b.u_macro is turned R180``
   * - No global connection for the SRAMs' ``VDDARRAY!``
     - floorplan
     - ``supply check: u_lane_0.u_bank.u_macro/VDDARRAY! is not on a POWER net``

Synthesis only warned about the first two until ``tools/run_synth.sh`` made
its SDC warnings fail the run (commit 023f013), and the floorplan stage read
its constraints without the strict name check until commit 4cd5046. An
overlap of two SRAMs is refused by ``place_macro`` itself (MPL-0041) before the
macro check runs. ``check_power_grid`` runs on both supplies in every layout
stage.
