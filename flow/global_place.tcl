# Global placement stage

source flow/settings.tcl
source flow/common.tcl
# Read a grade's or derivative's settings after the shared ones
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
set results $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the floorplan with the scan flops
read_stage $results/2_2_scan.def
read_constraints $::env(FLOW_SDC)
set_layout_rc

# Place the cells by timing and routability around the fixed SRAMs and pins
global_placement -timing_driven -routability_driven -density $place_density

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
