# Detailed routing stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the global routes in both modes at both corners
read_both_libraries
read_db $results/5_1_global.odb
read_modes $::env(FUNC_SDC) $::env(SHIFT_SDC)
set_layout_rc
protect_spares tree

# Fill the rows before routing, with plain fill cells alone, since the decap cells break M1.b
filler_placement $fill_cells
connect_supplies
check_placement

# Route the signals on Metal2 to Metal5 and cure the antennas that remain
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $results/5_2_antenna.rpt
check_wiring
connect_supplies
check_placement
check_macros
check_supplies

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
